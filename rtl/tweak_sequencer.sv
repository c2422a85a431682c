// XTS tweak of every block, command context memory and tweak encryption requests.
module tweak_sequencer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         switch_valid,
    input  logic [5:0]   switch_tag,

    input  logic         blk_fire,
    input  logic [5:0]   blk_tag,
    input  logic [2:0]   blk_slot,
    input  logic         blk_sector_first,
    input  logic         blk_more_sectors,
    input  logic [48:0]  blk_lba,
    output logic         sequencer_ready,
    output logic [127:0] tweak_register,   // tweak of the block taken last

    input  logic         admit_valid,
    input  logic [5:0]   admit_tag,
    input  logic [2:0]   admit_slot,
    input  logic [47:0]  admit_lba,
    output logic         tweak_queue_room,

    output logic         request_valid,
    output logic [5:0]   request_tag,
    output logic [2:0]   request_slot,
    output logic [48:0]  request_lba,
    input  logic         request_take,
    input  logic         tweak_result_valid,
    input  logic [5:0]   tweak_result_tag,
    input  logic [127:0] tweak_result_data,

    output logic [63:0]  tweak_ready,
    output logic         sequencer_idle
);

    localparam int REQUEST_DEPTH = 4;
    localparam int RESULT_DEPTH = 2;

    function automatic logic [127:0] multiply_alpha(input logic [127:0] tweak);
        return {tweak[126:0], 1'b0} ^ {120'd0, tweak[127] ? 8'h87 : 8'h00};
    endfunction

    // Context row: [127:0] tweak of the command's next block, [255:128] tweak of its next sector.
    logic [255:0] memory_read_data;
    logic [255:0] memory_write_data;
    logic [5:0]   memory_address;
    logic         memory_enable;
    logic         memory_write;

    // RESULT QUEUE
    logic         result_head_valid;
    logic [5:0]   result_head_tag;
    logic [127:0] result_head_data;
    logic         result_commit;
    logic [5:0]   result_tag_store [RESULT_DEPTH];
    logic [127:0] result_data_store [RESULT_DEPTH];
    logic         result_write_pointer;
    logic         result_read_pointer;
    logic [1:0]   result_count;

    for (genvar entry = 0; entry < RESULT_DEPTH; entry++) begin : g_result
        logic         entry_clock;
        logic [5:0]   tag;
        logic [127:0] data;

        clock_gate u_entry_gate (
            .clk      (clk),
            .enable   (tweak_result_valid && (result_write_pointer == 1'(entry))),
            .reset    (reset),
            .scan_en  (scan_en),
            .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            tag <= tweak_result_tag;
            data <= tweak_result_data;
        end

        assign result_tag_store[entry] = tag;
        assign result_data_store[entry] = data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            result_write_pointer <= 1'b0;
            result_read_pointer <= 1'b0;
            result_count <= 2'd0;
        end else begin
            if (tweak_result_valid) begin
                result_write_pointer <= !result_write_pointer;
            end
            if (result_commit) begin
                result_read_pointer <= !result_read_pointer;
            end
            result_count <= result_count + 2'(tweak_result_valid) - 2'(result_commit);
        end
    end

    assign result_head_valid = result_count != 2'd0;
    assign result_head_tag = result_tag_store[result_read_pointer];
    assign result_head_data = result_data_store[result_read_pointer];

    // COMMAND SWITCH
    // The write-back buffer has the memory port first. A switch that meets a full buffer
    // reads one cycle later and holds blk_ready low for that cycle, so the buffer is
    // always empty when a switch read captures the old command.
    logic       active_valid;
    logic [5:0] active_tag;
    logic       switch_deferred;
    logic [5:0] deferred_tag;
    logic       switch_request;
    logic [5:0] switch_request_tag;
    logic       switch_read;
    logic       context_fresh;      // the context row of the new command is on memory_read_data
    logic       write_back_valid;

    assign switch_request = switch_valid || switch_deferred;
    assign switch_request_tag = switch_valid ? switch_tag : deferred_tag;
    assign switch_read = switch_request && !write_back_valid
        && !(active_valid && (switch_request_tag == active_tag));

    always_ff @(posedge clk) begin
        if (reset) begin
            switch_deferred <= 1'b0;
            context_fresh <= 1'b0;
            active_valid <= 1'b0;
        end else begin
            switch_deferred <= switch_request && write_back_valid;
            context_fresh <= switch_read;
            if (switch_read) begin
                active_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (switch_request) begin
            deferred_tag <= switch_request_tag;
        end
        if (switch_read) begin
            active_tag <= switch_request_tag;
        end
    end

    // ACTIVE CONTEXT
    logic [255:0] context_register;
    logic [127:0] context_current;
    logic [127:0] context_next;
    logic         merge_active;
    logic [127:0] next_following;
    logic         context_clock;

    assign context_current = context_fresh ? memory_read_data[127:0] : context_register[127:0];
    assign context_next = context_fresh ? memory_read_data[255:128] : context_register[255:128];
    assign merge_active = result_head_valid && active_valid && (result_head_tag == active_tag);
    assign next_following = merge_active ? result_head_data : context_next;

    clock_gate u_context_gate (
        .clk      (clk),
        .enable   (context_fresh || merge_active),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(context_clock)
    );

    always_ff @(posedge context_clock) begin
        context_register <= {next_following, context_current};
    end

    // TWEAK STEP
    // One register stage: the tweak of a taken block is the next-sector field at a sector
    // start, the context's next-block field for the first block after a switch, and
    // otherwise alpha times the tweak of the block before.
    logic         tweak_from_context;
    logic         tweak_select_sector;
    logic         tweak_select_context;
    logic [127:0] tweak_next;
    logic         tweak_clock;

    assign tweak_select_sector = blk_sector_first;
    assign tweak_select_context = !blk_sector_first && tweak_from_context;

    always_comb begin
        if (tweak_select_sector) begin
            tweak_next = context_next;
        end else if (tweak_select_context) begin
            tweak_next = context_current;
        end else begin
            tweak_next = multiply_alpha(tweak_register);
        end
    end

    clock_gate u_tweak_gate (
        .clk      (clk),
        .enable   (blk_fire),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(tweak_clock)
    );

    always_ff @(posedge tweak_clock) begin
        tweak_register <= tweak_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tweak_from_context <= 1'b0;
        end else if (switch_read) begin
            tweak_from_context <= 1'b1;
        end else if (blk_fire) begin
            tweak_from_context <= 1'b0;
        end
    end

    // WRITE-BACK BUFFER
    // The old command is decided in the cycle of the switch read, including a block or a
    // result of it in that cycle, and written in the next cycle. Its row is then still in
    // tweak_register and context_register, so the write data is taken from those flops
    // and not from the memory read data and the tweak step. Its next-block tweak is
    // stepped by alpha on the way out.
    logic         dirty;
    logic         dirty_following;
    logic         from_context_following;
    logic         write_back_capture;
    logic [5:0]   write_back_tag;
    logic         write_back_alpha;
    logic         merge_write_back;

    assign dirty_following = dirty || blk_fire || merge_active;
    assign from_context_following = tweak_from_context && !blk_fire;
    assign write_back_capture = switch_read && active_valid && dirty_following;

    always_ff @(posedge clk) begin
        if (reset) begin
            dirty <= 1'b0;
            write_back_valid <= 1'b0;
        end else begin
            dirty <= !switch_read && dirty_following;
            write_back_valid <= write_back_capture;
        end
    end

    always_ff @(posedge clk) begin
        if (write_back_capture) begin
            write_back_tag <= active_tag;
            write_back_alpha <= !from_context_following;
        end
    end

    assign merge_write_back = result_head_valid && !merge_active && write_back_valid
        && (result_head_tag == write_back_tag);

    // RESULT WRITE
    // A result for a command that is neither active nor in the write-back buffer is a
    // read-modify-write of its row, because the memory has no write mask.
    typedef enum logic [1:0] {
        UPDATE_IDLE,
        UPDATE_READ,
        UPDATE_WRITE
    } update_state_t;

    update_state_t update_state;
    logic          update_port_free;
    logic          update_read;
    logic          update_write;
    logic [127:0]  update_current;

    assign update_port_free = !write_back_valid && !switch_read;
    assign update_read = result_head_valid && !merge_active && !merge_write_back
        && (update_state == UPDATE_IDLE) && update_port_free;
    assign update_write = result_head_valid && !merge_active && !merge_write_back
        && (update_state == UPDATE_WRITE) && update_port_free;
    assign result_commit = merge_active || merge_write_back || update_write;

    always_ff @(posedge clk) begin
        if (reset) begin
            update_state <= UPDATE_IDLE;
        end else if (merge_active || merge_write_back || update_write) begin
            update_state <= UPDATE_IDLE;
        end else if (update_read) begin
            update_state <= UPDATE_READ;
        end else if (update_state == UPDATE_READ) begin
            update_state <= UPDATE_WRITE;
        end
    end

    always_ff @(posedge clk) begin
        if (update_state == UPDATE_READ) begin
            update_current <= memory_read_data[127:0];
        end
    end

    // CONTEXT MEMORY PORT
    always_comb begin
        memory_enable = 1'b1;
        memory_write = 1'b0;
        memory_address = result_head_tag;
        memory_write_data = {result_head_data, update_current};
        if (write_back_valid) begin
            memory_write = 1'b1;
            memory_address = write_back_tag;
            memory_write_data[127:0] = write_back_alpha ? multiply_alpha(tweak_register) : context_register[127:0];
            memory_write_data[255:128] = merge_write_back ? result_head_data : context_register[255:128];
        end else if (switch_read) begin
            memory_address = switch_request_tag;
        end else if (update_write) begin
            memory_write = 1'b1;
        end else if (!update_read) begin
            memory_enable = 1'b0;
        end
    end

    sram_64x256 u_context_memory (
        .clk         (clk),
        .reset       (reset),
        .chip_enable (memory_enable),
        .write_enable(memory_write),
        .address     (memory_address),
        .write_data  (memory_write_data),
        .read_data   (memory_read_data)
    );

    // TWEAK READY
    always_ff @(posedge clk) begin
        if (reset) begin
            tweak_ready <= 64'd0;
        end else begin
            for (int tag = 0; tag < 64; tag++) begin
                if (result_commit && (result_head_tag == 6'(tag))) begin
                    tweak_ready[tag] <= 1'b1;
                end else if (blk_fire && blk_sector_first && (blk_tag == 6'(tag))) begin
                    tweak_ready[tag] <= 1'b0;
                end else if (admit_valid && (admit_tag == 6'(tag))) begin
                    tweak_ready[tag] <= 1'b0;
                end
            end
        end
    end

    // REQUEST QUEUE
    // Admission and a sector start can both push in one cycle. Blocks are taken only
    // while 3 entries are free, so the 2 entries promised by tweak_queue_room stay free
    // for the admissions that desc_ready has already allowed.
    logic        sector_request;
    logic [5:0]  request_tag_store [REQUEST_DEPTH];
    logic [2:0]  request_slot_store [REQUEST_DEPTH];
    logic [48:0] request_lba_store [REQUEST_DEPTH];
    logic [1:0]  request_write_pointer;
    logic [1:0]  request_read_pointer;
    logic [2:0]  request_count;
    logic [1:0]  requests_outstanding;
    logic [1:0]  sector_pointer;

    assign sector_request = blk_fire && blk_sector_first && blk_more_sectors;
    assign sector_pointer = request_write_pointer + 2'(admit_valid);

    // Gated per entry to keep blk_fire's fanout small.
    for (genvar entry = 0; entry < REQUEST_DEPTH; entry++) begin : g_request
        logic        admit_here;
        logic        entry_clock;
        logic [5:0]  tag;
        logic [2:0]  slot;
        logic [48:0] lba;

        assign admit_here = admit_valid && (request_write_pointer == 2'(entry));

        clock_gate u_entry_gate (
            .clk      (clk),
            .enable   (admit_here || (sector_request && (sector_pointer == 2'(entry)))),
            .reset    (reset),
            .scan_en  (scan_en),
            .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (admit_here) begin
                tag <= admit_tag;
                slot <= admit_slot;
                lba <= {1'b0, admit_lba};
            end else begin
                tag <= blk_tag;
                slot <= blk_slot;
                lba <= blk_lba + 49'd1;
            end
        end

        assign request_tag_store[entry] = tag;
        assign request_slot_store[entry] = slot;
        assign request_lba_store[entry] = lba;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            request_write_pointer <= 2'd0;
            request_read_pointer <= 2'd0;
            request_count <= 3'd0;
            requests_outstanding <= 2'd0;
        end else begin
            request_write_pointer <= request_write_pointer + 2'(admit_valid) + 2'(sector_request);
            if (request_take) begin
                request_read_pointer <= request_read_pointer + 2'd1;
            end
            request_count <= request_count + 3'(admit_valid) + 3'(sector_request) - 3'(request_take);
            requests_outstanding <= requests_outstanding + 2'(request_take) - 2'(result_commit);
        end
    end

    // A request is offered only while its result has a place in the result queue.
    assign request_valid = (request_count != 3'd0) && (requests_outstanding < 2'(RESULT_DEPTH));
    assign request_tag = request_tag_store[request_read_pointer];
    assign request_slot = request_slot_store[request_read_pointer];
    assign request_lba = request_lba_store[request_read_pointer];

    assign tweak_queue_room = request_count <= 3'(REQUEST_DEPTH - 2);
    assign sequencer_ready = !switch_deferred && (request_count <= 3'(REQUEST_DEPTH - 3));
    assign sequencer_idle = (request_count == 3'd0) && (requests_outstanding == 2'd0);

    // TWEAK STEP CHECK
    // Assertion-only copies of the switch flag and the context row, kept apart from the
    // datapath, and alpha written per byte, so that a fault in the step shows as a mismatch.
    function automatic logic [127:0] alpha_reference(input logic [127:0] tweak);
        logic [127:0] product;
        logic         carry;
        carry = 1'b0;
        for (int index = 0; index < 16; index++) begin
            product[8 * index +: 8] = {tweak[8 * index +: 7], carry};
            carry = tweak[8 * index + 7];
        end
        if (carry) begin
            product[7:0] = product[7:0] ^ 8'h87;
        end
        return product;
    endfunction

    logic         check_after_switch;
    logic [255:0] check_context;
    logic [127:0] check_current;
    logic [127:0] check_next;
    logic [127:0] check_expected;

    always_ff @(posedge clk) begin
        if (reset) begin
            check_after_switch <= 1'b0;
        end else if (switch_read) begin
            check_after_switch <= 1'b1;
        end else if (blk_fire) begin
            check_after_switch <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (context_fresh) begin
            check_context <= memory_read_data;
        end
        if (merge_active) begin
            check_context[255:128] <= result_head_data;
        end
    end

    assign check_current = context_fresh ? memory_read_data[127:0] : check_context[127:0];
    assign check_next = context_fresh ? memory_read_data[255:128] : check_context[255:128];

    always_comb begin
        if (blk_sector_first) begin
            check_expected = check_next;
        end else if (check_after_switch) begin
            check_expected = check_current;
        end else begin
            check_expected = alpha_reference(tweak_register);
        end
    end

    // CHECKS
    tweak_step_one_cycle : assert property (@(posedge clk)
        reset || $past(reset) || !$past(blk_fire) || (tweak_register == $past(check_expected)));

    block_of_active_command : assert property (@(posedge clk)
        reset || !blk_fire || (active_valid && (blk_tag == active_tag)));

    request_queue_bounded : assert property (@(posedge clk)
        reset || (request_count <= 3'(REQUEST_DEPTH)));

endmodule
