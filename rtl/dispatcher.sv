// Block queue, round-unit slot schedule, whitening and ciphertext stealing.
module dispatcher #(
    parameter int N_ROUND_UNITS = 3,
    parameter int INFO_WIDTH = 53
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // blocks from the gather
    input  logic                  blk_valid,
    output logic                  blk_ready,
    input  logic [127:0]          blk_data,
    input  logic [5:0]            blk_tag,
    input  logic [2:0]            blk_slot,
    input  logic [47:3]           blk_addr,
    input  logic                  blk_steal,
    input  logic                  blk_tail,
    output logic                  steal_busy,

    // tweak sequencer
    input  logic                  sequencer_ready,
    input  logic [127:0]          block_tweak,    // tweak of the block taken in the previous cycle
    input  logic                  request_valid,
    input  logic [5:0]            request_tag,
    input  logic [2:0]            request_slot,
    input  logic [48:0]           request_lba,
    output logic                  request_take,
    output logic                  tweak_result_valid,
    output logic [5:0]            tweak_result_tag,
    output logic [127:0]          tweak_result_data,

    // key loader
    input  logic                  whitening_key_write_valid,
    input  logic [3:0]            whitening_key_write_index,
    input  logic [127:0]          whitening_key_write_data,
    input  logic                  reload_request,
    output logic                  reload_grant,

    // round units
    output logic [N_ROUND_UNITS-1:0] issue_load,    // decision, taken by the unit's own issue register
    output logic [127:0]             issue_load_data,
    output logic [2:0]               issue_load_slot,
    output logic                     issue_load_select,
    output logic                     issue_lane,
    output logic [127:0]             issue_tweak,
    output logic [INFO_WIDTH-1:0]    issue_info,
    input  logic [N_ROUND_UNITS-1:0] unit_result_valid,
    input  logic [127:0]             unit_result_data [N_ROUND_UNITS],
    input  logic [INFO_WIDTH-1:0]    unit_result_info [N_ROUND_UNITS],
    input  logic [N_ROUND_UNITS-1:0] unit_busy,

    // egress
    output logic                  res_valid,
    output logic [127:0]          res_data,
    output logic [47:3]           res_addr,
    output logic [5:0]            res_tag,
    output logic                  res_half,
    input  logic [7:0]            egress_space,
    input  logic                  egress_accepting,

    output logic                  dispatcher_idle
);

    localparam int QUEUE_DEPTH = 4;
    localparam int PERIOD = 28;
    localparam int ENTRIES = 2 * N_ROUND_UNITS;

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_STEAL = 2'd1;
    localparam logic [1:0] KIND_TWEAK = 2'd2;

    // Block info carried through the round units: {kind, tag, address}.
    function automatic logic [INFO_WIDTH-1:0] pack_info(input logic [1:0] kind, input logic [5:0] tag, input logic [44:0] address);
        return {kind, tag, address};
    endfunction

    // SLOT SCHEDULE
    // Entry k of the 28-cycle period is lane k mod 2 of unit k / 2. Entries are spread
    // over the period, and an entry of lane 0 falls on an even cycle and of lane 1 on an
    // odd cycle, which is where that lane reaches the stage A input of every unit.
    function automatic int entry_phase(input int entry);
        int phase;
        phase = (PERIOD / 2) * entry / N_ROUND_UNITS;
        if ((phase % 2) != (entry % 2)) begin
            phase = phase + 1;
        end
        return phase;
    endfunction

    logic [4:0] phase;
    logic [4:0] next_phase;
    logic       entry_open;
    logic [N_ROUND_UNITS-1:0] entry_unit;
    logic       entry_lane;

    assign next_phase = (phase == 5'(PERIOD - 1)) ? 5'd0 : phase + 5'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= 5'd0;
        end else begin
            phase <= next_phase;
        end
    end

    always_comb begin
        entry_open = 1'b0;
        entry_unit = '0;
        entry_lane = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (next_phase == 5'(entry_phase(entry))) begin
                entry_open = 1'b1;
                entry_unit[entry / 2] = 1'b1;
                entry_lane = 1'((entry % 2) != 0);
            end
        end
    end

    // ARRIVAL STAGE
    // The tweak of a block comes from the sequencer one cycle after the handshake, so the
    // block waits here for one cycle before it is queued.
    logic         blk_fire;
    logic         arrival_valid;
    logic [127:0] arrival_data;
    logic [5:0]   arrival_tag;
    logic [2:0]   arrival_slot;
    logic [44:0]  arrival_addr;
    logic         arrival_steal;
    logic         arrival_tail;
    logic         arrival_clock;
    logic [2:0]   queue_count;

    assign blk_ready = sequencer_ready && ((queue_count + 3'(arrival_valid)) < 3'(QUEUE_DEPTH));
    assign blk_fire = blk_valid && blk_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= blk_fire;
        end
    end

    clock_gate u_arrival_gate (
        .clk      (clk),
        .enable   (blk_fire),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(arrival_clock)
    );

    always_ff @(posedge arrival_clock) begin
        arrival_data <= blk_data;
        arrival_tag <= blk_tag;
        arrival_slot <= blk_slot;
        arrival_addr <= blk_addr;
        arrival_steal <= blk_steal;
        arrival_tail <= blk_tail;
    end

    // WHITENING KEYS
    // Round key 0 of every slot and key, indexed by {slot, select}.
    logic [127:0] whitening_key [16];

    for (genvar index = 0; index < 16; index++) begin : g_whitening_key
        logic         key_clock;
        logic [127:0] key;

        clock_gate u_key_gate (
            .clk      (clk),
            .enable   (whitening_key_write_valid && (whitening_key_write_index == 4'(index))),
            .reset    (reset),
            .scan_en  (scan_en),
            .gated_clk(key_clock)
        );

        always_ff @(posedge key_clock) begin
            key <= whitening_key_write_data;
        end

        assign whitening_key[index] = key;
    end

    // ARRIVAL WHITENING
    // Data blocks are whitened with their tweak and round key 0 before they are queued,
    // to keep the key select off the issue path. A slot is reloaded only once its
    // commands have completed, so no queued block can see its key change.
    logic [127:0] arrival_mask;
    logic [127:0] arrival_whitened;

    assign arrival_mask = block_tweak ^ whitening_key[{arrival_slot, 1'b0}];
    assign arrival_whitened = arrival_data ^ arrival_mask;

    // BLOCK QUEUE
    logic         queue_push;
    logic         queue_pop;
    logic [1:0]   queue_write_pointer;
    logic [1:0]   queue_read_pointer;
    logic [127:0] queue_data [QUEUE_DEPTH];
    logic [127:0] queue_tweak [QUEUE_DEPTH];
    logic [5:0]   queue_tag [QUEUE_DEPTH];
    logic [2:0]   queue_slot [QUEUE_DEPTH];
    logic [44:0]  queue_addr [QUEUE_DEPTH];
    logic         queue_steal [QUEUE_DEPTH];

    assign queue_push = arrival_valid && !arrival_tail;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
        logic         entry_clock;
        logic [127:0] data;
        logic [127:0] tweak;
        logic [5:0]   tag;
        logic [2:0]   slot;
        logic [44:0]  address;
        logic         steal;

        clock_gate u_entry_gate (
            .clk      (clk),
            .enable   (queue_push && (queue_write_pointer == 2'(entry))),
            .reset    (reset),
            .scan_en  (scan_en),
            .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data <= arrival_whitened;
            tweak <= block_tweak;
            tag <= arrival_tag;
            slot <= arrival_slot;
            address <= arrival_addr;
            steal <= arrival_steal;
        end

        assign queue_data[entry] = data;
        assign queue_tweak[entry] = tweak;
        assign queue_tag[entry] = tag;
        assign queue_slot[entry] = slot;
        assign queue_addr[entry] = address;
        assign queue_steal[entry] = steal;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write_pointer <= 2'd0;
            queue_read_pointer <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
            if (queue_pop) begin
                queue_read_pointer <= queue_read_pointer + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        end
    end

    // QUEUE HEAD
    // The head is read ahead into its own register, so the read pointer and the queue mux
    // stay out of the issue cycle. It is refilled only once it is empty, in the cycle after
    // its issue, which is early enough because entries of the period are at least three
    // cycles apart.
    logic         head_valid;
    logic         head_clock;
    logic [127:0] head_data;
    logic [127:0] head_tweak;
    logic [5:0]   head_tag;
    logic [2:0]   head_slot;
    logic [44:0]  head_addr;
    logic         head_steal;
    logic         queue_issue;

    assign queue_pop = !head_valid && (queue_count != 3'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (queue_pop) begin
            head_valid <= 1'b1;
        end else if (queue_issue) begin
            head_valid <= 1'b0;
        end
    end

    clock_gate u_head_gate (
        .clk      (clk),
        .enable   (queue_pop),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_data <= queue_data[queue_read_pointer];
        head_tweak <= queue_tweak[queue_read_pointer];
        head_tag <= queue_tag[queue_read_pointer];
        head_slot <= queue_slot[queue_read_pointer];
        head_addr <= queue_addr[queue_read_pointer];
        head_steal <= queue_steal[queue_read_pointer];
    end

    // STEALING HOLD
    // The tail goes straight into the hold. The result of the block before it (CC) may
    // come back before or after the tail arrives, because the tail can sit in a line
    // that has not arrived yet.
    logic         hold_tail_valid;
    logic [63:0]  hold_tail_data;
    logic [127:0] hold_tweak;
    logic [127:0] hold_mask;      // tweak and round key 0
    logic [5:0]   hold_tag;
    logic [2:0]   hold_slot;
    logic         hold_cc_valid;
    logic [63:0]  hold_cc_high;
    logic [44:0]  hold_steal_addr;
    logic         hold_tail_write;
    logic         hold_cc_write;
    logic         hold_tail_clock;
    logic         hold_cc_clock;
    logic         stolen_issue;

    assign hold_tail_write = arrival_valid && arrival_tail;

    clock_gate u_hold_tail_gate (
        .clk      (clk),
        .enable   (hold_tail_write),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(hold_tail_clock)
    );

    always_ff @(posedge hold_tail_clock) begin
        hold_tail_data <= arrival_data[63:0];
        hold_tweak <= block_tweak;
        hold_mask <= arrival_mask;
        hold_tag <= arrival_tag;
        hold_slot <= arrival_slot;
    end

    clock_gate u_hold_cc_gate (
        .clk      (clk),
        .enable   (hold_cc_write),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(hold_cc_clock)
    );

    logic         result_any;
    logic [127:0] result_data;
    logic [INFO_WIDTH-1:0] result_info;
    logic [1:0]   result_kind;
    logic [5:0]   result_tag;
    logic [44:0]  result_addr;

    always_ff @(posedge hold_cc_clock) begin
        hold_cc_high <= result_data[127:64];
        hold_steal_addr <= result_addr;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_tail_valid <= 1'b0;
            hold_cc_valid <= 1'b0;
            steal_busy <= 1'b0;
        end else begin
            if (hold_tail_write) begin
                hold_tail_valid <= 1'b1;
            end else if (stolen_issue) begin
                hold_tail_valid <= 1'b0;
            end
            if (hold_cc_write) begin
                hold_cc_valid <= 1'b1;
            end else if (stolen_issue) begin
                hold_cc_valid <= 1'b0;
            end
            if (blk_fire && blk_steal) begin
                steal_busy <= 1'b1;
            end else if (stolen_issue) begin
                steal_busy <= 1'b0;
            end
        end
    end

    // EGRESS CREDIT
    // A result is counted until the cycle after it leaves, to cover the write side's
    // update of egress_space.
    logic [7:0] results_outstanding;
    logic       res_valid_delayed;
    logic       egress_credit;
    logic       issue_counts_result;

    assign egress_credit = egress_accepting && (egress_space > results_outstanding);

    always_ff @(posedge clk) begin
        if (reset) begin
            results_outstanding <= 8'd0;
            res_valid_delayed <= 1'b0;
        end else begin
            res_valid_delayed <= res_valid;
            results_outstanding <= results_outstanding + 8'(issue_counts_result) - 8'(res_valid_delayed);
        end
    end

    // TWEAK REQUEST STAGE
    // The head request is whitened one cycle ahead. The copy is used only if the head was
    // valid and not taken in the cycle it was made, which keeps the request queue's read
    // mux and the key select off the issue path.
    logic         request_staged;
    logic [127:0] request_whitened;
    logic [5:0]   request_staged_tag;
    logic [2:0]   request_staged_slot;
    logic         request_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_staged <= 1'b0;
        end else begin
            request_staged <= request_valid && !request_take;
        end
    end

    clock_gate u_request_gate (
        .clk      (clk),
        .enable   (request_valid),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_whitened <= {79'd0, request_lba} ^ whitening_key[{request_slot, 1'b1}];
        request_staged_tag <= request_tag;
        request_staged_slot <= request_slot;
    end

    // ISSUE DECISION
    // Decided one cycle ahead of the entry. Staged tweak encryptions go first, then the
    // stolen block, then the queue. Nothing is issued once a key reload is requested.
    logic         tweak_issue;
    logic         issue_open;
    logic         issue_decided;
    logic [127:0] candidate_data;
    logic [127:0] candidate_tweak;
    logic [2:0]   candidate_slot;
    logic         candidate_select;
    logic [INFO_WIDTH-1:0] candidate_info;

    assign issue_open = entry_open && !reload_request;
    assign tweak_issue = issue_open && request_staged;
    assign stolen_issue = issue_open && !request_staged && hold_tail_valid && hold_cc_valid && egress_credit;
    assign queue_issue = issue_open && !request_staged && !(hold_tail_valid && hold_cc_valid)
        && head_valid && egress_credit;
    assign issue_decided = tweak_issue || stolen_issue || queue_issue;
    assign issue_counts_result = stolen_issue || queue_issue;
    assign request_take = tweak_issue;

    always_comb begin
        if (request_staged) begin
            candidate_data = request_whitened;
            candidate_tweak = 128'd0;
            candidate_slot = request_staged_slot;
            candidate_select = 1'b1;
            candidate_info = pack_info(KIND_TWEAK, request_staged_tag, 45'd0);
        end else if (hold_tail_valid && hold_cc_valid) begin
            candidate_data = {hold_cc_high, hold_tail_data} ^ hold_mask;
            candidate_tweak = hold_tweak;
            candidate_slot = hold_slot;
            candidate_select = 1'b0;
            candidate_info = pack_info(KIND_DATA, hold_tag, hold_steal_addr);
        end else begin
            candidate_data = head_data;
            candidate_tweak = head_tweak;
            candidate_slot = head_slot;
            candidate_select = 1'b0;
            candidate_info = pack_info(head_steal ? KIND_STEAL : KIND_DATA, head_tag, head_addr);
        end
    end

    // ISSUE REGISTER
    // Data, slot and select go to each unit's own issue register. The shared register
    // keeps only what the lanes take in the cycle after.
    logic issue_pending;
    logic issue_clock;

    assign issue_load = issue_decided ? entry_unit : '0;
    assign issue_load_data = candidate_data;
    assign issue_load_slot = candidate_slot;
    assign issue_load_select = candidate_select;

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_pending <= 1'b0;
        end else begin
            issue_pending <= issue_decided;
        end
    end

    clock_gate u_issue_gate (
        .clk      (clk),
        .enable   (issue_decided),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(issue_clock)
    );

    always_ff @(posedge issue_clock) begin
        issue_lane <= entry_lane;
        issue_tweak <= candidate_tweak;
        issue_info <= candidate_info;
    end

    // RESULTS
    // Entries sit on distinct cycles of the period, so at most one unit finishes a block
    // in a cycle.
    always_comb begin
        result_any = 1'b0;
        result_data = 128'd0;
        result_info = '0;
        for (int unit = 0; unit < N_ROUND_UNITS; unit++) begin
            if (unit_result_valid[unit]) begin
                result_any = 1'b1;
                result_data = result_data | unit_result_data[unit];
                result_info = result_info | unit_result_info[unit];
            end
        end
    end

    assign result_kind = result_info[INFO_WIDTH-1 -: 2];
    assign result_tag = result_info[50:45];
    assign result_addr = result_info[44:0];
    assign hold_cc_write = result_any && (result_kind == KIND_STEAL);

    always_ff @(posedge clk) begin
        if (reset) begin
            res_valid <= 1'b0;
            tweak_result_valid <= 1'b0;
        end else begin
            res_valid <= result_any && (result_kind != KIND_TWEAK);
            tweak_result_valid <= result_any && (result_kind == KIND_TWEAK);
        end
    end

    // The result of a stolen-from block (CC) leaves as the tail's 8-byte result at the
    // tail's address, 16 bytes after its own.
    logic result_clock;

    clock_gate u_result_gate (
        .clk      (clk),
        .enable   (result_any),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(result_clock)
    );

    always_ff @(posedge result_clock) begin
        res_data <= result_data;
        res_addr <= (result_kind == KIND_STEAL) ? result_addr + 45'd2 : result_addr;
        res_tag <= result_tag;
        res_half <= result_kind == KIND_STEAL;
    end

    assign tweak_result_tag = res_tag;
    assign tweak_result_data = res_data;

    // KEY RELOAD
    always_ff @(posedge clk) begin
        if (reset) begin
            reload_grant <= 1'b0;
        end else begin
            reload_grant <= reload_request && !issue_pending && !(|unit_busy);
        end
    end

    assign dispatcher_idle = !arrival_valid
        && (queue_count == 3'd0)
        && !head_valid
        && !hold_tail_valid
        && !hold_cc_valid
        && !steal_busy
        && !issue_pending
        && !(|unit_busy)
        && !res_valid
        && !tweak_result_valid;

    // CHECKS
    one_result_per_cycle : assert property (@(posedge clk)
        reset || ((unit_result_valid & (unit_result_valid - 1'b1)) == '0));

    staged_request_at_head : assert property (@(posedge clk)
        reset || !request_staged || request_valid);

    no_issue_during_reload : assert property (@(posedge clk)
        reset || !reload_grant || !issue_pending);

    head_refilled_before_entry : assert property (@(posedge clk)
        reset || !issue_pending || !entry_open);

endmodule
