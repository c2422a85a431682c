// Bellowsfish-ICE slice: write-data gather and inline XTS-AES-256 engine.
module bellowsfish #(
  parameter int N_ROUND_UNITS = 3
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         noc_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         hclk_rst_n,
  input  logic         noc_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  // NORTH
  input  logic         rsp_valid,
  input  logic [47:0]  rsp_hdr,
  input  logic [255:0] rsp_data,
  output logic         rsp_credit,

  // WEST
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // SOUTH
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
  input  logic [1:0]   axi_bresp,

  // EAST
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [63:0]  key_data,
  input  logic [2:0]   key_slot,
  input  logic         key_select,
  input  logic [1:0]   key_word
);

  logic         core_root;
  logic         hclk_root;
  logic         noc_root;
  logic         core_reset;
  logic         hclk_reset;
  logic         noc_reset;
  logic         hclk_tick;

  // front and crypto
  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_data;
  logic [5:0]   blk_tag;
  logic [2:0]   blk_slot;
  logic [47:3]  blk_addr;
  logic         blk_sector_first;
  logic         blk_steal;
  logic         blk_tail;
  logic [48:0]  blk_lba;
  logic         blk_more_sectors;
  logic         switch_valid;
  logic [5:0]   switch_tag;
  logic [63:0]  tweak_ready;
  logic         steal_busy;
  logic         admit_valid;
  logic [5:0]   admit_tag;
  logic [2:0]   admit_slot;
  logic [47:0]  admit_lba;
  logic         tweak_queue_room;
  logic         crypto_idle;
  logic [7:0]   slot_in_flight;
  logic         key_load_waiting;
  logic [7:0]   data_key_loaded;
  logic [7:0]   tweak_key_loaded;
  logic         key_busy;

  // crypto and back
  logic         res_valid;
  logic [127:0] res_data;
  logic [47:3]  res_addr;
  logic [5:0]   res_tag;
  logic         res_half;
  logic [7:0]   egress_space;
  logic         egress_accepting;

  // back and front
  logic         ack_valid;
  logic [5:0]   ack_tag;
  logic [2:0]   ack_count;
  logic         ack_error;
  logic         noc_abort;
  logic         drop_tag_valid;
  logic [63:0]  drop_tag;

  // egress and AXI master
  logic         read_enable;
  logic [6:0]   read_address;
  logic [255:0] read_data;
  logic [7:0]   written_pointer;
  logic [7:0]   read_pointer;
  logic         read_run;
  logic         read_quiet;
  logic         pointer_clear;
  logic         ack_push;
  logic [5:0]   ack_push_tag;
  logic [2:0]   ack_push_count;
  logic         ack_push_error;
  logic         ack_room;

  // events, status and control
  logic         ev_drop_tag;
  logic         ev_drop_window;
  logic         ev_drop_duplicate;
  logic         ev_data_parity;
  logic         ev_poison;
  logic         ev_header_parity;
  logic         ev_desc_reject;
  logic         ev_completion;
  logic         ev_write_error;
  logic         ev_key_error;
  logic         fatal;
  logic [6:0]   commands_in_flight;
  logic         egress_reset;
  logic         admit_enable;
  logic         clear_counters;
  logic [15:0]  count_drop_tag;
  logic [15:0]  count_drop_window;
  logic [15:0]  count_drop_duplicate;
  logic [15:0]  count_data_parity;
  logic [15:0]  count_poison;
  logic [15:0]  count_header_parity;
  logic [15:0]  count_write_errors;
  logic [15:0]  count_desc_rejects;
  logic [15:0]  count_key_errors;
  logic [15:0]  count_completions;

  // Chains are stitched in the layout
  assign scan_out = 10'd0;

  // ROOT CLOCK MUXES
  clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (core_root)
  );

  clock_mux u_hclk_clock_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (hclk_root)
  );

  clock_mux u_noc_clock_mux (
    .clk       (noc_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (noc_root)
  );

  // RESET SYNCHRONISERS
  reset_sync u_core_reset_sync (
    .clk       (core_root),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_hclk_reset_sync (
    .clk       (hclk_root),
    .reset_n   (hclk_rst_n),
    .test_mode (test_mode),
    .reset     (hclk_reset)
  );

  reset_sync u_noc_reset_sync (
    .clk       (noc_root),
    .reset_n   (noc_rst_n),
    .test_mode (test_mode),
    .reset     (noc_reset)
  );

  // HCLK PHASE
  phase_enable u_phase_enable (
    .core_clk   (core_root),
    .core_reset (core_reset),
    .hclk       (hclk_root),
    .hclk_tick  (hclk_tick)
  );

  // FRONT
  front u_front (
    .clk                (core_root),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .rsp_valid          (rsp_valid),
    .rsp_hdr            (rsp_hdr),
    .rsp_data           (rsp_data),
    .rsp_credit         (rsp_credit),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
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
    .admit_valid        (admit_valid),
    .admit_tag          (admit_tag),
    .admit_slot         (admit_slot),
    .admit_lba          (admit_lba),
    .tweak_queue_room   (tweak_queue_room),
    .crypto_idle        (crypto_idle),
    .slot_in_flight     (slot_in_flight),
    .key_load_waiting   (key_load_waiting),
    .data_key_loaded    (data_key_loaded),
    .tweak_key_loaded   (tweak_key_loaded),
    .ack_valid          (ack_valid),
    .ack_tag            (ack_tag),
    .ack_count          (ack_count),
    .ack_error          (ack_error),
    .noc_abort          (noc_abort),
    .drop_tag_valid     (drop_tag_valid),
    .drop_tag           (drop_tag),
    .ev_drop_tag        (ev_drop_tag),
    .ev_drop_window     (ev_drop_window),
    .ev_drop_duplicate  (ev_drop_duplicate),
    .ev_data_parity     (ev_data_parity),
    .ev_poison          (ev_poison),
    .ev_header_parity   (ev_header_parity),
    .ev_desc_reject     (ev_desc_reject),
    .ev_completion      (ev_completion),
    .ev_write_error     (ev_write_error),
    .fatal              (fatal),
    .commands_in_flight (commands_in_flight),
    .admit_enable       (admit_enable)
  );

  // CRYPTO
  crypto #(
    .N_ROUND_UNITS (N_ROUND_UNITS)
  ) u_crypto (
    .core_clk         (core_root),
    .core_reset       (core_reset),
    .hclk             (hclk_root),
    .hclk_reset       (hclk_reset),
    .hclk_tick        (hclk_tick),
    .scan_en          (scan_en),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_data         (blk_data),
    .blk_tag          (blk_tag),
    .blk_slot         (blk_slot),
    .blk_addr         (blk_addr),
    .blk_sector_first (blk_sector_first),
    .blk_steal        (blk_steal),
    .blk_tail         (blk_tail),
    .blk_lba          (blk_lba),
    .blk_more_sectors (blk_more_sectors),
    .switch_valid     (switch_valid),
    .switch_tag       (switch_tag),
    .tweak_ready      (tweak_ready),
    .steal_busy       (steal_busy),
    .admit_valid      (admit_valid),
    .admit_tag        (admit_tag),
    .admit_slot       (admit_slot),
    .admit_lba        (admit_lba),
    .tweak_queue_room (tweak_queue_room),
    .crypto_idle      (crypto_idle),
    .slot_in_flight   (slot_in_flight),
    .key_load_waiting (key_load_waiting),
    .data_key_loaded  (data_key_loaded),
    .tweak_key_loaded (tweak_key_loaded),
    .key_busy         (key_busy),
    .ev_key_error     (ev_key_error),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_addr         (res_addr),
    .res_tag          (res_tag),
    .res_half         (res_half),
    .egress_space     (egress_space),
    .egress_accepting (egress_accepting),
    .key_valid        (key_valid),
    .key_ready        (key_ready),
    .key_data         (key_data),
    .key_slot         (key_slot),
    .key_select       (key_select),
    .key_word         (key_word)
  );

  // EGRESS FIFO
  egress u_egress (
    .core_clk         (core_root),
    .core_reset       (core_reset),
    .noc_clk          (noc_root),
    .noc_reset        (noc_reset),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_addr         (res_addr),
    .res_tag          (res_tag),
    .res_half         (res_half),
    .egress_space     (egress_space),
    .egress_accepting (egress_accepting),
    .drop_tag_valid   (drop_tag_valid),
    .drop_tag         (drop_tag),
    .ack_valid        (ack_valid),
    .ack_tag          (ack_tag),
    .ack_count        (ack_count),
    .ack_error        (ack_error),
    .noc_abort        (noc_abort),
    .egress_reset     (egress_reset),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .written_pointer  (written_pointer),
    .read_pointer     (read_pointer),
    .read_run         (read_run),
    .read_quiet       (read_quiet),
    .pointer_clear    (pointer_clear),
    .ack_push         (ack_push),
    .ack_push_tag     (ack_push_tag),
    .ack_push_count   (ack_push_count),
    .ack_push_error   (ack_push_error),
    .ack_room         (ack_room)
  );

  // AXI MASTER
  axi_master u_axi_master (
    .clk             (noc_root),
    .reset           (noc_reset),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .written_pointer (written_pointer),
    .read_pointer    (read_pointer),
    .read_run        (read_run),
    .read_quiet      (read_quiet),
    .pointer_clear   (pointer_clear),
    .ack_push        (ack_push),
    .ack_push_tag    (ack_push_tag),
    .ack_push_count  (ack_push_count),
    .ack_push_error  (ack_push_error),
    .ack_room        (ack_room),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp)
  );

  // EVENT COUNTERS
  event_counters u_event_counters (
    .clk                  (core_root),
    .reset                (core_reset),
    .clear_counters       (clear_counters),
    .ev_drop_tag          (ev_drop_tag),
    .ev_drop_window       (ev_drop_window),
    .ev_drop_duplicate    (ev_drop_duplicate),
    .ev_data_parity       (ev_data_parity),
    .ev_poison            (ev_poison),
    .ev_header_parity     (ev_header_parity),
    .ev_write_error       (ev_write_error),
    .ev_desc_reject       (ev_desc_reject),
    .ev_key_error         (ev_key_error),
    .ev_completion        (ev_completion),
    .count_drop_tag       (count_drop_tag),
    .count_drop_window    (count_drop_window),
    .count_drop_duplicate (count_drop_duplicate),
    .count_data_parity    (count_data_parity),
    .count_poison         (count_poison),
    .count_header_parity  (count_header_parity),
    .count_write_errors   (count_write_errors),
    .count_desc_rejects   (count_desc_rejects),
    .count_key_errors     (count_key_errors),
    .count_completions    (count_completions)
  );

  // AHB REGISTERS
  ahb_registers #(
    .N_ROUND_UNITS (N_ROUND_UNITS)
  ) u_ahb_registers (
    .hclk                 (hclk_root),
    .hclk_reset           (hclk_reset),
    .core_clk             (core_root),
    .core_reset           (core_reset),
    .hclk_tick            (hclk_tick),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .fatal                (fatal),
    .key_busy             (key_busy),
    .egress_reset         (egress_reset),
    .commands_in_flight   (commands_in_flight),
    .data_key_loaded      (data_key_loaded),
    .tweak_key_loaded     (tweak_key_loaded),
    .slot_in_flight       (slot_in_flight),
    .count_drop_tag       (count_drop_tag),
    .count_drop_window    (count_drop_window),
    .count_drop_duplicate (count_drop_duplicate),
    .count_data_parity    (count_data_parity),
    .count_poison         (count_poison),
    .count_header_parity  (count_header_parity),
    .count_write_errors   (count_write_errors),
    .count_desc_rejects   (count_desc_rejects),
    .count_key_errors     (count_key_errors),
    .count_completions    (count_completions),
    .admit_enable         (admit_enable),
    .clear_counters       (clear_counters)
  );

endmodule
