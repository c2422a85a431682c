// Response ingress with beat buffer, reorder bitmap update and credit return.
module ingress (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // NORTH PORT
  input  logic           rsp_valid,
  input  logic [47:0]    rsp_hdr,
  input  logic [255:0]   rsp_data,
  output logic           rsp_credit,
  output logic           credits_granted,

  // TAG TABLE
  input  logic           table_write,
  input  logic [5:0]     table_tag,
  input  logic [9:0]     table_window_start,
  input  logic [8:0]     table_line_count,
  input  logic           release_valid,
  input  logic [5:0]     release_tag,
  output logic [639:0]   window_start_table,
  output logic [575:0]   line_count_table,

  // STAGING WRITE
  output logic           stage_write_valid,
  output logic [9:0]     stage_write_address,
  output logic [255:0]   stage_write_data,
  input  logic [3:0]     stage_read_busy,

  // GATHER BITMAP PORT
  input  logic           gather_bitmap_request,
  input  logic [5:0]     gather_bitmap_tag,
  output logic           gather_bitmap_grant,
  output logic [255:0]   gather_bitmap_data,

  // LINE ARRIVAL
  output logic           arrival_valid,
  output logic [5:0]     arrival_tag,
  output logic [7:0]     arrival_line,
  output logic           arrival_error,

  // EVENTS
  output logic           ev_drop_tag,
  output logic           ev_drop_window,
  output logic           ev_drop_duplicate,
  output logic           ev_data_parity,
  output logic           ev_poison,
  output logic           ev_header_parity
);

  // PORT FLOPS
  logic         port_valid;
  logic [47:0]  port_hdr;
  logic [255:0] port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_hdr <= rsp_hdr;
    port_data <= rsp_data;
  end

  // TAG TABLE
  logic [63:0]       admitted;
  logic [63:0]       row_stale;
  logic [63:0][9:0]  window_start;
  logic [63:0][8:0]  line_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      admitted <= 64'd0;
    end else begin
      if (release_valid) begin
        admitted[release_tag] <= 1'b0;
      end
      if (table_write) begin
        admitted[table_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      window_start[table_tag] <= table_window_start;
      line_count[table_tag] <= table_line_count;
    end
  end

  assign window_start_table = window_start;
  assign line_count_table = line_count;

  // PORT STAGE CHECKS
  logic [5:0] port_tag;
  logic [7:0] port_line;
  logic       port_poison;
  logic       header_ok;
  logic       data_parity_bad;
  logic       tag_ok;
  logic       line_ok;
  logic       port_accept;
  logic [9:0] port_address;
  logic       pending_hit;
  logic       table_line_ok;
  logic       pending_line_ok;
  logic [9:0] table_address;
  logic [9:0] pending_address;

  assign port_tag = port_hdr[5:0];
  assign port_line = port_hdr[13:6];
  assign port_poison = port_hdr[14];
  assign header_ok = !(^port_hdr);

  always_comb begin
    data_parity_bad = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if ((^port_data[8*i +: 8]) != port_hdr[15 + i]) begin
        data_parity_bad = 1'b1;
      end
    end
  end

  // Pending table write forwarded, so a beat in the cycle after the
  // descriptor handshake already finds its command.
  assign pending_hit = table_write & (table_tag == port_tag);
  assign table_line_ok = {1'b0, port_line} < line_count[port_tag];
  assign pending_line_ok = {1'b0, port_line} < table_line_count;
  assign table_address = window_start[port_tag] + 10'(port_line);
  assign pending_address = table_window_start + 10'(port_line);

  assign tag_ok = admitted[port_tag] | pending_hit;
  assign line_ok = pending_hit ? pending_line_ok : table_line_ok;
  assign port_accept = port_valid & header_ok & tag_ok & line_ok;
  assign port_address = pending_hit ? pending_address : table_address;

  // BEAT BUFFER
  // Two entries in arrival order. Only the head uses the bitmap macro, so a
  // second beat of the same row always reads after the first one's write.
  logic [1:0]        entry_valid;
  logic [1:0]        entry_read;      // bitmap read done, write pending
  logic [1:0]        entry_old;       // tag admitted again since the lookup
  logic [1:0][5:0]   entry_tag;
  logic [1:0][7:0]   entry_line;
  logic [1:0][9:0]   entry_address;
  logic [1:0]        entry_parity_bad;
  logic [1:0]        entry_poison;
  logic [1:0][255:0] entry_data;
  logic              head;            // index of the oldest entry
  logic              buffer_empty;

  assign buffer_empty = entry_valid == 2'b00;

  // BITMAP SCHEDULE
  logic head_valid;
  logic head_waiting;
  logic port_waiting;
  logic head_reading;
  logic port_reading;
  logic write_active;
  logic write_blocked;
  logic write_done;
  logic ingress_busy;
  logic gather_due;

  assign head_valid = entry_valid[head];
  assign write_active = head_valid & entry_read[head];
  assign write_blocked = stage_read_busy[entry_address[head][1:0]];
  assign write_done = write_active & !write_blocked;
  assign head_waiting = head_valid & !entry_read[head];
  assign port_waiting = port_valid & buffer_empty;

  // The port beat reads its bitmap row before its checks are known, which
  // keeps the header checks off the macro address and the gather grant. A
  // dropped beat discards the row.
  // A gather request refused in three cycles takes the port from the next
  // beat's read, which then waits a cycle. Wins are therefore at least four
  // cycles apart, so a beat is delayed by at most one and keeps its 5-cycle
  // credit bound. A write is never delayed, so a read-modify-write stays in
  // two consecutive cycles.
  assign gather_bitmap_grant = gather_bitmap_request & !write_done & (gather_due | !(head_waiting | port_waiting));
  assign head_reading = head_waiting & !gather_bitmap_grant;
  assign port_reading = port_waiting & !gather_bitmap_grant;
  assign ingress_busy = write_done | head_reading | port_reading;

  // GATHER WAIT
  logic [1:0] gather_wait;     // refused request cycles since the last grant

  assign gather_due = gather_wait == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_wait <= 2'd0;
    end else if (gather_bitmap_grant) begin
      gather_wait <= 2'd0;
    end else if (gather_bitmap_request & !gather_due) begin
      gather_wait <= gather_wait + 2'd1;
    end
  end

  // Rows are not cleared at admission. A row read while its stale flag is
  // set counts as zero, and the first write of the row clears the flag.
  logic         read_stale;
  logic         gather_stale;
  logic         retry;
  logic [255:0] retry_row;
  logic         retry_duplicate;
  logic [255:0] bitmap_read_data;
  logic [255:0] fresh_row;
  logic [255:0] line_bit;
  logic         fresh_duplicate;
  logic [255:0] new_row;
  logic         duplicate;

  assign line_bit = 256'd1 << entry_line[head];
  assign fresh_row = read_stale ? 256'd0 : bitmap_read_data;
  assign fresh_duplicate = |(fresh_row & line_bit);
  assign new_row = retry ? retry_row : (fresh_row | line_bit);
  assign duplicate = retry ? retry_duplicate : fresh_duplicate;

  always_ff @(posedge clk) begin
    if (reset) begin
      retry <= 1'b0;
    end else begin
      retry <= write_active & write_blocked;
    end
  end

  logic retry_clk;

  clock_gate u_retry_gate (
    .clk       (clk),
    .enable    (write_active & write_blocked),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    retry_row <= new_row;
    retry_duplicate <= duplicate;
  end

  // A beat looked up before its tag was admitted again is a line of the old
  // command, whose lines have all arrived. It reads the row as stored, so it
  // is dropped as a duplicate, and it leaves the new command's stale flag set.
  logic [5:0] read_tag;
  logic       read_old;

  assign read_tag = head_waiting ? entry_tag[head] : port_tag;
  assign read_old = head_waiting & (entry_old[head] | (table_write & (table_tag == entry_tag[head])));

  always_ff @(posedge clk) begin
    if (head_reading | port_reading) begin
      read_stale <= !read_old & (row_stale[read_tag] | (table_write & (table_tag == read_tag)));
    end
    if (gather_bitmap_grant) begin
      gather_stale <= row_stale[gather_bitmap_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_stale <= 64'd0;
    end else begin
      if (write_done & !entry_old[head]) begin
        row_stale[entry_tag[head]] <= 1'b0;
      end
      if (table_write) begin
        row_stale[table_tag] <= 1'b1;
      end
    end
  end

  assign gather_bitmap_data = gather_stale ? 256'd0 : bitmap_read_data;

  // BITMAP MACRO
  logic       bitmap_enable;
  logic [5:0] bitmap_address;

  assign bitmap_enable = ingress_busy | gather_bitmap_request;

  always_comb begin
    if (write_done | head_reading) begin
      bitmap_address = entry_tag[head];
    end else if (port_reading) begin
      bitmap_address = port_tag;
    end else begin
      bitmap_address = gather_bitmap_tag;
    end
  end

  sram_64x256 u_bitmap (
    .clk          (clk),
    .reset        (reset),
    .chip_enable  (bitmap_enable),
    .write_enable (write_done),
    .address      (bitmap_address),
    .write_data   (new_row),
    .read_data    (bitmap_read_data)
  );

  // STAGING WRITE
  assign stage_write_valid = write_done & !duplicate;
  assign stage_write_address = entry_address[head];
  assign stage_write_data = entry_data[head];

  // BUFFER UPDATE
  logic port_slot;

  assign port_slot = buffer_empty ? head : !head;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      entry_read <= 2'b00;
      entry_old <= 2'b00;
      head <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (table_write & (table_tag == entry_tag[i])) begin
          entry_old[i] <= 1'b1;
        end
      end
      if (head_reading) begin
        entry_read[head] <= 1'b1;
      end
      if (write_done) begin
        entry_valid[head] <= 1'b0;
        entry_read[head] <= 1'b0;
        head <= !head;
      end
      if (port_valid) begin
        entry_valid[port_slot] <= port_accept;
        entry_read[port_slot] <= port_reading;
        entry_old[port_slot] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (port_valid & (port_slot == 1'(i))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [5:0]   tag;
    logic [7:0]   line;
    logic [9:0]   address;
    logic         parity_bad;
    logic         poison;
    logic [255:0] data;

    always_ff @(posedge entry_clk) begin
      tag <= port_tag;
      line <= port_line;
      address <= port_address;
      parity_bad <= data_parity_bad;
      poison <= port_poison;
      data <= port_data;
    end

    assign entry_tag[i] = tag;
    assign entry_line[i] = line;
    assign entry_address[i] = address;
    assign entry_parity_bad[i] = parity_bad;
    assign entry_poison[i] = poison;
    assign entry_data[i] = data;
  end

  // CREDIT RETURN
  // Two beats can finish in one cycle (a write and a port drop), so credits
  // that cannot leave at once are owed and sent in the following cycles.
  // A drop is counted from a register, a cycle after the port stage.
  logic       port_drop;
  logic [1:0] finished;
  logic [1:0] owed;
  logic [1:0] initial_left;
  logic [2:0] due;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_drop <= 1'b0;
    end else begin
      port_drop <= port_valid & !port_accept;
    end
  end

  assign finished = {1'b0, port_drop} + {1'b0, write_done};
  assign due = {1'b0, owed} + {1'b0, finished};

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 2'd2;
      rsp_credit <= 1'b0;
      initial_left <= 2'd2;
    end else begin
      rsp_credit <= due != 3'd0;
      owed <= 2'(due - ((due != 3'd0) ? 3'd1 : 3'd0));
      if (rsp_credit & (initial_left != 2'd0)) begin
        initial_left <= initial_left - 2'd1;
      end
    end
  end

  assign credits_granted = initial_left == 2'd0;

  // CREDIT LATENCY CHECK
  // These flops feed only the assertion. They hold the age of the two oldest
  // beats without a credit, counted from their rsp_valid cycle, and whether a
  // staging bank conflict has stalled the beat write since they arrived.
  // Synthesis removes the assertion, and these flops go with it.
  logic            beat_credit;
  logic            bank_conflict;
  logic [1:0]      check_count;
  logic [1:0][2:0] check_age;
  logic [1:0]      check_excused;
  logic [1:0]      check_kept;
  logic [1:0][2:0] check_kept_age;
  logic [1:0]      check_kept_excused;

  assign beat_credit = rsp_credit & credits_granted;
  assign bank_conflict = write_active & write_blocked;

  always_comb begin
    check_kept = 2'(check_count - ((beat_credit & (check_count != 2'd0)) ? 2'd1 : 2'd0));
    check_kept_age[0] = beat_credit ? check_age[1] : check_age[0];
    check_kept_age[1] = check_age[1];
    check_kept_excused[0] = beat_credit ? check_excused[1] : check_excused[0];
    check_kept_excused[1] = check_excused[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_count <= 2'd0;
    end else if (port_valid & (check_kept != 2'd2)) begin
      check_count <= check_kept + 2'd1;
    end else begin
      check_count <= check_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (port_valid & (check_kept == 2'(i))) begin
        check_age[i] <= 3'd2;
        check_excused[i] <= bank_conflict;
      end else begin
        check_age[i] <= check_kept_age[i] + ((check_kept_age[i] == 3'd7) ? 3'd0 : 3'd1);
        check_excused[i] <= check_kept_excused[i] | bank_conflict;
      end
    end
  end

  credit_within_five_cycles : assert property (@(posedge clk)
      reset || (check_count == 2'd0) || (check_age[0] < 3'd5) || beat_credit || check_excused[0]);

  // ARRIVAL AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
      ev_drop_tag <= 1'b0;
      ev_drop_window <= 1'b0;
      ev_drop_duplicate <= 1'b0;
      ev_data_parity <= 1'b0;
      ev_poison <= 1'b0;
      ev_header_parity <= 1'b0;
    end else begin
      arrival_valid <= write_done & !duplicate;
      ev_header_parity <= port_valid & !header_ok;
      ev_drop_tag <= port_valid & header_ok & !tag_ok;
      ev_drop_window <= port_valid & header_ok & tag_ok & !line_ok;
      ev_drop_duplicate <= write_done & duplicate;
      ev_data_parity <= write_done & !duplicate & entry_parity_bad[head];
      ev_poison <= write_done & !duplicate & entry_poison[head];
    end
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      arrival_tag <= entry_tag[head];
      arrival_line <= entry_line[head];
      arrival_error <= entry_parity_bad[head] | entry_poison[head];
    end
  end

endmodule
