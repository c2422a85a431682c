// Two-clock result FIFO from core_clk to noc_clk, with its clear handshake and the acknowledgement return path.
module egress (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         noc_clk,
  input  logic         noc_reset,
  input  logic         scan_en,

  // results from the round units
  input  logic         res_valid,
  input  logic [127:0] res_data,
  input  logic [47:3]  res_addr,
  input  logic [5:0]   res_tag,
  input  logic         res_half,
  output logic [7:0]   egress_space,
  output logic         egress_accepting,
  input  logic         drop_tag_valid,
  input  logic [63:0]  drop_tag,

  // write acknowledgements to the front
  output logic         ack_valid,
  output logic [5:0]   ack_tag,
  output logic [2:0]   ack_count,
  output logic         ack_error,
  output logic         noc_abort,
  output logic         egress_reset,

  // read side for the AXI master (noc_clk)
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data,
  output logic [7:0]   written_pointer,
  input  logic [7:0]   read_pointer,
  output logic         read_run,
  input  logic         read_quiet,
  output logic         pointer_clear,
  input  logic         ack_push,
  input  logic [5:0]   ack_push_tag,
  input  logic [2:0]   ack_push_count,
  input  logic         ack_push_error,
  output logic         ack_room
);

  // Core side clear states
  localparam logic [1:0] CORE_RUN     = 2'd0;
  localparam logic [1:0] CORE_REQUEST = 2'd1;
  localparam logic [1:0] CORE_RELEASE = 2'd2;

  // Noc side clear states
  localparam logic [1:0] NOC_STOP = 2'd0;
  localparam logic [1:0] NOC_ACK  = 2'd1;
  localparam logic [1:0] NOC_WAIT = 2'd2;
  localparam logic [1:0] NOC_RUN  = 2'd3;

  // Result in [179:0], byte parity in [207:192] and metadata parity in [208]
  localparam int ENTRY_BITS      = 180;
  localparam int DATA_PARITY_LSB = 192;
  localparam int PROTECTED_BITS  = 209;

  logic [1:0]   core_state;
  logic         clear_request;
  logic         noc_started;
  logic         release_done;

  logic [1:0]   noc_state;
  logic         clear_acknowledge;
  logic         clear_needed;

  logic         request_seen;
  logic         acknowledge_seen;
  logic         needed_seen;

  logic [7:0]   write_pointer;
  logic [6:0]   write_address;
  logic [7:0]   write_pointer_next;
  logic [7:0]   write_gray;
  logic [7:0]   write_gray_seen;
  logic [7:0]   read_gray;
  logic [7:0]   read_gray_seen;
  logic [7:0]   read_pointer_seen;
  logic [7:0]   read_pointer_core;
  logic [7:0]   entries_used;

  logic         result_keep;
  logic         result_valid;
  logic         result_valid_next;
  logic [255:0] result_word;
  logic [15:0]  result_data_parity;
  logic         result_meta_parity;
  logic         result_clk;
  logic         fifo_write;

  logic [3:0]   ack_write_pointer;
  logic [2:0]   ack_write_address;
  logic [3:0]   ack_write_gray;
  logic [3:0]   ack_write_gray_seen;
  logic [3:0]   ack_read_pointer;
  logic [2:0]   ack_read_address;
  logic [3:0]   ack_read_gray;
  logic [3:0]   ack_read_gray_seen;
  logic [3:0]   ack_write_pointer_seen;
  logic [3:0]   ack_read_pointer_seen;
  logic [9:0]   ack_entry [8];
  logic         ack_available;

  function automatic logic [7:0] to_gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray8(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [3:0] to_gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray4(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // SYNCHRONISERS
  sync_bits #(.WIDTH(1)) u_request_sync (
    .clk (noc_clk),
    .d   (clear_request),
    .q   (request_seen)
  );

  sync_bits #(.WIDTH(1)) u_acknowledge_sync (
    .clk (core_clk),
    .d   (clear_acknowledge),
    .q   (acknowledge_seen)
  );

  sync_bits #(.WIDTH(1)) u_needed_sync (
    .clk (core_clk),
    .d   (clear_needed),
    .q   (needed_seen)
  );

  sync_bits #(.WIDTH(8)) u_write_pointer_sync (
    .clk (noc_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  sync_bits #(.WIDTH(8)) u_read_pointer_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  sync_bits #(.WIDTH(4)) u_ack_write_sync (
    .clk (core_clk),
    .d   (ack_write_gray),
    .q   (ack_write_gray_seen)
  );

  sync_bits #(.WIDTH(4)) u_ack_read_sync (
    .clk (noc_clk),
    .d   (ack_read_gray),
    .q   (ack_read_gray_seen)
  );

  // CORE SIDE CLEAR
  // The clear state ignores the core reset except to leave RUN, so that a
  // reset in the middle of a clear can't answer a new request with the
  // previous acknowledgement. At power-up the noc reset is seen as well.
  always_ff @(posedge core_clk) begin
    if (core_reset && (core_state == CORE_RUN || needed_seen)) begin
      core_state <= CORE_REQUEST;
    end else begin
      case (core_state)
        CORE_RUN: begin
          if (needed_seen)
            core_state <= CORE_REQUEST;
        end
        CORE_REQUEST: begin
          if (acknowledge_seen)
            core_state <= CORE_RELEASE;
        end
        CORE_RELEASE: begin
          if (needed_seen && !acknowledge_seen)
            core_state <= CORE_REQUEST;
          else if (release_done)
            core_state <= CORE_RUN;
        end
        default: core_state <= CORE_REQUEST;
      endcase
    end
  end

  // Request and acknowledge cross from flops, so the synchroniser never sees
  // a glitch of the state decode.
  always_ff @(posedge core_clk) begin
    clear_request <= (core_state == CORE_REQUEST);
  end

  // Both pointers at zero and the noc side running again
  assign release_done = (core_state == CORE_RELEASE) && !acknowledge_seen && !needed_seen && read_gray_seen == 8'd0 && ack_write_gray_seen == 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      noc_started <= 1'b0;
    else if (needed_seen)
      noc_started <= 1'b1;
    else if (release_done)
      noc_started <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      noc_abort <= 1'b0;
    else
      noc_abort <= noc_started && release_done;
  end

  // core_reset is left out of egress_accepting to keep the reset tree off the
  // dispatcher's issue path. A result or issue in the first reset cycle is cleared by
  // the same reset, and core_state leaves CORE_RUN in the next cycle.
  assign egress_reset = (core_state != CORE_RUN);
  assign egress_accepting = (core_state == CORE_RUN);

  // RESULT STAGE
  // Every command that still has results to come is aborted in the cycle of
  // noc_abort, and its drop_tag bit rises only in the next, so a result in
  // that cycle is discarded here. Kept, it would be acknowledged under a tag
  // that may already belong to the next command.
  assign result_keep = res_valid && egress_accepting && !noc_abort && !(drop_tag_valid && drop_tag[res_tag]);

  clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (res_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // Storage parity, even per ciphertext byte and over the metadata
  always_comb begin
    for (int i = 0; i < 16; i++)
      result_data_parity[i] = ^res_data[8*i +: 8];
  end

  assign result_meta_parity = ^{res_half, res_tag, res_addr};

  always_ff @(posedge result_clk) begin
    result_word <= {{(256 - PROTECTED_BITS){1'b0}}, result_meta_parity, result_data_parity, {(DATA_PARITY_LSB - ENTRY_BITS){1'b0}}, res_half, res_tag, res_addr, res_data};
  end

  assign result_valid_next = result_keep;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      result_valid <= 1'b0;
    else
      result_valid <= result_valid_next;
  end

  // WRITE POINTER
  // Kept through a core reset and cleared only once the read side has
  // stopped, so the read side never sees a stale entry count.
  assign fifo_write = result_valid && (core_state == CORE_RUN);

  always_comb begin
    write_pointer_next = write_pointer;
    if (core_state == CORE_REQUEST && acknowledge_seen)
      write_pointer_next = 8'd0;
    else if (fifo_write)
      write_pointer_next = write_pointer + 8'd1;
  end

  // The top bit of a pointer equals that of its Gray code, so one flop holds both
  assign write_pointer = {write_gray[7], write_address};

  always_ff @(posedge core_clk) begin
    write_address <= write_pointer_next[6:0];
    write_gray    <= to_gray8(write_pointer_next);
  end

  // FREE SPACE
  // Built from registered terms only. A result is counted from res_valid, before the
  // drop lookup, and the read pointer is seen one cycle late. Both only make the space
  // smaller for a cycle, so the dispatcher's credit stays safe.
  assign read_pointer_seen = from_gray8(read_gray_seen);

  always_ff @(posedge core_clk) begin
    read_pointer_core <= read_pointer_seen;
  end

  assign entries_used = write_pointer_next - read_pointer_core;

  always_ff @(posedge core_clk) begin
    if (core_reset || core_state != CORE_RUN)
      egress_space <= 8'd0;
    else
      egress_space <= 8'd128 - entries_used - {7'd0, res_valid};
  end

  // FIFO MACROS
  for (genvar column = 0; column < 4; column++) begin : g_column
    regfile_128x64 u_regfile (
      .write_clk     (core_clk),
      .write_enable  (fifo_write),
      .write_mask    ({64{1'b1}}),
      .write_address (write_pointer[6:0]),
      .write_data    (result_word[64*column +: 64]),
      .read_clk      (noc_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*column +: 64])
    );
  end

  // NOC SIDE CLEAR
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      noc_state    <= NOC_STOP;
      clear_needed <= 1'b1;
    end else begin
      case (noc_state)
        NOC_RUN: begin
          if (request_seen)
            noc_state <= NOC_STOP;
        end
        NOC_STOP: begin
          if (request_seen && read_quiet) begin
            noc_state    <= NOC_ACK;
            clear_needed <= 1'b0;
          end
        end
        NOC_ACK: begin
          if (!request_seen)
            noc_state <= NOC_WAIT;
        end
        default: begin
          if (request_seen)
            noc_state <= NOC_ACK;
          else if (write_gray_seen == 8'd0 && ack_read_gray_seen == 4'd0)
            noc_state <= NOC_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge noc_clk) begin
    if (noc_reset)
      clear_acknowledge <= 1'b0;
    else
      clear_acknowledge <= (noc_state == NOC_ACK) || (noc_state == NOC_WAIT);
  end
  assign read_run = (noc_state == NOC_RUN);
  assign pointer_clear = (noc_state == NOC_WAIT) && !request_seen && write_gray_seen == 8'd0 && ack_read_gray_seen == 4'd0;
  assign written_pointer = from_gray8(write_gray_seen);

  always_ff @(posedge noc_clk) begin
    read_gray <= to_gray8(read_pointer);
  end

  // ACKNOWLEDGEMENT FIFO
  assign ack_read_pointer_seen = from_gray4(ack_read_gray_seen);
  assign ack_room = !read_run || (ack_write_pointer - ack_read_pointer_seen) != 4'd8;

  assign ack_write_pointer = {ack_write_gray[3], ack_write_address};

  always_ff @(posedge noc_clk) begin
    if (pointer_clear) begin
      ack_write_address <= 3'd0;
      ack_write_gray    <= 4'd0;
    end else if (ack_push && read_run && ack_room) begin
      ack_write_address <= ack_write_address + 3'd1;
      ack_write_gray    <= to_gray4(ack_write_pointer + 4'd1);
    end
  end

  always_ff @(posedge noc_clk) begin
    if (ack_push && read_run && ack_room)
      ack_entry[ack_write_pointer[2:0]] <= {ack_push_error, ack_push_count, ack_push_tag};
  end

  assign ack_write_pointer_seen = from_gray4(ack_write_gray_seen);
  assign ack_available = (core_state == CORE_RUN) && (ack_read_pointer != ack_write_pointer_seen);

  assign ack_read_pointer = {ack_read_gray[3], ack_read_address};

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_REQUEST && acknowledge_seen) begin
      ack_read_address <= 3'd0;
      ack_read_gray    <= 4'd0;
    end else if (ack_available && !core_reset) begin
      ack_read_address <= ack_read_address + 3'd1;
      ack_read_gray    <= to_gray4(ack_read_pointer + 4'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      ack_valid <= 1'b0;
    else
      ack_valid <= ack_available;
  end

  always_ff @(posedge core_clk) begin
    if (ack_available)
      {ack_error, ack_count, ack_tag} <= ack_entry[ack_read_pointer[2:0]];
  end

endmodule
