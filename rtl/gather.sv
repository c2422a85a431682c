// Gather of in-order lines into 16-byte plaintext blocks with sector framing.
module gather (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // ADMISSION
  input  logic          admit_valid,
  input  logic [5:0]    admit_tag,
  input  logic [1:0]    admit_format,
  input  logic [2:0]    admit_slot,
  input  logic [13:0]   admit_length,
  input  logic [47:0]   admit_lba,
  input  logic [47:3]   admit_address,

  // LINE ARRIVAL AND WINDOWS
  input  logic          arrival_valid,
  input  logic [5:0]    arrival_tag,
  input  logic [7:0]    arrival_line,
  input  logic [639:0]  window_start_table,
  input  logic [575:0]  line_count_table,

  // BITMAP PORT
  output logic          bitmap_request,
  output logic [5:0]    bitmap_tag,
  input  logic          bitmap_grant,
  input  logic [255:0]  bitmap_data,

  // STAGING READ
  output logic          read_valid,
  output logic [9:0]    read_address,
  input  logic [255:0]  read_data,

  // BLOCKS
  output logic          blk_valid,
  input  logic          blk_ready,
  output logic [127:0]  blk_data,
  output logic [5:0]    blk_tag,
  output logic [2:0]    blk_slot,
  output logic [47:3]   blk_addr,
  output logic          blk_sector_first,
  output logic          blk_steal,
  output logic          blk_tail,
  output logic [48:0]   blk_lba,
  output logic          blk_more_sectors,
  output logic          switch_valid,
  output logic [5:0]    switch_tag,
  input  logic [63:0]   tweak_ready,
  input  logic          steal_busy,

  // COMMAND DONE
  output logic          done_valid,
  output logic [5:0]    done_tag
);

  // Residue row fields. The row of a tag holds the command's descriptor
  // fields from admission and its position and residue while it is parked.
  localparam int RESIDUE_LSB = 0;
  localparam int COUNT_LSB   = 128;
  localparam int BLOCK_LSB   = 130;
  localparam int LBA_LSB     = 138;
  localparam int ADDRESS_LSB = 186;
  localparam int FORMAT_LSB  = 231;
  localparam int SLOT_LSB    = 233;
  localparam int QWORDS_LSB  = 236;
  localparam int LBA_TOP_BIT = 247;

  // PER-TAG STATE
  logic [63:0]       active;
  logic [63:0]       next_present;
  logic [63:0]       sector_start;
  logic [63:0][8:0]  next_line;
  logic [63:0][1:0]  last_qwords;    // qwords in the last line, 0 for 4

  // CURRENT COMMAND
  logic              current_valid;
  logic              state_valid;
  logic              loading;
  logic [5:0]        current_tag;
  logic [8:0]        current_line;
  logic [8:0]        current_line_count;
  logic [9:0]        current_window;
  logic [1:0]        current_last_qwords;
  logic [7:0]        block_index;
  logic              block_first;     // block_index is 0
  logic              block_last;      // block_index is last_block
  logic [48:0]       current_lba;     // LBA of the sector, carried above bit 47
  logic [47:3]       current_address;
  logic [1:0]        current_format;
  logic [2:0]        current_slot;
  logic [10:0]       qwords_left;
  logic              tail_next;
  logic [11:0][63:0] buffer;
  logic [3:0]        buffer_count;
  logic [255:0]      row;
  logic              row_loaded;

  // LINE PIPELINE
  logic [2:0]        read_count;
  logic              data_valid;
  logic [2:0]        data_count;
  logic              line_valid;
  logic [2:0]        line_count;
  logic [255:0]      line_data;
  logic [1:0]        in_flight;

  assign in_flight = 2'(read_valid) + 2'(data_valid) + 2'(line_valid);

  // OUTPUT REGISTER
  logic              out_valid;
  logic              out_last;
  logic              taken;

  // SWITCH CONTROL
  logic              announce_pending;
  logic              announced;
  logic              pick_valid;
  logic [5:0]        pick_tag;
  logic [5:0]        last_pick;
  logic              writeback_valid;
  logic [5:0]        writeback_tag;
  logic [255:0]      writeback_row;

  // BLOCK FRAMING
  logic        current_tweak_ready;
  logic [7:0]  last_block;
  logic        at_steal;
  logic        sector_first;
  logic [2:0]  need;
  logic        have;
  logic        tweak_ok;
  logic        steal_ok;
  logic        out_free;
  logic        emit;
  logic [1:0]  consume;
  logic [1:0]  step;
  logic        last_step;
  logic [10:0] sector_qwords;
  logic        command_end;

  assign last_block = current_format[1] ? 8'd255 : 8'd31;
  assign at_steal = current_format[0] & block_last & !tail_next;
  assign sector_first = block_first & !tail_next;
  assign need = tail_next ? 3'd1 : (at_steal ? 3'd3 : 3'd2);
  assign have = buffer_count >= 4'(need);
  assign tweak_ok = !sector_first | current_tweak_ready;
  assign steal_ok = !at_steal | !steal_busy;
  assign out_free = !out_valid | taken;
  assign emit = current_valid & state_valid & (announced | switch_valid) & out_free & have & tweak_ok & steal_ok;
  assign step = tail_next ? 2'd1 : 2'd2;
  assign consume = emit ? step : 2'd0;
  assign last_step = qwords_left == 11'(step);
  assign sector_qwords = {current_format[1], 2'b00, !current_format[1], 6'd0} + {10'd0, current_format[0]};
  assign command_end = emit & last_step;

  // LINE READ DECISION
  logic       lines_remaining;
  logic       present;
  logic [4:0] projected_hold;
  logic [4:0] projected_step;
  logic       room;
  logic       issue_stream;
  logic [9:0] stream_address;
  logic [2:0] stream_count;

  assign lines_remaining = current_line < current_line_count;
  assign present = row[current_line[7:0]];
  assign projected_hold = 5'(buffer_count) + {1'b0, in_flight, 2'b00};
  assign projected_step = projected_hold - 5'(step);
  assign room = emit ? (projected_step <= 5'd8) : (projected_hold <= 5'd8);
  assign issue_stream = current_valid & state_valid & lines_remaining & present & room;
  assign stream_address = current_window + 10'(current_line);
  assign stream_count = ((current_line == current_line_count - 9'd1) & (current_last_qwords != 2'd0)) ? {1'b0, current_last_qwords} : 3'd4;

  // SWITCH DECISION
  // A command is parked only when it has no line in flight, its next line
  // is known to be absent and its buffer cannot make the next block, so at
  // most two qwords of residue are saved. The line lookup is registered to
  // keep it off the switch fanout, and a line that lands in that cycle is
  // kept in next_present when the command is parked.
  logic       stuck;
  logic       stuck_seen;
  logic       idle_state;
  logic       pick_ok;
  logic       forward;
  logic       port_ok;
  logic       switch_now;
  logic       save;
  logic [8:0] pick_line;
  logic [9:0] pick_window;
  logic [8:0] pick_line_count;
  logic [2:0] pick_count;

  assign idle_state = current_valid & state_valid & !have & (in_flight == 2'd0) & row_loaded & lines_remaining;
  assign stuck = idle_state & stuck_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      stuck_seen <= 1'b0;
    end else begin
      stuck_seen <= idle_state & !present & !switch_now;
    end
  end

  assign pick_ok = pick_valid & !(current_valid & (pick_tag == current_tag));
  assign forward = writeback_valid & (writeback_tag == pick_tag);
  assign port_ok = forward | (!admit_valid & !writeback_valid);
  assign switch_now = (stuck | !current_valid) & pick_ok & port_ok & !announce_pending;
  assign save = current_valid;
  assign pick_line = next_line[pick_tag];
  assign pick_window = window_start_table[10*pick_tag +: 10];
  assign pick_line_count = line_count_table[9*pick_tag +: 9];
  assign pick_count = ((pick_line == pick_line_count - 9'd1) & (last_qwords[pick_tag] != 2'd0)) ? {1'b0, last_qwords[pick_tag]} : 3'd4;

  // The tweak ready bit of the current tag is sampled a cycle early to keep
  // the 64-way select off the emit path. Sector starts of one tag are at
  // least 32 blocks apart, so the stale cycle after a clear never matters.
  always_ff @(posedge clk) begin
    if (reset) begin
      current_tweak_ready <= 1'b0;
    end else begin
      current_tweak_ready <= switch_now ? tweak_ready[pick_tag] : tweak_ready[current_tag];
    end
  end

  logic [255:0] current_row;

  assign current_row = {8'd0, current_lba[48], qwords_left, current_slot, current_format, current_address, current_lba[47:0], block_index, buffer_count[1:0], buffer[1], buffer[0]};

  // RESIDUE MEMORY
  // Admission rows have priority. A parked command's row waits in the
  // write-back buffer, and a switch back to that tag takes it from there.
  logic         residue_enable;
  logic         residue_write;
  logic [5:0]   residue_address;
  logic [255:0] residue_write_data;
  logic [255:0] residue_read_data;
  logic         writeback_drain;
  logic [255:0] admission_row;

  assign admission_row = {9'd0, admit_length[13:3], admit_slot, admit_format, admit_address, admit_lba, 8'd0, 2'd0, 128'd0};
  assign writeback_drain = writeback_valid & !admit_valid & !(switch_now & forward);
  assign residue_enable = admit_valid | (switch_now & !forward) | writeback_drain;
  assign residue_write = admit_valid | writeback_drain;
  assign residue_write_data = admit_valid ? admission_row : writeback_row;

  always_comb begin
    if (admit_valid) begin
      residue_address = admit_tag;
    end else if (switch_now & !forward) begin
      residue_address = pick_tag;
    end else begin
      residue_address = writeback_tag;
    end
  end

  sram_64x256 u_residue (
    .clk          (clk),
    .reset        (reset),
    .chip_enable  (residue_enable),
    .write_enable (residue_write),
    .address      (residue_address),
    .write_data   (residue_write_data),
    .read_data    (residue_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end else if (switch_now & save) begin
      writeback_valid <= 1'b1;
    end else if ((switch_now & forward) | writeback_drain) begin
      writeback_valid <= 1'b0;
    end
  end

  logic writeback_clk;

  clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (switch_now & save),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_tag <= current_tag;
    writeback_row <= current_row;
  end

  // STATE LOAD
  logic         load_now;
  logic [255:0] load_row;

  assign load_now = (switch_now & forward) | loading;
  assign load_row = loading ? residue_read_data : writeback_row;

  // ALIGNER
  // The stream is cut in 8-byte words, since every sector and tail boundary
  // of the four formats falls on a multiple of 8 bytes. Both outcomes, with
  // and without a block taken, are formed from flops, and emit only picks
  // one of them at the end.
  logic [11:0][63:0] hold_buffer;
  logic [11:0][63:0] step_buffer;
  logic [11:0][63:0] next_buffer;
  logic [3:0]        step_remaining;
  logic [3:0]        arriving;
  logic [3:0]        next_count;

  assign step_remaining = buffer_count - 4'(step);
  assign arriving = line_valid ? 4'(line_count) : 4'd0;
  assign next_count = emit ? (step_remaining + arriving) : (buffer_count + arriving);

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      hold_buffer[i] = buffer[i];
      if (tail_next) begin
        step_buffer[i] = (i < 11) ? buffer[(i + 1) % 12] : buffer[i];
      end else begin
        step_buffer[i] = (i < 10) ? buffer[(i + 2) % 12] : buffer[i];
      end
      for (int j = 0; j < 4; j++) begin
        if (line_valid & (4'(i) == buffer_count + 4'(j))) begin
          hold_buffer[i] = line_data[64*j +: 64];
        end
        if (line_valid & (4'(i) == step_remaining + 4'(j))) begin
          step_buffer[i] = line_data[64*j +: 64];
        end
      end
    end
  end

  assign next_buffer = emit ? step_buffer : hold_buffer;

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (load_now | emit | line_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (load_now) begin
      buffer[0] <= load_row[RESIDUE_LSB +: 64];
      buffer[1] <= load_row[RESIDUE_LSB + 64 +: 64];
    end else begin
      buffer <= next_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 4'd0;
    end else if (load_now) begin
      buffer_count <= {2'b00, load_row[COUNT_LSB +: 2]};
    end else begin
      buffer_count <= next_count;
    end
  end

  // COMMAND STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      state_valid <= 1'b0;
      loading <= 1'b0;
      tail_next <= 1'b0;
    end else begin
      loading <= switch_now & !forward;
      if (switch_now) begin
        current_valid <= 1'b1;
        state_valid <= forward;
        tail_next <= 1'b0;
      end else begin
        if (loading) begin
          state_valid <= 1'b1;
        end
        if (command_end) begin
          current_valid <= 1'b0;
          state_valid <= 1'b0;
        end
        if (emit) begin
          tail_next <= at_steal;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (switch_now) begin
      current_tag <= pick_tag;
      current_line <= pick_line + 9'd1;
      current_line_count <= pick_line_count;
      current_window <= pick_window;
      current_last_qwords <= last_qwords[pick_tag];
    end else if (issue_stream) begin
      current_line <= current_line + 9'd1;
    end
  end

  logic state_clk;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (load_now | emit),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load_now) begin
      block_index <= load_row[BLOCK_LSB +: 8];
      block_first <= load_row[BLOCK_LSB +: 8] == 8'd0;
      block_last <= load_row[BLOCK_LSB +: 8] == (load_row[FORMAT_LSB + 1] ? 8'd255 : 8'd31);
      current_lba <= {load_row[LBA_TOP_BIT], load_row[LBA_LSB +: 48]};
      current_address <= load_row[ADDRESS_LSB +: 45];
      current_format <= load_row[FORMAT_LSB +: 2];
      current_slot <= load_row[SLOT_LSB +: 3];
      qwords_left <= load_row[QWORDS_LSB +: 11];
    end else begin
      // The gate opens only for load_now or emit, so here a block is taken.
      qwords_left <= qwords_left - 11'(step);
      current_address <= current_address + 45'(step);
      if (tail_next) begin
        block_index <= 8'd0;
        block_first <= 1'b1;
        block_last <= 1'b0;
        current_lba <= current_lba + 49'd1;
      end else if (!at_steal) begin
        if (block_last) begin
          block_index <= 8'd0;
          block_first <= 1'b1;
          block_last <= 1'b0;
          current_lba <= current_lba + 49'd1;
        end else begin
          block_index <= block_index + 8'd1;
          block_first <= 1'b0;
          block_last <= block_index == last_block - 8'd1;
        end
      end
    end
  end

  // BITMAP ROW
  // The row is the bitmap read ORed with every arrival of the tag seen from
  // the switch on, because arrivals after the read are not in its data.
  logic       landing_valid;
  logic [5:0] landing_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      bitmap_request <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= bitmap_grant;
      if (switch_now) begin
        bitmap_request <= 1'b1;
      end else if (bitmap_grant) begin
        bitmap_request <= 1'b0;
      end
    end
  end

  assign bitmap_tag = current_tag;

  always_ff @(posedge clk) begin
    if (bitmap_grant) begin
      landing_tag <= bitmap_tag;
    end
  end

  logic landing_hit;
  logic arrival_hit;

  assign landing_hit = landing_valid & (landing_tag == current_tag);
  assign arrival_hit = arrival_valid & current_valid & (arrival_tag == current_tag);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_loaded <= 1'b0;
    end else if (switch_now) begin
      row_loaded <= 1'b0;
    end else if (landing_hit) begin
      row_loaded <= 1'b1;
    end
  end

  logic row_clk;

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (switch_now | landing_hit | arrival_hit),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (switch_now) begin
      row <= 256'd0;
    end else begin
      row <= row | (landing_hit ? bitmap_data : 256'd0) | (arrival_hit ? (256'd1 << arrival_line) : 256'd0);
    end
  end

  // LINE PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_valid <= issue_stream | switch_now;
      data_valid <= read_valid;
      line_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_now) begin
      read_address <= pick_window + 10'(pick_line);
      read_count <= pick_count;
    end else if (issue_stream) begin
      read_address <= stream_address;
      read_count <= stream_count;
    end
    data_count <= read_count;
    line_count <= data_count;
  end

  logic line_clk;

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (data_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= read_data;
  end

  // PER-TAG UPDATE
  logic arrival_next;

  assign arrival_next = {1'b0, arrival_line} == next_line[arrival_tag];

  for (genvar t = 0; t < 64; t++) begin : g_tag
    logic admit_this;
    logic save_this;
    logic arrival_this;

    assign admit_this = admit_valid & (admit_tag == 6'(t));
    assign save_this = switch_now & save & (current_tag == 6'(t));
    assign arrival_this = arrival_valid & (arrival_tag == 6'(t));

    always_ff @(posedge clk) begin
      if (reset) begin
        active[t] <= 1'b0;
        next_present[t] <= 1'b0;
      end else begin
        if (admit_this) begin
          active[t] <= 1'b1;
        end else if (command_end & (current_tag == 6'(t))) begin
          active[t] <= 1'b0;
        end
        if (admit_this) begin
          next_present[t] <= 1'b0;
        end else if (save_this) begin
          next_present[t] <= present | (arrival_this & (arrival_line == current_line[7:0]));
        end else if (arrival_this & arrival_next) begin
          next_present[t] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (admit_this) begin
        next_line[t] <= 9'd0;
        sector_start[t] <= 1'b1;
        last_qwords[t] <= admit_length[4:3];
      end else if (save_this) begin
        next_line[t] <= current_line;
        sector_start[t] <= sector_first;
      end
    end
  end

  // PICK
  // Round-robin over tags whose next line is present and whose next block
  // can start, computed a cycle ahead of its use.
  logic [63:0] eligible;
  logic [63:0] upper;
  logic        next_pick_valid;
  logic [5:0]  next_pick_tag;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      eligible[t] = active[t] & next_present[t] & (!sector_start[t] | tweak_ready[t]) & !(current_valid & (current_tag == 6'(t)));
    end
  end

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      upper[t] = eligible[t] & (6'(t) > last_pick);
    end
  end

  always_comb begin
    next_pick_valid = 1'b0;
    next_pick_tag = 6'd0;
    for (int t = 63; t >= 0; t--) begin
      if (eligible[t]) begin
        next_pick_valid = 1'b1;
        next_pick_tag = 6'(t);
      end
    end
    for (int t = 63; t >= 0; t--) begin
      if (upper[t]) begin
        next_pick_tag = 6'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      last_pick <= 6'd0;
    end else begin
      pick_valid <= next_pick_valid & !switch_now;
      if (switch_now) begin
        last_pick <= pick_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_tag <= next_pick_tag;
  end

  // SWITCH ANNOUNCEMENT
  // The pulse waits until no block of the previous command is left in the
  // output register, and blocks of the new command follow it.
  always_ff @(posedge clk) begin
    if (reset) begin
      announce_pending <= 1'b0;
      announced <= 1'b0;
      switch_valid <= 1'b0;
    end else begin
      switch_valid <= announce_pending & !switch_valid & !(out_valid & !taken);
      if (switch_now) begin
        announce_pending <= 1'b1;
        announced <= 1'b0;
      end else if (switch_valid) begin
        announce_pending <= 1'b0;
        announced <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (announce_pending & !switch_valid) begin
      switch_tag <= current_tag;
    end
  end

  // OUTPUT REGISTER
  // A stealing block that is already waiting here is held back while the
  // dispatcher's stealing hold is in use.
  assign blk_valid = out_valid & !(blk_steal & steal_busy);
  assign taken = blk_valid & blk_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (taken) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (emit),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    blk_data <= tail_next ? {64'd0, buffer[0]} : {buffer[1], buffer[0]};
    blk_tag <= current_tag;
    blk_slot <= current_slot;
    blk_addr <= current_address;
    blk_sector_first <= sector_first;
    blk_steal <= at_steal;
    blk_tail <= tail_next;
    blk_lba <= current_lba;
    blk_more_sectors <= qwords_left > sector_qwords;
    out_last <= command_end;
  end

  // COMMAND DONE
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= taken & out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      done_tag <= blk_tag;
    end
  end

endmodule
