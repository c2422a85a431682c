// AES-256 round unit: two pipeline stages, two interleaved lanes, own key-schedule memory.
module round_unit #(
    parameter int INFO_WIDTH = 53
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    input  logic                  issue_load,
    input  logic [127:0]          issue_load_data,     // already whitened with tweak and round key 0
    input  logic [2:0]            issue_load_slot,
    input  logic                  issue_load_select,
    input  logic                  issue_lane,
    input  logic [127:0]          issue_tweak,
    input  logic [INFO_WIDTH-1:0] issue_info,

    input  logic                  key_write_valid,
    input  logic [7:0]            key_write_address,
    input  logic [127:0]          key_write_data,

    output logic                  result_valid,
    output logic [127:0]          result_data,
    output logic [INFO_WIDTH-1:0] result_info,
    output logic                  busy
);

    localparam logic [3:0] LAST_ROUND = 4'd14;

    // ROUND FUNCTIONS
    function automatic logic [7:0] xtime(input logic [7:0] a);
        return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    endfunction

    function automatic logic [127:0] shift_rows(input logic [127:0] state);
        logic [127:0] shifted;
        for (int column = 0; column < 4; column++) begin
            for (int row = 0; row < 4; row++) begin
                shifted[8 * (row + 4 * column) +: 8] = state[8 * (row + 4 * ((column + row) % 4)) +: 8];
            end
        end
        return shifted;
    endfunction

    function automatic logic [127:0] mix_columns(input logic [127:0] state);
        logic [127:0] mixed;
        logic [7:0] a0;
        logic [7:0] a1;
        logic [7:0] a2;
        logic [7:0] a3;
        for (int column = 0; column < 4; column++) begin
            a0 = state[32 * column +: 8];
            a1 = state[32 * column + 8 +: 8];
            a2 = state[32 * column + 16 +: 8];
            a3 = state[32 * column + 24 +: 8];
            mixed[32 * column +: 8] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
            mixed[32 * column + 8 +: 8] = a0 ^ xtime(a1 ^ a2) ^ a2 ^ a3;
            mixed[32 * column + 16 +: 8] = a0 ^ a1 ^ xtime(a2 ^ a3) ^ a3;
            mixed[32 * column + 24 +: 8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
        end
        return mixed;
    endfunction

    // ISSUE REGISTER
    // Loaded in the cycle of the dispatcher's decision, so that stage A starts from a
    // local flop.
    logic         issue_valid;
    logic [127:0] issue_data;
    logic [2:0]   issue_slot;
    logic         issue_select;
    logic         issue_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue_load;
        end
    end

    clock_gate u_issue_gate (
        .clk      (clk),
        .enable   (issue_load),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(issue_clock)
    );

    always_ff @(posedge issue_clock) begin
        issue_data <= issue_load_data;
        issue_slot <= issue_load_slot;
        issue_select <= issue_load_select;
    end

    // LANE STATE
    // The lane at the stage A input alternates every cycle, so a lane's block is in
    // stage A in one cycle and in stage B in the next.
    logic       lane_a;
    logic       lane_b;
    logic [1:0] lane_busy;
    logic [3:0] lane_round [2];

    logic [127:0]          lane_tweak [2];
    logic [2:0]            lane_slot [2];
    logic                  lane_select [2];
    logic [INFO_WIDTH-1:0] lane_info [2];

    logic [127:0] state_a;        // after SubBytes and ShiftRows
    logic [127:0] state_b;        // after MixColumns and AddRoundKey
    logic [127:0] stage_a_input;
    logic [127:0] substituted;
    logic [127:0] mixed;
    logic [127:0] round_key;
    logic         finishing;
    logic         continuing;
    logic         last_round;

    logic         key_read;
    logic [7:0]   key_read_address;

    assign lane_b = !lane_a;
    assign finishing = lane_busy[lane_a] && (lane_round[lane_a] == LAST_ROUND);
    assign continuing = lane_busy[lane_a] && (lane_round[lane_a] != LAST_ROUND);

    always_ff @(posedge clk) begin
        if (reset) begin
            lane_a <= 1'b0;
        end else begin
            lane_a <= lane_b;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lane_busy <= 2'b00;
        end else if (issue_valid) begin
            lane_busy[lane_a] <= 1'b1;
        end else if (finishing) begin
            lane_busy[lane_a] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            lane_round[lane_a] <= 4'd1;
        end else if (continuing) begin
            lane_round[lane_a] <= lane_round[lane_a] + 4'd1;
        end
    end

    // LANE METADATA
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic                  lane_clock;
        logic [127:0]          tweak;
        logic [2:0]            slot;
        logic                  select;
        logic [INFO_WIDTH-1:0] info;

        clock_gate u_lane_gate (
            .clk      (clk),
            .enable   (issue_valid && (lane_a == 1'(lane))),
            .reset    (reset),
            .scan_en  (scan_en),
            .gated_clk(lane_clock)
        );

        always_ff @(posedge lane_clock) begin
            tweak <= issue_tweak;
            slot <= issue_slot;
            select <= issue_select;
            info <= issue_info;
        end

        assign lane_tweak[lane] = tweak;
        assign lane_slot[lane] = slot;
        assign lane_select[lane] = select;
        assign lane_info[lane] = info;
    end

    // KEY SCHEDULE MEMORY
    // The key of a round is read in the cycle before its stage B, while the block is in stage A.
    always_comb begin
        key_read = 1'b0;
        key_read_address = {issue_slot, issue_select, 4'd1};
        if (issue_valid) begin
            key_read = 1'b1;
        end else if (continuing) begin
            key_read = 1'b1;
            key_read_address = {lane_slot[lane_a], lane_select[lane_a], lane_round[lane_a] + 4'd1};
        end
    end

    sram_256x128 u_key_memory (
        .clk         (clk),
        .reset       (reset),
        .chip_enable (key_read || key_write_valid),
        .write_enable(key_write_valid),
        .address     (key_write_valid ? key_write_address : key_read_address),
        .write_data  (key_write_data),
        .read_data   (round_key)
    );

    // STAGE A
    assign stage_a_input = issue_valid ? issue_data : state_b;

    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_sbox
        aes_sbox u_sbox (
            .value (stage_a_input[8 * byte_index +: 8]),
            .result(substituted[8 * byte_index +: 8])
        );
    end

    always_ff @(posedge clk) begin
        state_a <= shift_rows(substituted);
    end

    // STAGE B
    // The round key arrives late from the memory, so it is added last.
    assign last_round = lane_round[lane_b] == LAST_ROUND;
    assign mixed = last_round ? (state_a ^ lane_tweak[lane_b]) : mix_columns(state_a);

    always_ff @(posedge clk) begin
        state_b <= mixed ^ round_key;
    end

    // RESULT
    assign result_valid = finishing;
    assign result_data = state_b;
    assign result_info = lane_info[lane_a];
    assign busy = |lane_busy;

    // KEY READ CHECK
    // Assertion-only count of the key reads in each lane since its last issue. Reads after
    // the result and before the next issue count against the block that left.
    logic [1:0][4:0] check_key_reads;

    always_ff @(posedge clk) begin
        if (reset) begin
            check_key_reads[0] <= 5'd0;
            check_key_reads[1] <= 5'd0;
        end else if (issue_valid) begin
            check_key_reads[lane_a] <= 5'(key_read);
        end else begin
            check_key_reads[lane_a] <= check_key_reads[lane_a] + 5'(key_read);
        end
    end

    // CHECKS
    key_reads_per_block : assert property (@(posedge clk)
        reset || ((check_key_reads[0] <= 5'(LAST_ROUND)) && (check_key_reads[1] <= 5'(LAST_ROUND))));

    key_read_rounds : assert property (@(posedge clk)
        reset || !key_read || ((key_read_address[3:0] != 4'd0) && (key_read_address[3:0] <= LAST_ROUND)));

    no_entry_into_busy_lane : assert property (@(posedge clk)
        reset || !issue_valid || (!continuing && (issue_lane == lane_a)));

    no_key_write_under_read : assert property (@(posedge clk)
        reset || !key_write_valid || (!key_read && !(|lane_busy)));

endmodule
