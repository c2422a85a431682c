// Key port, AES-256 key expansion and key-schedule writes for the round units.
module key_loader (
    input  logic         hclk,
    input  logic         hclk_reset,
    input  logic         key_valid,
    output logic         key_ready,
    input  logic [63:0]  key_data,
    input  logic [2:0]   key_slot,
    input  logic         key_select,
    input  logic [1:0]   key_word,

    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         hclk_tick,
    input  logic         scan_en,

    input  logic [7:0]   slot_in_flight,
    output logic         key_load_waiting,
    output logic         key_busy,
    output logic         ev_key_error,
    output logic [7:0]   data_key_loaded,
    output logic [7:0]   tweak_key_loaded,

    output logic         reload_request,
    input  logic         reload_grant,

    output logic         whitening_key_write_valid,
    output logic [3:0]   whitening_key_write_index,   // {slot, select}
    output logic [127:0] whitening_key_write_data,

    output logic         key_write_valid,
    output logic [7:0]   key_write_address,       // {slot, select, round}
    output logic [127:0] key_write_data
);

    typedef enum logic [1:0] {
        IDLE,
        PENDING,
        REQUEST,
        WRITE
    } load_state_t;

    localparam logic [3:0] LAST_ROUND = 4'd14;

    // HCLK PORT REGISTERS
    logic        word_valid;
    logic [63:0] word_data;
    logic [2:0]  word_slot;
    logic        word_select;
    logic [1:0]  word_index;
    logic        word_accept;

    assign word_accept = key_valid && key_ready;

    // core_reset and key_busy are core_clk flops sampled here on a timed path of one
    // core_clk period. key_ready drops on the edge that takes word 3 because key_busy
    // only rises in the next core cycle.
    always_ff @(posedge hclk) begin
        if (hclk_reset) begin
            key_ready <= 1'b0;
        end else begin
            key_ready <= !core_reset && !key_busy && !(word_accept && (key_word == 2'd3));
        end
    end

    // word_valid is cleared through key_ready, not by hclk_reset. key_ready is still
    // high in the first cycle of the reset, and a word taken on that edge is passed on.
    always_ff @(posedge hclk) begin
        word_valid <= word_accept;
    end

    always_ff @(posedge hclk) begin
        if (word_accept) begin
            word_data <= key_data;
            word_slot <= key_slot;
            word_select <= key_select;
            word_index <= key_word;
        end
    end

    // KEY ASSEMBLY
    load_state_t load_state;
    logic        word_take;
    logic        assembling;
    logic [1:0]  expected_word;
    logic [2:0]  held_slot;
    logic        held_select;
    logic        word_in_sequence;
    logic        word_error;
    logic        word_store;

    assign word_take = hclk_tick && word_valid && (load_state == IDLE);
    assign word_in_sequence = assembling
        && (word_index == expected_word)
        && (word_slot == held_slot)
        && (word_select == held_select);
    assign word_store = word_take && ((word_index == 2'd0) || word_in_sequence);
    assign word_error = word_take && (word_index != 2'd0) && !word_in_sequence;

    // A reset of the hclk domain alone discards the key so far. The discard waits for
    // key_ready to fall, so that it also covers a word taken in the reset's first cycle.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            assembling <= 1'b0;
        end else if (hclk_tick && hclk_reset && !key_ready) begin
            assembling <= 1'b0;
        end else if (word_take) begin
            assembling <= word_store && (word_index != 2'd3);
        end
    end

    always_ff @(posedge core_clk) begin
        if (word_store) begin
            expected_word <= word_index + 2'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (word_take && (word_index == 2'd0)) begin
            held_slot <= word_slot;
            held_select <= word_select;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            ev_key_error <= 1'b0;
        end else begin
            ev_key_error <= word_error;
        end
    end

    // EXPANSION STATE
    // key_low holds round key i-1 and key_high round key i. The assembled key is round
    // keys 0 and 1, so the same flops serve the port and the expansion.
    logic [127:0] key_low;
    logic [127:0] key_high;
    logic [31:0]  substituted_word;
    logic [31:0]  schedule_word;
    logic [127:0] next_round_key;
    logic [3:0]   round_index;
    logic         step_half;
    logic         expansion_shift;
    logic         key_low_clock;
    logic         key_high_clock;
    logic [3:0]   next_index;

    assign next_index = round_index + 4'd1;
    assign expansion_shift = (load_state == WRITE) && step_half && (round_index != LAST_ROUND);

    clock_gate u_key_low_gate (
        .clk      (core_clk),
        .enable   (expansion_shift || (word_store && !word_index[1])),
        .reset    (core_reset),
        .scan_en  (scan_en),
        .gated_clk(key_low_clock)
    );

    clock_gate u_key_high_gate (
        .clk      (core_clk),
        .enable   (expansion_shift || (word_store && word_index[1])),
        .reset    (core_reset),
        .scan_en  (scan_en),
        .gated_clk(key_high_clock)
    );

    always_ff @(posedge key_low_clock) begin
        if (expansion_shift) begin
            key_low <= key_high;
        end else if (word_index[0]) begin
            key_low[127:64] <= word_data;
        end else begin
            key_low[63:0] <= word_data;
        end
    end

    always_ff @(posedge key_high_clock) begin
        if (expansion_shift) begin
            key_high <= next_round_key;
        end else if (word_index[0]) begin
            key_high[127:64] <= word_data;
        end else begin
            key_high[63:0] <= word_data;
        end
    end

    // SCHEDULE WORD
    // Even round keys take RotWord and the round constant, odd ones SubWord alone.
    function automatic logic [7:0] round_constant(input logic [3:0] index);
        case (index)
            4'd2: return 8'h01;
            4'd4: return 8'h02;
            4'd6: return 8'h04;
            4'd8: return 8'h08;
            4'd10: return 8'h10;
            4'd12: return 8'h20;
            4'd14: return 8'h40;
            default: return 8'h00;
        endcase
    endfunction

    logic [31:0] sbox_input;

    assign sbox_input = next_index[0] ? key_high[127:96] : {key_high[103:96], key_high[127:104]};

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_sbox
        aes_sbox u_sbox (
            .value (sbox_input[8 * byte_index +: 8]),
            .result(substituted_word[8 * byte_index +: 8])
        );
    end

    always_ff @(posedge core_clk) begin
        schedule_word <= substituted_word ^ {24'd0, round_constant(next_index)};
    end

    always_comb begin
        next_round_key[31:0] = key_low[31:0] ^ schedule_word;
        next_round_key[63:32] = key_low[63:32] ^ next_round_key[31:0];
        next_round_key[95:64] = key_low[95:64] ^ next_round_key[63:32];
        next_round_key[127:96] = key_low[127:96] ^ next_round_key[95:64];
    end

    // LOAD SEQUENCE
    // slot_in_flight is registered here because it is a wide decode in the front. A
    // descriptor can still be taken in the first PENDING cycle, its bit rises in the
    // second and reaches slot_busy in the third, so slot_busy is read from the fourth.
    logic [1:0] drain_guard;
    logic [7:0] slot_busy;

    always_ff @(posedge core_clk) begin
        slot_busy <= slot_in_flight;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            load_state <= IDLE;
        end else begin
            case (load_state)
                IDLE: begin
                    if (word_store && (word_index == 2'd3)) begin
                        load_state <= PENDING;
                    end
                end
                PENDING: begin
                    if ((drain_guard == 2'd3) && !slot_busy[held_slot]) begin
                        load_state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (reload_grant) begin
                        load_state <= WRITE;
                    end
                end
                default: begin
                    if (step_half && (round_index == LAST_ROUND)) begin
                        load_state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge core_clk) begin
        if (load_state != PENDING) begin
            drain_guard <= 2'd0;
        end else if (drain_guard != 2'd3) begin
            drain_guard <= drain_guard + 2'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (load_state != WRITE) begin
            round_index <= 4'd1;
            step_half <= 1'b0;
        end else begin
            step_half <= !step_half;
            if (step_half) begin
                round_index <= next_index;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            data_key_loaded <= 8'd0;
            tweak_key_loaded <= 8'd0;
        end else if ((load_state == WRITE) && step_half && (round_index == LAST_ROUND)) begin
            if (held_select) begin
                tweak_key_loaded[held_slot] <= 1'b1;
            end else begin
                data_key_loaded[held_slot] <= 1'b1;
            end
        end
    end

    assign key_busy = load_state != IDLE;
    assign key_load_waiting = load_state != IDLE;
    assign reload_request = (load_state == REQUEST) || (load_state == WRITE);

    // KEY WRITES
    assign whitening_key_write_valid = (load_state == WRITE) && !step_half && (round_index == 4'd1);
    assign whitening_key_write_index = {held_slot, held_select};
    assign whitening_key_write_data = key_low;

    assign key_write_valid = (load_state == WRITE) && !step_half;
    assign key_write_address = {held_slot, held_select, round_index};
    assign key_write_data = key_high;

endmodule
