// Proof that the descriptor admits only after tweak_queue_room allowed it.
module descriptor_admission (
  input logic clk,
  input logic first
);

  // FREE INPUTS
  logic         reset_free;
  logic         desc_valid_free;
  logic [127:0] desc_data_free;
  logic         cpl_ready_free;
  logic         admit_enable_free;
  logic         tweak_queue_room_free;
  logic         key_load_waiting_free;
  logic [7:0]   data_key_loaded_free;
  logic [7:0]   tweak_key_loaded_free;
  logic         credits_granted_free;
  logic         header_parity_error_free;
  logic         arrival_valid_free;
  logic [5:0]   arrival_tag_free;
  logic         arrival_error_free;
  logic         gather_done_valid_free;
  logic [5:0]   gather_done_tag_free;
  logic         ack_valid_free;
  logic [5:0]   ack_tag_free;
  logic [2:0]   ack_count_free;
  logic         ack_error_free;
  logic         noc_abort_free;
  logic         crypto_idle_free;

  // INPUT REGISTERS
  logic         reset;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         cpl_ready;
  logic         admit_enable;
  logic         tweak_queue_room;
  logic         key_load_waiting;
  logic [7:0]   data_key_loaded;
  logic [7:0]   tweak_key_loaded;
  logic         credits_granted;
  logic         header_parity_error;
  logic         arrival_valid;
  logic [5:0]   arrival_tag;
  logic         arrival_error;
  logic         gather_done_valid;
  logic [5:0]   gather_done_tag;
  logic         ack_valid;
  logic [5:0]   ack_tag;
  logic [2:0]   ack_count;
  logic         ack_error;
  logic         noc_abort;
  logic         crypto_idle;

  always_ff @(posedge clk) begin
    reset <= reset_free;
    desc_valid <= desc_valid_free;
    desc_data <= desc_data_free;
    cpl_ready <= cpl_ready_free;
    admit_enable <= admit_enable_free;
    tweak_queue_room <= tweak_queue_room_free;
    key_load_waiting <= key_load_waiting_free;
    data_key_loaded <= data_key_loaded_free;
    tweak_key_loaded <= tweak_key_loaded_free;
    credits_granted <= credits_granted_free;
    header_parity_error <= header_parity_error_free;
    arrival_valid <= arrival_valid_free;
    arrival_tag <= arrival_tag_free;
    arrival_error <= arrival_error_free;
    gather_done_valid <= gather_done_valid_free;
    gather_done_tag <= gather_done_tag_free;
    ack_valid <= ack_valid_free;
    ack_tag <= ack_tag_free;
    ack_count <= ack_count_free;
    ack_error <= ack_error_free;
    noc_abort <= noc_abort_free;
    crypto_idle <= crypto_idle_free;
  end

  // UNIT
  logic admit_valid;

  descriptor dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .desc_valid          (desc_valid),
    .desc_ready          (),
    .desc_data           (desc_data),
    .cpl_valid           (),
    .cpl_ready           (cpl_ready),
    .cpl_data            (),
    .admit_enable        (admit_enable),
    .tweak_queue_room    (tweak_queue_room),
    .key_load_waiting    (key_load_waiting),
    .data_key_loaded     (data_key_loaded),
    .tweak_key_loaded    (tweak_key_loaded),
    .credits_granted     (credits_granted),
    .header_parity_error (header_parity_error),
    .table_write         (),
    .table_tag           (),
    .table_window_start  (),
    .table_line_count    (),
    .release_valid       (),
    .release_tag         (),
    .admit_valid         (admit_valid),
    .admit_tag           (),
    .admit_slot          (),
    .admit_format        (),
    .admit_length        (),
    .admit_lba           (),
    .admit_address       (),
    .arrival_valid       (arrival_valid),
    .arrival_tag         (arrival_tag),
    .arrival_error       (arrival_error),
    .gather_done_valid   (gather_done_valid),
    .gather_done_tag     (gather_done_tag),
    .ack_valid           (ack_valid),
    .ack_tag             (ack_tag),
    .ack_count           (ack_count),
    .ack_error           (ack_error),
    .noc_abort           (noc_abort),
    .crypto_idle         (crypto_idle),
    .slot_in_flight      (),
    .drop_tag_valid      (),
    .drop_tag            (),
    .ev_desc_reject      (),
    .ev_completion       (),
    .ev_write_error      (),
    .fatal               (),
    .commands_in_flight  ()
  );

  // ROOM MONITOR
  // The same registers as in the crypto miter, fed by tweak_queue_room.
  logic reset_done;
  logic room_seen;
  logic room_seen_2;
  logic admission_allowed;

  always_ff @(posedge clk) begin
    reset_done <= reset_done || reset;
    room_seen <= !reset && (tweak_queue_room || (room_seen && !admit_valid));
    room_seen_2 <= !reset && room_seen && !admit_valid;
    admission_allowed <= !reset && room_seen_2 && !admit_valid;
  end

  always_comb begin
    if (first) begin
      assume (reset);
      assume (!reset_done);
    end
  end

  // PROPERTY
  always_comb begin
    assert (!reset_done || !admit_valid || admission_allowed);
  end

  // desc_ready needs tweak_queue_room in the cycle before, and a held
  // descriptor keeps the other admissions out until its own.
  always_comb begin
    if (reset_done) begin
      assert (!dut.desc_ready || (room_seen && !admit_valid && !dut.hold_valid));
      assert (!dut.hold_valid || (room_seen_2 && !admit_valid));
    end
  end

endmodule
