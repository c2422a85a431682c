// XTS-AES-256 group: tweak sequencer, dispatcher, round units and key loader.
module crypto #(
    parameter int N_ROUND_UNITS = 3
) (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         hclk,
    input  logic         hclk_reset,
    input  logic         hclk_tick,
    input  logic         scan_en,

    // blocks from the gather
    input  logic         blk_valid,
    output logic         blk_ready,
    input  logic [127:0] blk_data,
    input  logic [5:0]   blk_tag,
    input  logic [2:0]   blk_slot,
    input  logic [47:3]  blk_addr,
    input  logic         blk_sector_first,
    input  logic         blk_steal,
    input  logic         blk_tail,
    input  logic [48:0]  blk_lba,
    input  logic         blk_more_sectors,
    input  logic         switch_valid,
    input  logic [5:0]   switch_tag,
    output logic [63:0]  tweak_ready,
    output logic         steal_busy,

    // admission
    input  logic         admit_valid,
    input  logic [5:0]   admit_tag,
    input  logic [2:0]   admit_slot,
    input  logic [47:0]  admit_lba,
    output logic         tweak_queue_room,
    output logic         crypto_idle,

    // key slots
    input  logic [7:0]   slot_in_flight,
    output logic         key_load_waiting,
    output logic [7:0]   data_key_loaded,
    output logic [7:0]   tweak_key_loaded,
    output logic         key_busy,
    output logic         ev_key_error,

    // results to the egress
    output logic         res_valid,
    output logic [127:0] res_data,
    output logic [47:3]  res_addr,
    output logic [5:0]   res_tag,
    output logic         res_half,
    input  logic [7:0]   egress_space,
    input  logic         egress_accepting,

    // key port (hclk)
    input  logic         key_valid,
    output logic         key_ready,
    input  logic [63:0]  key_data,
    input  logic [2:0]   key_slot,
    input  logic         key_select,
    input  logic [1:0]   key_word
);

    localparam int INFO_WIDTH = 53;

    // KEY LOADER
    logic         reload_request;
    logic         reload_grant;
    logic         whitening_key_write_valid;
    logic [3:0]   whitening_key_write_index;
    logic [127:0] whitening_key_write_data;
    logic         key_write_valid;
    logic [7:0]   key_write_address;
    logic [127:0] key_write_data;

    key_loader u_key_loader (
        .hclk                     (hclk),
        .hclk_reset               (hclk_reset),
        .key_valid                (key_valid),
        .key_ready                (key_ready),
        .key_data                 (key_data),
        .key_slot                 (key_slot),
        .key_select               (key_select),
        .key_word                 (key_word),
        .core_clk                 (core_clk),
        .core_reset               (core_reset),
        .hclk_tick                (hclk_tick),
        .scan_en                  (scan_en),
        .slot_in_flight           (slot_in_flight),
        .key_load_waiting         (key_load_waiting),
        .key_busy                 (key_busy),
        .ev_key_error             (ev_key_error),
        .data_key_loaded          (data_key_loaded),
        .tweak_key_loaded         (tweak_key_loaded),
        .reload_request           (reload_request),
        .reload_grant             (reload_grant),
        .whitening_key_write_valid(whitening_key_write_valid),
        .whitening_key_write_index(whitening_key_write_index),
        .whitening_key_write_data (whitening_key_write_data),
        .key_write_valid          (key_write_valid),
        .key_write_address        (key_write_address),
        .key_write_data           (key_write_data)
    );

    // TWEAK SEQUENCER
    logic         blk_fire;
    logic         sequencer_ready;
    logic [127:0] block_tweak;
    logic         request_valid;
    logic [5:0]   request_tag;
    logic [2:0]   request_slot;
    logic [48:0]  request_lba;
    logic         request_take;
    logic         tweak_result_valid;
    logic [5:0]   tweak_result_tag;
    logic [127:0] tweak_result_data;
    logic         sequencer_idle;
    logic         dispatcher_idle;

    assign blk_fire = blk_valid && blk_ready;

    tweak_sequencer u_tweak_sequencer (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .switch_valid      (switch_valid),
        .switch_tag        (switch_tag),
        .blk_fire          (blk_fire),
        .blk_tag           (blk_tag),
        .blk_slot          (blk_slot),
        .blk_sector_first  (blk_sector_first),
        .blk_more_sectors  (blk_more_sectors),
        .blk_lba           (blk_lba),
        .sequencer_ready   (sequencer_ready),
        .tweak_register    (block_tweak),
        .admit_valid       (admit_valid),
        .admit_tag         (admit_tag),
        .admit_slot        (admit_slot),
        .admit_lba         (admit_lba),
        .tweak_queue_room  (tweak_queue_room),
        .request_valid     (request_valid),
        .request_tag       (request_tag),
        .request_slot      (request_slot),
        .request_lba       (request_lba),
        .request_take      (request_take),
        .tweak_result_valid(tweak_result_valid),
        .tweak_result_tag  (tweak_result_tag),
        .tweak_result_data (tweak_result_data),
        .tweak_ready       (tweak_ready),
        .sequencer_idle    (sequencer_idle)
    );

    // DISPATCHER
    logic [N_ROUND_UNITS-1:0] issue_load;
    logic [127:0]             issue_load_data;
    logic [2:0]               issue_load_slot;
    logic                     issue_load_select;
    logic                     issue_lane;
    logic [127:0]             issue_tweak;
    logic [INFO_WIDTH-1:0]    issue_info;
    logic [N_ROUND_UNITS-1:0] unit_result_valid;
    logic [127:0]             unit_result_data [N_ROUND_UNITS];
    logic [INFO_WIDTH-1:0]    unit_result_info [N_ROUND_UNITS];
    logic [N_ROUND_UNITS-1:0] unit_busy;

    dispatcher #(
        .N_ROUND_UNITS(N_ROUND_UNITS),
        .INFO_WIDTH   (INFO_WIDTH)
    ) u_dispatcher (
        .clk                      (core_clk),
        .reset                    (core_reset),
        .scan_en                  (scan_en),
        .blk_valid                (blk_valid),
        .blk_ready                (blk_ready),
        .blk_data                 (blk_data),
        .blk_tag                  (blk_tag),
        .blk_slot                 (blk_slot),
        .blk_addr                 (blk_addr),
        .blk_steal                (blk_steal),
        .blk_tail                 (blk_tail),
        .steal_busy               (steal_busy),
        .sequencer_ready          (sequencer_ready),
        .block_tweak              (block_tweak),
        .request_valid            (request_valid),
        .request_tag              (request_tag),
        .request_slot             (request_slot),
        .request_lba              (request_lba),
        .request_take             (request_take),
        .tweak_result_valid       (tweak_result_valid),
        .tweak_result_tag         (tweak_result_tag),
        .tweak_result_data        (tweak_result_data),
        .whitening_key_write_valid(whitening_key_write_valid),
        .whitening_key_write_index(whitening_key_write_index),
        .whitening_key_write_data (whitening_key_write_data),
        .reload_request           (reload_request),
        .reload_grant             (reload_grant),
        .issue_load               (issue_load),
        .issue_load_data          (issue_load_data),
        .issue_load_slot          (issue_load_slot),
        .issue_load_select        (issue_load_select),
        .issue_lane               (issue_lane),
        .issue_tweak              (issue_tweak),
        .issue_info               (issue_info),
        .unit_result_valid        (unit_result_valid),
        .unit_result_data         (unit_result_data),
        .unit_result_info         (unit_result_info),
        .unit_busy                (unit_busy),
        .res_valid                (res_valid),
        .res_data                 (res_data),
        .res_addr                 (res_addr),
        .res_tag                  (res_tag),
        .res_half                 (res_half),
        .egress_space             (egress_space),
        .egress_accepting         (egress_accepting),
        .dispatcher_idle          (dispatcher_idle)
    );

    // ROUND UNITS
    for (genvar unit = 0; unit < N_ROUND_UNITS; unit++) begin : g_round_unit
        round_unit #(
            .INFO_WIDTH(INFO_WIDTH)
        ) u_round_unit (
            .clk              (core_clk),
            .reset            (core_reset),
            .scan_en          (scan_en),
            .issue_load       (issue_load[unit]),
            .issue_load_data  (issue_load_data),
            .issue_load_slot  (issue_load_slot),
            .issue_load_select(issue_load_select),
            .issue_lane       (issue_lane),
            .issue_tweak      (issue_tweak),
            .issue_info       (issue_info),
            .key_write_valid  (key_write_valid),
            .key_write_address(key_write_address),
            .key_write_data   (key_write_data),
            .result_valid     (unit_result_valid[unit]),
            .result_data      (unit_result_data[unit]),
            .result_info      (unit_result_info[unit]),
            .busy             (unit_busy[unit])
        );
    end

    assign crypto_idle = dispatcher_idle && sequencer_idle;

endmodule
