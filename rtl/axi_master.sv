// AXI4 write master that turns FIFO results into bursts of whole beats.
module axi_master (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // egress FIFO read side
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [255:0] read_data,
  input  logic [7:0]   written_pointer,
  output logic [7:0]   read_pointer,
  input  logic         read_run,
  output logic         read_quiet,
  input  logic         pointer_clear,
  output logic         ack_push,
  output logic [5:0]   ack_push_tag,
  output logic [2:0]   ack_push_count,
  output logic         ack_push_error,
  input  logic         ack_room,

  // AXI4 write channels
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  localparam logic [3:0] IDLE_LIMIT = 4'd15;
  localparam int W_DEPTH = 4;
  localparam int B_DEPTH = 8;

  // Entry fields in the FIFO word
  localparam int ADDR_LSB        = 128;
  localparam int TAG_LSB         = 173;
  localparam int HALF_BIT        = 179;
  localparam int DATA_PARITY_LSB = 192;
  localparam int META_PARITY_BIT = 208;

  // FIFO read port
  logic [7:0]   scan_pointer;
  logic [7:0]   scan_pointer_next;
  logic         scan_available;     // the scan pointer is behind the written pointer
  logic [7:0]   fetch_pointer;      // next entry the data pass reads
  logic [7:0]   data_pointer;       // oldest entry not yet placed
  logic         data_step;
  logic         scan_request;
  logic         data_request;
  logic         scan_first;
  logic         scan_read;
  logic         data_read;
  logic         scan_in_flight;
  logic         data_in_flight;

  // storage parity of the entry read
  logic [15:0]  read_byte_error;
  logic         read_data_error;
  logic         read_meta_error;

  // scanned entries, head and second
  logic         held_second_valid;
  logic [47:3]  held_second_addr;
  logic [5:0]   held_second_tag;
  logic         held_second_half;
  logic         held_second_meta_error;
  logic         held_head_read;
  logic         held_head_load;
  logic         held_second_load;
  logic         held_second_clock;
  logic         held_head_clk;
  logic         held_second_clk;
  logic         held_valid;
  logic [47:3]  held_addr;
  logic [5:0]   held_tag;
  logic         held_half;
  logic         held_meta_error;
  logic [47:3]  held_next;
  logic [3:0]   held_last_word;
  logic [1:0]   held_last_beat;
  logic         held_crosses;
  logic         held_release;

  // burst being formed
  logic         open_valid;
  logic [5:0]   open_tag;
  logic [47:5]  open_first_beat;
  logic [1:0]   open_beats;           // beats less one
  logic [47:3]  open_next;
  logic [2:0]   open_entries;
  logic [3:0]   idle_count;
  logic         joinable;

  // burst record handed to the channels
  logic         push;
  logic [5:0]   push_tag;
  logic [47:5]  push_first_beat;
  logic [1:0]   push_beats;
  logic [2:0]   push_entries;
  logic         push_split_last;
  logic         push_skip;          // no AW or W, acknowledged with error
  logic         push_room;

  // W record queue
  logic [W_DEPTH-1:0][12:0] w_queue;    // packed, so synthesis infers no memory
  logic [1:0]   w_queue_head;
  logic [1:0]   w_queue_tail;
  logic [2:0]   w_queue_count;
  logic         w_head_skip;

  // data fetch
  logic [1:0]   fetch_head;
  logic [2:0]   fetch_waiting;      // records queued and not yet fetched
  logic [2:0]   fetch_ahead;        // records fetched and not yet placed
  logic         fetch_start;
  logic         fetch_head_skip;
  logic [2:0]   fetch_left;
  logic         fetch_split_last;

  // B record queue
  logic [8:0]   b_queue [B_DEPTH];
  logic [2:0]   b_queue_head;
  logic [2:0]   b_queue_tail;
  logic [3:0]   b_queue_count;
  logic [7:0]   b_skip;
  logic [7:0]   b_marked;           // a result of the burst was not written
  logic         b_head_skip;
  logic         b_capture;
  logic [1:0]   b_capture_error;    // bit 1 of each response
  logic         b_capture_write;
  logic         b_capture_read;
  logic [1:0]   b_capture_count;
  logic [1:0]   b_capture_worst;    // count at the next edge if a response is taken now
  logic         b_accept;
  logic         b_retire;
  logic         b_error;
  logic         carried_error;

  // burst being written
  logic         w_start;
  logic         w_active;
  logic [2:0]   w_first_low;
  logic [1:0]   w_beats;
  logic [2:0]   w_entries_left;
  logic         w_split_last;
  logic [2:0]   w_b_index;
  logic [1:0]   w_beat;

  // fetched entries, head and second
  logic         entry_second_valid;
  logic [127:0] entry_second_data;
  logic [7:3]   entry_second_addr_low;
  logic         entry_second_half;
  logic         entry_second_data_error;
  logic         entry_second_meta_error;
  logic         entry_head_read;
  logic         entry_head_load;
  logic         entry_second_load;
  logic         entry_second_clock;
  logic         entry_head_clk;
  logic         entry_second_clk;

  // entry being placed
  logic         entry_valid;
  logic [127:0] entry_data;
  logic [7:3]   entry_addr_low;
  logic         entry_half;
  logic         entry_data_error;
  logic         entry_meta_error;
  logic         entry_bad;
  logic         entry_here;
  logic         entry_first_placed; // the first piece is already in the beat
  logic         entry_done;
  logic [1:0][4:0] piece_word;
  logic [1:0][2:0] piece_beat;
  logic [1:0][1:0] piece_lane;
  logic [1:0]   piece_live;         // still to be placed in this burst
  logic [1:0]   piece_place;
  logic [1:0]   next_beat;
  logic         beat_ahead;
  logic [3:0]   lane_place;
  logic [255:0] beat_data;          // beat being assembled
  logic [3:0]   beat_strobe;
  logic         beat_present;
  logic         beat_last;
  logic         zero_beat;

  // W output queue
  logic         w_head_free;
  logic         w_head_load;
  logic         w_head_clk;
  logic [3:0]   lane_strobe;        // the 8 byte strobes of a lane are always equal
  logic         w_second_valid;
  logic         w_second_clk;
  logic [255:0] w_second_data;
  logic [3:0]   w_second_strobe;
  logic         w_second_last;
  logic [3:0]   w_push_strobe;

  // FIFO READ PORT
  // The FIFO is read twice: the scan reads the header fields to form a burst
  // before its AW leaves, the data pass reads the entries again for W. They
  // take turns when both ask in the same cycle. Each side holds two entries,
  // and a read is issued only if its place is certain to be free on arrival.
  assign scan_request = read_run && scan_available && (scan_in_flight ? !held_valid : !held_second_valid);
  assign data_request = read_run && fetch_left != 3'd0 && (data_in_flight ? !entry_valid : !entry_second_valid);
  assign data_read    = data_request && !(scan_request && scan_first);
  assign scan_read    = scan_request && !data_read;

  assign read_enable  = scan_read || data_read;
  assign read_address = data_read ? fetch_pointer[6:0] : scan_pointer[6:0];
  assign read_pointer = data_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_in_flight <= 1'b0;
      data_in_flight <= 1'b0;
      scan_first     <= 1'b0;
    end else begin
      scan_in_flight <= scan_read;
      data_in_flight <= data_read;
      scan_first     <= data_read;
    end
  end

  assign scan_pointer_next = scan_pointer + {7'd0, scan_read};

  always_ff @(posedge clk) begin
    if (pointer_clear)
      scan_pointer <= 8'd0;
    else
      scan_pointer <= scan_pointer_next;
  end

  // The written pointer is compared a cycle late, which keeps its Gray decode
  // off the read enable. It only grows while the read side runs, so the
  // late value never shows an entry that is not there.
  always_ff @(posedge clk) begin
    if (pointer_clear)
      scan_available <= 1'b0;
    else
      scan_available <= scan_pointer_next != written_pointer;
  end

  always_ff @(posedge clk) begin
    if (pointer_clear)
      fetch_pointer <= 8'd0;
    else if (data_read && !(fetch_left == 3'd1 && fetch_split_last))
      fetch_pointer <= fetch_pointer + 8'd1;
    else if (fetch_start && fetch_head_skip && read_run)
      fetch_pointer <= fetch_pointer + 8'd1;
  end

  // The data pointer steps a cycle after the entry is placed, which keeps the
  // placement decision off its adder. The write side then sees the space a
  // cycle later, and never too early.
  always_ff @(posedge clk) begin
    if (reset || pointer_clear)
      data_step <= 1'b0;
    else
      data_step <= (entry_done && !(w_entries_left == 3'd1 && w_split_last)) || (w_start && w_head_skip && read_run);
  end

  always_ff @(posedge clk) begin
    if (pointer_clear)
      data_pointer <= 8'd0;
    else if (data_step)
      data_pointer <= data_pointer + 8'd1;
  end

  // STORAGE PARITY
  // Checked straight off the macro and registered with the fields it covers.
  always_comb begin
    for (int i = 0; i < 16; i++)
      read_byte_error[i] = ^{read_data[DATA_PARITY_LSB + i], read_data[8*i +: 8]};
  end

  assign read_data_error = |read_byte_error;
  assign read_meta_error = ^{read_data[META_PARITY_BIT], read_data[HALF_BIT:ADDR_LSB]};

  // SCANNED ENTRIES
  // The head register feeds burst forming straight from its flops. It loads
  // from the second register when that is full, otherwise from the read. The
  // second register copies every read, which keeps the release decision off
  // its clock gate, and its valid bit says whether the copy is kept.
  assign held_head_read    = !held_second_valid && scan_in_flight && (!held_valid || held_release);
  assign held_head_load    = held_head_read || (held_second_valid && held_release);
  assign held_second_load  = scan_in_flight && !held_head_read;
  assign held_second_clock = scan_in_flight;

  always_ff @(posedge clk) begin
    if (reset || !read_run) begin
      held_valid        <= 1'b0;
      held_second_valid <= 1'b0;
    end else begin
      held_valid        <= held_second_valid || scan_in_flight || (held_valid && !held_release);
      held_second_valid <= held_second_load || (held_second_valid && !held_release);
    end
  end

  // Gated clocks keep a load enable mux off the macro output
  clock_gate u_held_head_gate (
    .clk       (clk),
    .enable    (held_head_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_head_clk)
  );

  always_ff @(posedge held_head_clk) begin
    held_addr       <= held_second_valid ? held_second_addr : read_data[ADDR_LSB +: 45];
    held_tag        <= held_second_valid ? held_second_tag : read_data[TAG_LSB +: 6];
    held_half       <= held_second_valid ? held_second_half : read_data[HALF_BIT];
    held_meta_error <= held_second_valid ? held_second_meta_error : read_meta_error;
  end

  clock_gate u_held_second_gate (
    .clk       (clk),
    .enable    (held_second_clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_second_clk)
  );

  always_ff @(posedge held_second_clk) begin
    held_second_addr       <= read_data[ADDR_LSB +: 45];
    held_second_tag        <= read_data[TAG_LSB +: 6];
    held_second_half       <= read_data[HALF_BIT];
    held_second_meta_error <= read_meta_error;
  end

  // A full result in the last word of a 4 KB page is split over two bursts
  assign held_next      = held_addr + (held_half ? 45'd1 : 45'd2);
  assign held_last_word  = held_addr[6:3] + {3'd0, !held_half};
  assign held_last_beat = held_last_word[3:2];
  assign held_crosses   = !held_half && held_addr[11:3] == 9'h1FF;

  assign joinable = open_valid
                 && held_tag == open_tag
                 && held_addr == open_next
                 && held_addr[11:3] != 9'd0
                 && open_entries != 3'd4;

  // BURST FORMING
  // One action a cycle: close the open burst, extend it, or open a new one.
  always_comb begin
    push            = 1'b0;
    push_tag        = open_tag;
    push_first_beat = open_first_beat;
    push_beats      = open_beats;
    push_entries    = open_entries;
    push_split_last = 1'b0;
    push_skip       = 1'b0;
    held_release    = 1'b0;

    // An entry with bad metadata closes the open burst, then passes as a record of its own
    if (read_run && held_valid) begin
      if (held_meta_error && open_valid) begin
        push = push_room;
      end else if (held_meta_error) begin
        push         = push_room;
        push_tag     = held_tag;
        push_beats   = 2'd0;
        push_entries = 3'd1;
        push_skip    = 1'b1;
        held_release = push_room;
      end else if (open_valid && !joinable) begin
        push = push_room;
      end else if (open_valid && held_crosses) begin
        push            = push_room;
        push_beats      = held_addr[6:5] - open_first_beat[6:5];
        push_entries    = open_entries + 3'd1;
        push_split_last = 1'b1;
        held_release    = push_room;
      end else if (open_valid) begin
        held_release = 1'b1;
      end else if (held_crosses) begin
        push            = push_room;
        push_tag        = held_tag;
        push_first_beat = held_addr[47:5];
        push_beats      = 2'd0;
        push_entries    = 3'd1;
        push_split_last = 1'b1;
        held_release    = push_room;
      end else begin
        held_release = 1'b1;
      end
    end else if (read_run && open_valid && !scan_in_flight) begin
      if (open_entries == 3'd4 || idle_count == IDLE_LIMIT)
        push = push_room;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !read_run) begin
      open_valid <= 1'b0;
    end else if (held_release && !held_meta_error) begin
      open_valid <= 1'b1;
      open_tag   <= held_tag;
      open_next  <= held_next;
      if (held_crosses) begin
        open_first_beat <= held_next[47:5];
        open_beats      <= 2'd0;
        open_entries    <= 3'd1;
      end else if (open_valid) begin
        open_beats   <= held_last_beat - open_first_beat[6:5];
        open_entries <= open_entries + 3'd1;
      end else begin
        open_first_beat <= held_addr[47:5];
        open_beats      <= held_last_beat - held_addr[6:5];
        open_entries    <= 3'd1;
      end
    end else if (push) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || held_valid || scan_in_flight || !open_valid)
      idle_count <= 4'd0;
    else if (idle_count != IDLE_LIMIT)
      idle_count <= idle_count + 4'd1;
  end

  // AW CHANNEL
  // A burst is committed when its AW is presented, so every queue entry it
  // needs is reserved at that point. The AW register holds one burst only,
  // because a burst is formed once the previous AW has been accepted.
  // axi_awready reaches only axi_awvalid.
  assign push_room = !axi_awvalid && w_queue_count != 3'(W_DEPTH) && b_queue_count != 4'(B_DEPTH);

  always_ff @(posedge clk) begin
    if (reset)
      axi_awvalid <= 1'b0;
    else if (push && !push_skip)
      axi_awvalid <= 1'b1;
    else if (axi_awready)
      axi_awvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      axi_awaddr <= {push_first_beat, 5'd0};
      axi_awlen  <= {6'd0, push_beats};
    end
  end

  // W AND B RECORD QUEUES
  always_ff @(posedge clk) begin
    if (reset) begin
      w_queue_head  <= 2'd0;
      w_queue_tail  <= 2'd0;
      w_queue_count <= 3'd0;
    end else begin
      if (push)
        w_queue_tail <= w_queue_tail + 2'd1;
      if (w_start)
        w_queue_head <= w_queue_head + 2'd1;
      w_queue_count <= w_queue_count + {2'd0, push} - {2'd0, w_start};
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      w_queue[w_queue_tail] <= {push_skip, b_queue_tail, push_first_beat[7:5], push_beats, push_entries, push_split_last};
  end

  assign w_head_skip = w_queue[w_queue_head][12];

  always_ff @(posedge clk) begin
    if (reset) begin
      b_queue_head  <= 3'd0;
      b_queue_tail  <= 3'd0;
      b_queue_count <= 4'd0;
    end else begin
      if (push)
        b_queue_tail <= b_queue_tail + 3'd1;
      if (b_retire)
        b_queue_head <= b_queue_head + 3'd1;
      b_queue_count <= b_queue_count + {3'd0, push} - {3'd0, b_retire};
    end
  end

  // Results completed by the burst: a split result counts in its second burst
  always_ff @(posedge clk) begin
    if (push)
      b_queue[b_queue_tail] <= {push_tag, push_entries - {2'd0, push_split_last}};
  end

  // The W pass marks a burst whose result it could not write
  always_ff @(posedge clk) begin
    for (int i = 0; i < B_DEPTH; i++) begin
      if (push && b_queue_tail == 3'(i)) begin
        b_skip[i]   <= push_skip;
        b_marked[i] <= push_skip;
      end else if (entry_done && entry_bad && w_b_index == 3'(i)) begin
        b_marked[i] <= 1'b1;
      end
    end
  end

  // B CAPTURE
  // axi_bvalid and axi_bresp go only into a two-entry buffer, which keeps
  // the bit that tells SLVERR and DECERR from OKAY. axi_bready is
  // a flop, high only while the buffer has room for a response taken in
  // this cycle, whatever is drained from it.
  assign b_capture = axi_bvalid && axi_bready;
  assign b_capture_worst = b_capture_count + {1'b0, axi_bready} - {1'b0, b_accept};

  always_ff @(posedge clk) begin
    if (reset) begin
      b_capture_write <= 1'b0;
      b_capture_read  <= 1'b0;
      b_capture_count <= 2'd0;
      axi_bready      <= 1'b0;
    end else begin
      if (b_capture)
        b_capture_write <= !b_capture_write;
      if (b_accept)
        b_capture_read <= !b_capture_read;
      b_capture_count <= b_capture_count + {1'b0, b_capture} - {1'b0, b_accept};
      axi_bready      <= b_capture_worst < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (b_capture)
      b_capture_error[b_capture_write] <= axi_bresp[1];
  end

  // B RECORDS
  // A skipped record has no B response and retires when it reaches the head.
  assign b_head_skip = b_skip[b_queue_head];
  assign b_accept    = b_capture_count != 2'd0 && b_queue_count != 4'd0 && ack_room && !b_head_skip;
  assign b_retire    = b_accept || (b_queue_count != 4'd0 && ack_room && b_head_skip);
  assign b_error     = !b_head_skip && b_capture_error[b_capture_read];

  assign ack_push_tag   = b_queue[b_queue_head][8:3];
  assign ack_push_count = b_queue[b_queue_head][2:0];
  assign ack_push_error = b_error || b_marked[b_queue_head] || carried_error;
  assign ack_push       = b_retire && ack_push_count != 3'd0;

  // The first burst of a split result acknowledges nothing, its error goes on with the second
  always_ff @(posedge clk) begin
    if (reset || pointer_clear)
      carried_error <= 1'b0;
    else if (b_retire)
      carried_error <= (ack_push_count == 3'd0) && ack_push_error;
  end

  // DATA FETCH
  // The data pass reads the entries of queued bursts in order, ahead of
  // their placement. A record stays in the W queue, and counts against its
  // depth, until placement takes it. A skipped record only steps the fetch
  // pointer over its entry.
  assign fetch_start     = fetch_waiting != 3'd0 && fetch_left == 3'd0;
  assign fetch_head_skip = w_queue[fetch_head][12];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_head    <= 2'd0;
      fetch_waiting <= 3'd0;
      fetch_ahead   <= 3'd0;
    end else begin
      if (fetch_start)
        fetch_head <= fetch_head + 2'd1;
      fetch_waiting <= fetch_waiting + {2'd0, push} - {2'd0, fetch_start};
      fetch_ahead   <= fetch_ahead + {2'd0, fetch_start} - {2'd0, w_start};
    end
  end

  // During a clear every record is taken at once and nothing is read
  always_ff @(posedge clk) begin
    if (reset || !read_run)
      fetch_left <= 3'd0;
    else if (fetch_start && !fetch_head_skip)
      fetch_left <= w_queue[fetch_head][3:1];
    else if (data_read)
      fetch_left <= fetch_left - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (fetch_start)
      fetch_split_last <= w_queue[fetch_head][0];
  end

  // FETCHED ENTRIES
  // Placement works from the head register, loaded as the scanned entries
  // are, so that no slot select lies ahead of the piece and beat decisions.
  assign entry_head_read    = !entry_second_valid && data_in_flight && (!entry_valid || entry_done);
  assign entry_head_load    = entry_head_read || (entry_second_valid && entry_done);
  assign entry_second_load  = data_in_flight && !entry_head_read;
  assign entry_second_clock = data_in_flight;

  always_ff @(posedge clk) begin
    if (reset || !read_run) begin
      entry_valid        <= 1'b0;
      entry_second_valid <= 1'b0;
    end else begin
      entry_valid        <= entry_second_valid || data_in_flight || (entry_valid && !entry_done);
      entry_second_valid <= entry_second_load || (entry_second_valid && !entry_done);
    end
  end

  clock_gate u_entry_head_gate (
    .clk       (clk),
    .enable    (entry_head_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (entry_head_clk)
  );

  always_ff @(posedge entry_head_clk) begin
    entry_data       <= entry_second_valid ? entry_second_data : read_data[127:0];
    entry_addr_low   <= entry_second_valid ? entry_second_addr_low : read_data[ADDR_LSB +: 5];
    entry_half       <= entry_second_valid ? entry_second_half : read_data[HALF_BIT];
    entry_data_error <= entry_second_valid ? entry_second_data_error : read_data_error;
    entry_meta_error <= entry_second_valid ? entry_second_meta_error : read_meta_error;
  end

  clock_gate u_entry_second_gate (
    .clk       (clk),
    .enable    (entry_second_clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (entry_second_clk)
  );

  always_ff @(posedge entry_second_clk) begin
    entry_second_data       <= read_data[127:0];
    entry_second_addr_low   <= read_data[ADDR_LSB +: 5];
    entry_second_half       <= read_data[HALF_BIT];
    entry_second_data_error <= read_data_error;
    entry_second_meta_error <= read_meta_error;
  end

  // A bad entry is passed over with its strobes low
  assign entry_bad = entry_data_error || entry_meta_error;

  // W BURST
  // A burst's beats start once its record is queued, whether or not its AW
  // has been accepted, because a slave may wait for WVALID before it raises
  // AWREADY. The next record is taken with the last beat of a burst.
  assign w_start = (!w_active || (beat_present && beat_last)) && fetch_ahead != 3'd0;

  always_ff @(posedge clk) begin
    if (reset)
      w_active <= 1'b0;
    else if (w_start)
      w_active <= !w_head_skip;
    else if (beat_present && beat_last)
      w_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (w_start) begin
      {w_b_index, w_first_low, w_beats, w_entries_left, w_split_last} <= w_queue[w_queue_head][11:0];
      w_beat <= 2'd0;
    end else begin
      if (entry_done)
        w_entries_left <= w_entries_left - 3'd1;
      if (beat_present)
        w_beat <= w_beat + 2'd1;
    end
  end

  // ENTRY PLACEMENT
  // Each 8-byte piece lands in one lane of one beat of the burst. A piece
  // before the first beat or after the last belongs to the neighbouring
  // burst of a split result and is skipped. The entries at the head of the
  // slots belong to the burst being written while it has entries left.
  assign entry_here = entry_valid && w_active && w_entries_left != 3'd0 && read_run;

  always_comb begin
    for (int piece = 0; piece < 2; piece++) begin
      piece_word[piece] = entry_addr_low + 5'(piece);
      piece_beat[piece] = piece_word[piece][4:2] - w_first_low;
      piece_lane[piece] = piece_word[piece][1:0];
    end
  end

  assign piece_live[0] = entry_here && !entry_bad && !entry_first_placed && piece_beat[0] != 3'd7 && piece_beat[0] <= {1'b0, w_beats};
  assign piece_live[1] = entry_here && !entry_bad && !entry_half && piece_beat[1] != 3'd7 && piece_beat[1] <= {1'b0, w_beats};

  // The beat is pushed when the next piece lies beyond it, and a piece of
  // the following beat is placed in the same cycle.
  assign beat_ahead = piece_live[0] ? piece_beat[0][1:0] != w_beat : piece_live[1] && piece_beat[1][1:0] != w_beat;
  assign next_beat  = w_beat + 2'd1;

  always_comb begin
    for (int piece = 0; piece < 2; piece++)
      piece_place[piece] = piece_live[piece] && (piece_beat[piece][1:0] == w_beat || (beat_present && piece_beat[piece][1:0] == next_beat));
  end

  assign entry_done = entry_here && (!piece_live[0] || piece_place[0]) && (!piece_live[1] || piece_place[1]);

  always_ff @(posedge clk) begin
    if (reset || !read_run || entry_done)
      entry_first_placed <= 1'b0;
    else if (piece_place[0])
      entry_first_placed <= 1'b1;
  end

  // BEAT ASSEMBLY
  // A beat is pushed into the W queue while its second entry is empty.
  // During a clear the remaining beats of committed bursts go out with zero
  // strobes.
  assign zero_beat    = !read_run && w_active;
  assign beat_present = !w_second_valid && w_active && (zero_beat || beat_ahead || w_entries_left == 3'd0);
  assign beat_last    = w_beat == w_beats;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_place[lane] = (piece_place[0] && piece_lane[0] == 2'(lane)) || (piece_place[1] && piece_lane[1] == 2'(lane));
  end

  always_ff @(posedge clk) begin
    if (reset)
      beat_strobe <= 4'd0;
    else if (beat_present)
      beat_strobe <= lane_place;
    else
      beat_strobe <= beat_strobe | lane_place;
  end

  // The two pieces of an entry are in neighbouring lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_beat_lane
    logic        lane_clk;
    logic [63:0] lane_data;

    clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_place[lane]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= piece_lane[0] == 2'(lane) ? entry_data[63:0] : entry_data[127:64];
    end

    assign beat_data[64*lane +: 64] = lane_data;
  end

  assign w_push_strobe = zero_beat ? 4'd0 : beat_strobe;

  // W OUTPUT QUEUE
  // Two entries, the head driving the pins. axi_wready reaches only the head
  // and the second entry's valid bit.
  assign w_head_free = !axi_wvalid || axi_wready;
  assign w_head_load = w_head_free && (w_second_valid || beat_present);

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wvalid <= 1'b0;
      w_second_valid <= 1'b0;
    end else if (w_head_free) begin
      axi_wvalid <= w_second_valid || beat_present;
      w_second_valid <= 1'b0;
    end else if (beat_present) begin
      w_second_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_strobe <= 4'd0;
      axi_wlast   <= 1'b0;
    end else if (w_head_load) begin
      lane_strobe <= w_second_valid ? w_second_strobe : w_push_strobe;
      axi_wlast   <= w_second_valid ? w_second_last : beat_last;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      axi_wstrb[8*lane +: 8] = {8{lane_strobe[lane]}};
  end

  clock_gate u_w_head_gate (
    .clk       (clk),
    .enable    (w_head_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (w_head_clk)
  );

  always_ff @(posedge w_head_clk) begin
    axi_wdata <= w_second_valid ? w_second_data : beat_data;
  end

  // The second entry takes every pushed beat, and only its valid bit depends on axi_wready
  clock_gate u_w_second_gate (
    .clk       (clk),
    .enable    (beat_present),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (w_second_clk)
  );

  always_ff @(posedge w_second_clk) begin
    w_second_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (beat_present) begin
      w_second_strobe <= w_push_strobe;
      w_second_last   <= beat_last;
    end
  end

  // QUIET
  assign read_quiet = !axi_awvalid && !w_active && w_queue_count == 3'd0 && !axi_wvalid && b_queue_count == 4'd0;

endmodule
