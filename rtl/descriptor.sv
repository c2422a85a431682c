// Descriptor admission, staging ring, command table and completions.
module descriptor (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // WEST PORT
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // ADMISSION GATING
  input  logic         admit_enable,
  input  logic         tweak_queue_room,
  input  logic         key_load_waiting,
  input  logic [7:0]   data_key_loaded,
  input  logic [7:0]   tweak_key_loaded,
  input  logic         credits_granted,
  input  logic         header_parity_error,

  // INGRESS TAG TABLE
  output logic         table_write,
  output logic [5:0]   table_tag,
  output logic [9:0]   table_window_start,
  output logic [8:0]   table_line_count,
  output logic         release_valid,
  output logic [5:0]   release_tag,

  // ADMISSION EVENT
  output logic         admit_valid,
  output logic [5:0]   admit_tag,
  output logic [2:0]   admit_slot,
  output logic [1:0]   admit_format,
  output logic [13:0]  admit_length,
  output logic [47:0]  admit_lba,
  output logic [47:3]  admit_address,

  // COMMAND PROGRESS
  input  logic         arrival_valid,
  input  logic [5:0]   arrival_tag,
  input  logic         arrival_error,
  input  logic         gather_done_valid,
  input  logic [5:0]   gather_done_tag,
  input  logic         ack_valid,
  input  logic [5:0]   ack_tag,
  input  logic [2:0]   ack_count,
  input  logic         ack_error,
  input  logic         noc_abort,
  input  logic         crypto_idle,

  // STATUS AND EVENTS
  output logic [7:0]   slot_in_flight,
  output logic         drop_tag_valid,
  output logic [63:0]  drop_tag,
  output logic         ev_desc_reject,
  output logic         ev_completion,
  output logic         ev_write_error,
  output logic         fatal,
  output logic [6:0]   commands_in_flight
);

  localparam logic [3:0] STATUS_OK            = 4'd0;
  localparam logic [3:0] STATUS_DATA_ERROR    = 4'd1;
  localparam logic [3:0] STATUS_WRITE_ERROR   = 4'd2;
  localparam logic [3:0] STATUS_ABORTED       = 4'd3;
  localparam logic [3:0] STATUS_REJECT_FORMAT = 4'd8;
  localparam logic [3:0] STATUS_REJECT_TAG    = 4'd9;
  localparam logic [3:0] STATUS_REJECT_KEY    = 4'd10;

  // PER-TAG STATE
  logic [63:0]       in_flight;
  logic [63:0]       issued;          // completion generated
  logic [63:0][2:0]  tag_slot;
  logic [63:0][13:0] tag_length;
  logic [63:0][8:0]  lines_left;
  logic [63:0][9:0]  results_left;
  logic [63:0]       lines_zero;
  logic [63:0]       results_zero;
  logic [63:0]       data_error;
  logic [63:0]       write_error;
  logic [63:0]       aborted;
  logic [63:0]       gather_done;
  logic [63:0][1:0]  abort_stage;
  logic [63:0][5:0]  queue_index;
  logic [63:0]       candidate;

  // ADMISSION REGISTER
  logic [63:0]  admit_select;    // one-hot tag of admit_valid
  logic [8:0]   admit_lines;
  logic [9:0]   admit_results;

  // HOLDING REGISTER
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         handshake;
  logic         hold_done;

  assign handshake = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (handshake) begin
      hold_valid <= 1'b1;
    end else if (hold_done) begin
      hold_valid <= 1'b0;
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (handshake),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= desc_data;
  end

  logic [5:0]  hold_tag;
  logic [1:0]  hold_format;
  logic [2:0]  hold_slot;
  logic [13:0] hold_length;
  logic [47:0] hold_lba;
  logic [47:0] hold_address;

  assign hold_tag     = hold_data[5:0];
  assign hold_format  = hold_data[7:6];
  assign hold_slot    = hold_data[10:8];
  assign hold_length  = hold_data[29:16];
  assign hold_lba     = hold_data[79:32];
  assign hold_address = hold_data[127:80];

  // SECTOR CHECK AND RESULT COUNT
  logic       whole_520;
  logic [3:0] sectors_520;

  always_comb begin
    whole_520 = 1'b0;
    sectors_520 = 4'd0;
    for (int k = 1; k < 16; k++) begin
      if (hold_length == 14'(520 * k)) begin
        whole_520 = 1'b1;
        sectors_520 = 4'(k);
      end
    end
  end

  logic       whole_sectors;
  logic [9:0] expected_results;

  always_comb begin
    case (hold_format)
      2'd0: begin
        whole_sectors = hold_length[8:0] == 9'd0;
        expected_results = hold_length[13:4];
      end
      2'd1: begin
        whole_sectors = whole_520;
        expected_results = {1'b0, sectors_520, 5'd0} + {6'd0, sectors_520};
      end
      2'd2: begin
        whole_sectors = hold_length[11:0] == 12'd0;
        expected_results = hold_length[13:4];
      end
      default: begin
        whole_sectors = hold_length == 14'd4104;
        expected_results = 10'd257;
      end
    endcase
  end

  // VALIDATION
  logic       format_bad;
  logic       tag_bad;
  logic       key_bad;
  logic       reject;
  logic [3:0] reject_status;
  logic       admit_now;
  logic       reject_now;
  logic       reject_held;     // registered rejection, waiting to be pushed
  logic       reject_tag_only;
  logic [3:0] reject_held_status;
  logic       tag_freed;
  logic       pick_valid;      // registered completion pick
  logic [5:0] pick_tag;
  logic [8:0] hold_lines;
  logic       cpl_second_valid;
  logic       cpl_taken;       // registered completion handshake
  logic [5:0] cpl_taken_tag;
  logic       cpl_taken_reject;
  logic       cpl_taken_hold;  // taken completion freed the held tag
  logic       release_now;

  assign format_bad = (|hold_data[15:11]) | (|hold_data[31:30]) | (hold_length == 14'd0) | (hold_length > 14'd8192) | (|hold_address[3:0]) | !whole_sectors;
  // A completion taken in the cycle before frees its tag here already, as
  // its in_flight bit clears only at the end of this cycle.
  assign tag_bad = in_flight[hold_tag] & !(release_now & (cpl_taken_tag == hold_tag));
  assign key_bad = !(data_key_loaded[hold_slot] & tweak_key_loaded[hold_slot]);
  assign reject = format_bad | tag_bad | key_bad;

  // Rejects report the lowest code that applies.
  assign reject_status = format_bad ? STATUS_REJECT_FORMAT : (tag_bad ? STATUS_REJECT_TAG : STATUS_REJECT_KEY);

  assign admit_now = hold_valid & !reject_held & !reject;

  // A rejection is registered and pushed from the register in a later cycle,
  // which keeps the tag lookup out of the completion queue. If the held tag
  // is released while a REJECT_TAG waits, the rejection is dropped and the
  // descriptor is validated again in the next cycle.
  assign tag_freed = reject_tag_only & cpl_taken & cpl_taken_hold;
  assign reject_now = reject_held & !tag_freed & !cpl_second_valid & !pick_valid;
  assign hold_done = admit_now | reject_now;
  assign hold_lines = 9'((15'(hold_length) + 15'd31) >> 5);

  always_ff @(posedge clk) begin
    if (reset) begin
      reject_held <= 1'b0;
    end else if (reject_held) begin
      reject_held <= !reject_now & !tag_freed;
    end else begin
      reject_held <= hold_valid & reject;
    end
  end

  always_ff @(posedge clk) begin
    if (!reject_held) begin
      reject_tag_only <= !format_bad & !key_bad;
      reject_held_status <= reject_status;
    end
  end

  // STAGING RING
  logic [9:0]       ring_head;
  logic [10:0]      lines_used;
  logic [63:0][8:0] queue_lines;
  logic [63:0]      queue_done;
  logic [5:0]       queue_head;
  logic [5:0]       queue_tail;
  logic [6:0]       queue_count;
  logic             window_free;
  logic [8:0]       freed_lines;

  assign window_free = (queue_count != 7'd0) & queue_done[queue_head];
  assign freed_lines = window_free ? queue_lines[queue_head] : 9'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_head <= 10'd0;
      lines_used <= 11'd0;
      queue_head <= 6'd0;
      queue_tail <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      lines_used <= lines_used + (admit_valid ? 11'(admit_lines) : 11'd0) - 11'(freed_lines);
      queue_count <= queue_count + (admit_valid ? 7'd1 : 7'd0) - (window_free ? 7'd1 : 7'd0);
      if (admit_valid) begin
        ring_head <= ring_head + 10'(admit_lines);
        queue_tail <= queue_tail + 6'd1;
      end
      if (window_free) begin
        queue_head <= queue_head + 6'd1;
      end
    end
  end

  logic       pick_load;

  assign pick_load = !cpl_second_valid & pick_valid;

  // PICK
  // The pick is registered, and a completion waiting in it goes ahead of a
  // rejection. A tag is masked once issued, because its candidate bit
  // clears a cycle later.
  logic [63:0] pick_ready;
  logic        next_pick_valid;
  logic [5:0]  next_pick_tag;

  assign pick_ready = candidate & ~issued;

  always_comb begin
    next_pick_valid = 1'b0;
    next_pick_tag = 6'd0;
    for (int t = 63; t >= 0; t--) begin
      if (pick_ready[t]) begin
        next_pick_valid = 1'b1;
        next_pick_tag = 6'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= next_pick_valid & !pick_load;
    end
  end

  always_ff @(posedge clk) begin
    pick_tag <= next_pick_tag;
  end

  logic [3:0] pick_status;

  assign pick_status = aborted[pick_tag] ? STATUS_ABORTED : (write_error[pick_tag] ? STATUS_WRITE_ERROR : (data_error[pick_tag] ? STATUS_DATA_ERROR : STATUS_OK));

  // COMPLETION QUEUE
  // Two entries, the head driving the pins. A completion is pushed only while
  // the second entry is empty, so the queue never overflows and still takes
  // one entry a cycle while cpl_ready stays high.
  logic        cpl_push;
  logic [31:0] cpl_push_data;
  logic        cpl_head_free;
  logic        cpl_head_load;
  logic        cpl_head_fill;
  logic [31:0] cpl_head_next;
  logic [31:0] cpl_second_data;

  // A waiting pick always goes ahead of a rejection, so pick_valid alone
  // selects the push data.
  assign cpl_push = reject_now | pick_load;
  assign cpl_push_data = pick_valid ? {2'b00, tag_length[pick_tag], 4'd0, pick_status, 2'b00, pick_tag} : {2'b00, 14'd0, 4'd0, reject_held_status, 2'b00, hold_tag};
  assign cpl_head_free = !cpl_valid | cpl_ready;

  // cpl_ready arrives late, so it meets the registered terms in a single gate
  // ahead of the head's enable.
  assign cpl_head_load = cpl_second_valid | cpl_push;
  assign cpl_head_fill = !cpl_valid & cpl_head_load;
  assign cpl_head_next = cpl_second_valid ? cpl_second_data : cpl_push_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
      cpl_second_valid <= 1'b0;
    end else if (cpl_head_free) begin
      cpl_valid <= cpl_head_load;
      cpl_second_valid <= 1'b0;
    end else if (cpl_push) begin
      cpl_second_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((cpl_ready & cpl_head_load) | cpl_head_fill) begin
      cpl_data <= cpl_head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_push) begin
      cpl_second_data <= cpl_push_data;
    end
  end

  // COMPLETION TAKEN
  // cpl_ready reaches only the queue above and this register, so the
  // command table sees a taken completion one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_taken <= 1'b0;
    end else begin
      cpl_taken <= cpl_valid & cpl_ready;
    end
  end

  // Rejections have the status codes from 8 up. The head's tag is also
  // compared with the held one here, for a rejection that waits.
  always_ff @(posedge clk) begin
    cpl_taken_tag <= cpl_data[5:0];
    cpl_taken_reject <= cpl_data[11];
    cpl_taken_hold <= (cpl_data[5:0] == hold_tag) & !cpl_data[11];
  end

  assign release_now = cpl_taken & !cpl_taken_reject;

  // SHARED COUNTERS
  // At most one arrival and one acknowledgement come in a cycle, so each
  // per-tag count is updated through one shared subtractor.
  logic [8:0] arrival_lines_left;
  logic [9:0] ack_results_left;
  logic       arrival_lines_zero;
  logic       ack_results_zero;

  assign arrival_lines_left = lines_left[arrival_tag] - 9'd1;
  assign ack_results_left = results_left[ack_tag] - 10'(ack_count);
  assign arrival_lines_zero = lines_left[arrival_tag] == 9'd1;
  assign ack_results_zero = results_left[ack_tag] == 10'(ack_count);

  // PER-TAG UPDATE
  for (genvar t = 0; t < 64; t++) begin : g_tag
    logic admit_this;
    logic release_this;
    logic arrival_this;
    logic ack_this;
    logic abort_this;

    assign admit_this = admit_select[t];
    assign release_this = release_now & (cpl_taken_tag == 6'(t));
    assign arrival_this = arrival_valid & (arrival_tag == 6'(t));
    assign ack_this = ack_valid & (ack_tag == 6'(t));
    assign abort_this = noc_abort & in_flight[t] & !issued[t];

    always_ff @(posedge clk) begin
      if (reset) begin
        in_flight[t] <= 1'b0;
        issued[t] <= 1'b0;
        aborted[t] <= 1'b0;
        candidate[t] <= 1'b0;
      end else begin
        if (admit_this) begin
          in_flight[t] <= 1'b1;
        end else if (release_this) begin
          in_flight[t] <= 1'b0;
        end
        if (admit_this) begin
          issued[t] <= 1'b0;
        end else if (pick_load & (pick_tag == 6'(t))) begin
          issued[t] <= 1'b1;
        end
        if (admit_this) begin
          aborted[t] <= 1'b0;
        end else if (abort_this) begin
          aborted[t] <= 1'b1;
        end
        if (aborted[t]) begin
          candidate[t] <= in_flight[t] & !issued[t] & (abort_stage[t] == 2'd3) & !abort_this;
        end else begin
          candidate[t] <= in_flight[t] & !issued[t] & results_zero[t] & lines_zero[t] & gather_done[t] & !abort_this;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (admit_this) begin
        tag_slot[t] <= admit_slot;
        tag_length[t] <= admit_length;
        queue_index[t] <= queue_tail;
      end
    end

    always_ff @(posedge clk) begin
      if (admit_this) begin
        lines_left[t] <= admit_lines;
        lines_zero[t] <= 1'b0;
        data_error[t] <= 1'b0;
      end else if (arrival_this) begin
        lines_left[t] <= arrival_lines_left;
        lines_zero[t] <= arrival_lines_zero;
        data_error[t] <= data_error[t] | arrival_error;
      end
    end

    always_ff @(posedge clk) begin
      if (admit_this) begin
        results_left[t] <= admit_results;
        results_zero[t] <= 1'b0;
        write_error[t] <= 1'b0;
      end else if (ack_this) begin
        results_left[t] <= ack_results_left;
        results_zero[t] <= ack_results_zero;
        write_error[t] <= write_error[t] | ack_error;
      end
    end

    always_ff @(posedge clk) begin
      if (admit_this) begin
        gather_done[t] <= 1'b0;
      end else if (gather_done_valid & (gather_done_tag == 6'(t))) begin
        gather_done[t] <= 1'b1;
      end
    end

    // An aborted command waits for its last line and last block, then for
    // crypto_idle in two later cycles, because crypto_idle may lag the block
    // handshake by one cycle.
    always_ff @(posedge clk) begin
      if (admit_this | abort_this) begin
        abort_stage[t] <= 2'd0;
      end else if (aborted[t]) begin
        case (abort_stage[t])
          2'd0: begin
            if (lines_zero[t] & gather_done[t]) begin
              abort_stage[t] <= 2'd1;
            end
          end
          2'd1: begin
            if (crypto_idle) begin
              abort_stage[t] <= 2'd2;
            end
          end
          2'd2: begin
            if (crypto_idle) begin
              abort_stage[t] <= 2'd3;
            end
          end
          default: begin
            abort_stage[t] <= 2'd3;
          end
        endcase
      end
    end
  end

  // ADMISSION ORDER QUEUE
  always_ff @(posedge clk) begin
    if (admit_valid) begin
      queue_lines[queue_tail] <= admit_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_done <= 64'd0;
    end else begin
      if (admit_valid) begin
        queue_done[queue_tail] <= 1'b0;
      end
      if (release_now) begin
        queue_done[queue_index[cpl_taken_tag]] <= 1'b1;
      end
    end
  end

  // INGRESS TABLE
  // The table is written from the admission register, a cycle after the
  // decision, and the ingress forwards this pending entry to its lookup.
  assign table_write = admit_valid;
  assign table_tag = admit_tag;
  assign table_window_start = ring_head;
  assign table_line_count = admit_lines;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_tag <= cpl_taken_tag;
    end
  end

  // ADMISSION REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      admit_valid <= 1'b0;
    end else begin
      admit_valid <= admit_now;
    end
  end

  logic admit_clk;

  // The fields are taken whenever a descriptor is held, which keeps the
  // admission decision off the gate enable. They are read only with admit_valid.
  clock_gate u_admit_gate (
    .clk       (clk),
    .enable    (hold_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    admit_tag <= hold_tag;
    admit_slot <= hold_slot;
    admit_format <= hold_format;
    admit_length <= hold_length;
    admit_lba <= hold_lba;
    admit_address <= hold_address[47:3];
    admit_lines <= hold_lines;
    admit_results <= expected_results;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_select <= 64'd0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        admit_select[t] <= admit_now & (hold_tag == 6'(t));
      end
    end
  end

  // DESCRIPTOR READY
  // The window of a pending admission is not yet in lines_used, so it is
  // added here to keep the free-line check exact.
  logic [10:0] lines_claimed;

  assign lines_claimed = lines_used + (admit_valid ? 11'(admit_lines) : 11'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= credits_granted & !fatal & admit_enable & tweak_queue_room & !key_load_waiting & !hold_valid & !handshake & (lines_claimed <= 11'd768);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      fatal <= 1'b0;
    end else if (header_parity_error) begin
      fatal <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commands_in_flight <= 7'd0;
    end else begin
      commands_in_flight <= commands_in_flight + (admit_valid ? 7'd1 : 7'd0) - (release_now ? 7'd1 : 7'd0);
    end
  end

  // A descriptor counts for its slot from the cycle after its handshake.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_in_flight[s] = (hold_valid & (hold_slot == 3'(s))) | (admit_valid & (admit_slot == 3'(s)));
      for (int t = 0; t < 64; t++) begin
        if (in_flight[t] & !issued[t] & (tag_slot[t] == 3'(s))) begin
          slot_in_flight[s] = 1'b1;
        end
      end
    end
  end

  assign drop_tag = aborted;
  assign drop_tag_valid = |drop_tag;

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_desc_reject <= 1'b0;
      ev_completion <= 1'b0;
      ev_write_error <= 1'b0;
    end else begin
      ev_desc_reject <= reject_now;
      ev_completion <= cpl_taken;
      ev_write_error <= ack_valid & ack_error;
    end
  end

endmodule
