// Front group: ingress, staging, descriptor and gather.
module front (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // NORTH
  input  logic          rsp_valid,
  input  logic [47:0]   rsp_hdr,
  input  logic [255:0]  rsp_data,
  output logic          rsp_credit,

  // WEST
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [31:0]   cpl_data,

  // BLOCKS TO CRYPTO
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
  output logic          admit_valid,
  output logic [5:0]    admit_tag,
  output logic [2:0]    admit_slot,
  output logic [47:0]   admit_lba,
  input  logic          tweak_queue_room,
  input  logic          crypto_idle,

  // KEYS AND SLOTS
  output logic [7:0]    slot_in_flight,
  input  logic          key_load_waiting,
  input  logic [7:0]    data_key_loaded,
  input  logic [7:0]    tweak_key_loaded,

  // WRITE ACKNOWLEDGEMENTS
  input  logic          ack_valid,
  input  logic [5:0]    ack_tag,
  input  logic [2:0]    ack_count,
  input  logic          ack_error,
  input  logic          noc_abort,
  output logic          drop_tag_valid,
  output logic [63:0]   drop_tag,

  // EVENTS, STATUS AND CONTROL
  output logic          ev_drop_tag,
  output logic          ev_drop_window,
  output logic          ev_drop_duplicate,
  output logic          ev_data_parity,
  output logic          ev_poison,
  output logic          ev_header_parity,
  output logic          ev_desc_reject,
  output logic          ev_completion,
  output logic          ev_write_error,
  output logic          fatal,
  output logic [6:0]    commands_in_flight,
  input  logic          admit_enable
);

  // INTERNAL CONNECTIONS
  logic         credits_granted;
  logic         table_write;
  logic [5:0]   table_tag;
  logic [9:0]   table_window_start;
  logic [8:0]   table_line_count;
  logic         release_valid;
  logic [5:0]   release_tag;
  logic [639:0] window_start_table;
  logic [575:0] line_count_table;
  logic         stage_write_valid;
  logic [9:0]   stage_write_address;
  logic [255:0] stage_write_data;
  logic [3:0]   stage_read_busy;
  logic         stage_read_valid;
  logic [9:0]   stage_read_address;
  logic [255:0] stage_read_data;
  logic         bitmap_request;
  logic [5:0]   bitmap_tag;
  logic         bitmap_grant;
  logic [255:0] bitmap_data;
  logic         arrival_valid;
  logic [5:0]   arrival_tag;
  logic [7:0]   arrival_line;
  logic         arrival_error;
  logic [1:0]   admit_format;
  logic [13:0]  admit_length;
  logic [47:3]  admit_address;
  logic         gather_done_valid;
  logic [5:0]   gather_done_tag;

  // UNITS
  ingress u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .rsp_valid             (rsp_valid),
    .rsp_hdr               (rsp_hdr),
    .rsp_data              (rsp_data),
    .rsp_credit            (rsp_credit),
    .credits_granted       (credits_granted),
    .table_write           (table_write),
    .table_tag             (table_tag),
    .table_window_start    (table_window_start),
    .table_line_count      (table_line_count),
    .release_valid         (release_valid),
    .release_tag           (release_tag),
    .window_start_table    (window_start_table),
    .line_count_table      (line_count_table),
    .stage_write_valid     (stage_write_valid),
    .stage_write_address   (stage_write_address),
    .stage_write_data      (stage_write_data),
    .stage_read_busy       (stage_read_busy),
    .gather_bitmap_request (bitmap_request),
    .gather_bitmap_tag     (bitmap_tag),
    .gather_bitmap_grant   (bitmap_grant),
    .gather_bitmap_data    (bitmap_data),
    .arrival_valid         (arrival_valid),
    .arrival_tag           (arrival_tag),
    .arrival_line          (arrival_line),
    .arrival_error         (arrival_error),
    .ev_drop_tag           (ev_drop_tag),
    .ev_drop_window        (ev_drop_window),
    .ev_drop_duplicate     (ev_drop_duplicate),
    .ev_data_parity        (ev_data_parity),
    .ev_poison             (ev_poison),
    .ev_header_parity      (ev_header_parity)
  );

  staging u_staging (
    .clk           (clk),
    .reset         (reset),
    .write_valid   (stage_write_valid),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_valid    (stage_read_valid),
    .read_address  (stage_read_address),
    .read_busy     (stage_read_busy),
    .read_data     (stage_read_data)
  );

  descriptor u_descriptor (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .admit_enable        (admit_enable),
    .tweak_queue_room    (tweak_queue_room),
    .key_load_waiting    (key_load_waiting),
    .data_key_loaded     (data_key_loaded),
    .tweak_key_loaded    (tweak_key_loaded),
    .credits_granted     (credits_granted),
    .header_parity_error (ev_header_parity),
    .table_write         (table_write),
    .table_tag           (table_tag),
    .table_window_start  (table_window_start),
    .table_line_count    (table_line_count),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .admit_valid         (admit_valid),
    .admit_tag           (admit_tag),
    .admit_slot          (admit_slot),
    .admit_format        (admit_format),
    .admit_length        (admit_length),
    .admit_lba           (admit_lba),
    .admit_address       (admit_address),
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
    .slot_in_flight      (slot_in_flight),
    .drop_tag_valid      (drop_tag_valid),
    .drop_tag            (drop_tag),
    .ev_desc_reject      (ev_desc_reject),
    .ev_completion       (ev_completion),
    .ev_write_error      (ev_write_error),
    .fatal               (fatal),
    .commands_in_flight  (commands_in_flight)
  );

  gather u_gather (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .admit_valid        (admit_valid),
    .admit_tag          (admit_tag),
    .admit_format       (admit_format),
    .admit_slot         (admit_slot),
    .admit_length       (admit_length),
    .admit_lba          (admit_lba),
    .admit_address      (admit_address),
    .arrival_valid      (arrival_valid),
    .arrival_tag        (arrival_tag),
    .arrival_line       (arrival_line),
    .window_start_table (window_start_table),
    .line_count_table   (line_count_table),
    .bitmap_request     (bitmap_request),
    .bitmap_tag         (bitmap_tag),
    .bitmap_grant       (bitmap_grant),
    .bitmap_data        (bitmap_data),
    .read_valid         (stage_read_valid),
    .read_address       (stage_read_address),
    .read_data          (stage_read_data),
    .blk_valid          (blk_valid),
    .blk_ready          (blk_ready),
    .blk_data           (blk_data),
    .blk_tag            (blk_tag),
    .blk_slot           (blk_slot),
    .blk_addr           (blk_addr),
    .blk_sector_first   (blk_sector_first),
    .blk_steal          (blk_steal),
    .blk_tail           (blk_tail),
    .blk_lba            (blk_lba),
    .blk_more_sectors   (blk_more_sectors),
    .switch_valid       (switch_valid),
    .switch_tag         (switch_tag),
    .tweak_ready        (tweak_ready),
    .steal_busy         (steal_busy),
    .done_valid         (gather_done_valid),
    .done_tag           (gather_done_tag)
  );

endmodule
