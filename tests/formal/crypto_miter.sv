// Miter of the tweak sequencer and dispatcher against a copy whose tweak
// sequencer has one sign-off mutant.
module crypto_miter (
  input logic clk,
  input logic first
);

  localparam int UNITS = 3;
  localparam int INFO_WIDTH = 53;

  // FREE INPUTS
  // Left undriven, so that the proof script makes each a free value in every
  // step. Registered below, because every input of the two units comes from
  // a core_clk register.
  logic                        reset_free;
  logic                        switch_valid_free;
  logic [5:0]                  switch_tag_free;
  logic                        blk_valid_free;
  logic [127:0]                blk_data_free;
  logic [5:0]                  blk_tag_free;
  logic [2:0]                  blk_slot_free;
  logic [47:3]                 blk_addr_free;
  logic                        blk_sector_first_free;
  logic                        blk_steal_free;
  logic                        blk_tail_free;
  logic [47:0]                 blk_lba_free;
  logic                        blk_more_sectors_free;
  logic                        admit_valid_free;
  logic [5:0]                  admit_tag_free;
  logic [2:0]                  admit_slot_free;
  logic [47:0]                 admit_lba_free;
  logic                        whitening_key_write_valid_free;
  logic [3:0]                  whitening_key_write_index_free;
  logic [127:0]                whitening_key_write_data_free;
  logic                        reload_request_free;
  logic [UNITS-1:0]            unit_result_valid_free;
  logic [UNITS-1:0][127:0]     unit_result_data_free;
  logic [UNITS-1:0][INFO_WIDTH-1:0] unit_result_info_free;
  logic [UNITS-1:0]            unit_busy_free;
  logic [7:0]                  egress_space_free;
  logic                        egress_accepting_free;

  // INPUT REGISTERS
  logic                        reset;
  logic                        switch_valid;
  logic [5:0]                  switch_tag;
  logic                        blk_valid;
  logic [127:0]                blk_data;
  logic [5:0]                  blk_tag;
  logic [2:0]                  blk_slot;
  logic [47:3]                 blk_addr;
  logic                        blk_sector_first;
  logic                        blk_steal;
  logic                        blk_tail;
  logic [47:0]                 blk_lba;
  logic                        blk_more_sectors;
  logic                        admit_valid;
  logic [5:0]                  admit_tag;
  logic [2:0]                  admit_slot;
  logic [47:0]                 admit_lba;
  logic                        whitening_key_write_valid;
  logic [3:0]                  whitening_key_write_index;
  logic [127:0]                whitening_key_write_data;
  logic                        reload_request;
  logic [UNITS-1:0]            unit_result_valid;
  logic [UNITS-1:0][127:0]     unit_result_data_packed;
  logic [UNITS-1:0][INFO_WIDTH-1:0] unit_result_info_packed;
  logic [UNITS-1:0]            unit_busy;
  logic [7:0]                  egress_space;
  logic                        egress_accepting;

  always_ff @(posedge clk) begin
    reset <= reset_free;
    switch_valid <= switch_valid_free;
    switch_tag <= switch_tag_free;
    blk_valid <= blk_valid_free;
    blk_data <= blk_data_free;
    blk_tag <= blk_tag_free;
    blk_slot <= blk_slot_free;
    blk_addr <= blk_addr_free;
    blk_sector_first <= blk_sector_first_free;
    blk_steal <= blk_steal_free;
    blk_tail <= blk_tail_free;
    blk_lba <= blk_lba_free;
    blk_more_sectors <= blk_more_sectors_free;
    admit_valid <= admit_valid_free;
    admit_tag <= admit_tag_free;
    admit_slot <= admit_slot_free;
    admit_lba <= admit_lba_free;
    whitening_key_write_valid <= whitening_key_write_valid_free;
    whitening_key_write_index <= whitening_key_write_index_free;
    whitening_key_write_data <= whitening_key_write_data_free;
    reload_request <= reload_request_free;
    unit_result_valid <= unit_result_valid_free;
    unit_result_data_packed <= unit_result_data_free;
    unit_result_info_packed <= unit_result_info_free;
    unit_busy <= unit_busy_free;
    egress_space <= egress_space_free;
    egress_accepting <= egress_accepting_free;
  end

  logic [127:0]           unit_result_data [UNITS];
  logic [INFO_WIDTH-1:0]  unit_result_info [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    assign unit_result_data[unit] = unit_result_data_packed[unit];
    assign unit_result_info[unit] = unit_result_info_packed[unit];
  end

  // UNITS
  // Both copies are wired as in crypto.sv, each sequencer to its own
  // dispatcher.
  `define CRYPTO_COPY(SEQUENCER_MODULE, PREFIX) \
    logic                  PREFIX``_blk_ready; \
    logic                  PREFIX``_sequencer_ready; \
    logic [127:0]          PREFIX``_block_tweak; \
    logic                  PREFIX``_request_valid; \
    logic [5:0]            PREFIX``_request_tag; \
    logic [2:0]            PREFIX``_request_slot; \
    logic [47:0]           PREFIX``_request_lba; \
    logic                  PREFIX``_request_take; \
    logic                  PREFIX``_tweak_result_valid; \
    logic [5:0]            PREFIX``_tweak_result_tag; \
    logic [127:0]          PREFIX``_tweak_result_data; \
    SEQUENCER_MODULE PREFIX``_sequencer ( \
      .clk               (clk), \
      .reset             (reset), \
      .scan_en           (1'b0), \
      .switch_valid      (switch_valid), \
      .switch_tag        (switch_tag), \
      .blk_fire          (blk_valid && PREFIX``_blk_ready), \
      .blk_tag           (blk_tag), \
      .blk_slot          (blk_slot), \
      .blk_sector_first  (blk_sector_first), \
      .blk_more_sectors  (blk_more_sectors), \
      .blk_lba           (blk_lba), \
      .sequencer_ready   (PREFIX``_sequencer_ready), \
      .tweak_register    (PREFIX``_block_tweak), \
      .admit_valid       (admit_valid), \
      .admit_tag         (admit_tag), \
      .admit_slot        (admit_slot), \
      .admit_lba         (admit_lba), \
      .tweak_queue_room  (), \
      .request_valid     (PREFIX``_request_valid), \
      .request_tag       (PREFIX``_request_tag), \
      .request_slot      (PREFIX``_request_slot), \
      .request_lba       (PREFIX``_request_lba), \
      .request_take      (PREFIX``_request_take), \
      .tweak_result_valid(PREFIX``_tweak_result_valid), \
      .tweak_result_tag  (PREFIX``_tweak_result_tag), \
      .tweak_result_data (PREFIX``_tweak_result_data), \
      .tweak_ready       (), \
      .sequencer_idle    () \
    ); \
    dispatcher #( \
      .N_ROUND_UNITS(UNITS), \
      .INFO_WIDTH   (INFO_WIDTH) \
    ) PREFIX``_dispatcher ( \
      .clk                      (clk), \
      .reset                    (reset), \
      .scan_en                  (1'b0), \
      .blk_valid                (blk_valid), \
      .blk_ready                (PREFIX``_blk_ready), \
      .blk_data                 (blk_data), \
      .blk_tag                  (blk_tag), \
      .blk_slot                 (blk_slot), \
      .blk_addr                 (blk_addr), \
      .blk_steal                (blk_steal), \
      .blk_tail                 (blk_tail), \
      .steal_busy               (), \
      .sequencer_ready          (PREFIX``_sequencer_ready), \
      .block_tweak              (PREFIX``_block_tweak), \
      .request_valid            (PREFIX``_request_valid), \
      .request_tag              (PREFIX``_request_tag), \
      .request_slot             (PREFIX``_request_slot), \
      .request_lba              (PREFIX``_request_lba), \
      .request_take             (PREFIX``_request_take), \
      .tweak_result_valid       (PREFIX``_tweak_result_valid), \
      .tweak_result_tag         (PREFIX``_tweak_result_tag), \
      .tweak_result_data        (PREFIX``_tweak_result_data), \
      .whitening_key_write_valid(whitening_key_write_valid), \
      .whitening_key_write_index(whitening_key_write_index), \
      .whitening_key_write_data (whitening_key_write_data), \
      .reload_request           (reload_request), \
      .reload_grant             (), \
      .issue_load               (), \
      .issue_load_data          (), \
      .issue_load_slot          (), \
      .issue_load_select        (), \
      .issue_lane               (), \
      .issue_tweak              (), \
      .issue_info               (), \
      .unit_result_valid        (unit_result_valid), \
      .unit_result_data         (unit_result_data), \
      .unit_result_info         (unit_result_info), \
      .unit_busy                (unit_busy), \
      .res_valid                (), \
      .res_data                 (), \
      .res_addr                 (), \
      .res_tag                  (), \
      .res_half                 (), \
      .egress_space             (egress_space), \
      .egress_accepting         (egress_accepting), \
      .dispatcher_idle          () \
    );

  `CRYPTO_COPY(tweak_sequencer, gold)
  `CRYPTO_COPY(tweak_sequencer_mutant, mutant)

  // ENVIRONMENT
  // From the first reset on, an admission needs a cycle at least three
  // cycles back in which tweak_queue_room was high, with no other admission
  // after it. room_seen, room_seen_2 and admission_allowed hold this for one,
  // two and three cycles back. The descriptor proof asserts the same on the
  // descriptor.
  logic edge_seen;
  logic reset_done;
  logic room_seen;
  logic room_seen_2;
  logic admission_allowed;

  always_ff @(posedge clk) begin
    edge_seen <= 1'b1;
    reset_done <= reset_done || reset;
    room_seen <= !reset && (gold_sequencer.tweak_queue_room || (room_seen && !admit_valid));
    room_seen_2 <= !reset && room_seen && !admit_valid;
    admission_allowed <= !reset && room_seen_2 && !admit_valid;
  end

  always_comb begin
    if (first) begin
      assume (reset);
      assume (!reset_done);
      assume (!edge_seen);
    end
    assume (!reset_done || !admit_valid || admission_allowed);
    assume (gold_sequencer.u_context_memory.read_data == mutant_sequencer.u_context_memory.read_data);
  end

  // OUTPUTS AND MEMORY PINS
  always_comb begin
    assert (gold_sequencer.sequencer_ready == mutant_sequencer.sequencer_ready);
    assert (gold_sequencer.tweak_register == mutant_sequencer.tweak_register);
    assert (gold_sequencer.tweak_queue_room == mutant_sequencer.tweak_queue_room);
    assert (gold_sequencer.tweak_ready == mutant_sequencer.tweak_ready);
    assert (gold_sequencer.sequencer_idle == mutant_sequencer.sequencer_idle);
    assert (gold_sequencer.request_valid == mutant_sequencer.request_valid);
    assert (gold_sequencer.u_context_memory.chip_enable == mutant_sequencer.u_context_memory.chip_enable);
    assert (gold_sequencer.u_context_memory.write_enable == mutant_sequencer.u_context_memory.write_enable);
    assert (gold_sequencer.u_context_memory.address == mutant_sequencer.u_context_memory.address);
    assert (gold_sequencer.u_context_memory.write_data == mutant_sequencer.u_context_memory.write_data);
    assert (gold_dispatcher.blk_ready == mutant_dispatcher.blk_ready);
    assert (gold_dispatcher.steal_busy == mutant_dispatcher.steal_busy);
    assert (gold_dispatcher.request_take == mutant_dispatcher.request_take);
    assert (gold_dispatcher.tweak_result_valid == mutant_dispatcher.tweak_result_valid);
    assert (gold_dispatcher.tweak_result_tag == mutant_dispatcher.tweak_result_tag);
    assert (gold_dispatcher.tweak_result_data == mutant_dispatcher.tweak_result_data);
    assert (gold_dispatcher.reload_grant == mutant_dispatcher.reload_grant);
    assert (gold_dispatcher.issue_load == mutant_dispatcher.issue_load);
    assert (gold_dispatcher.issue_load_data == mutant_dispatcher.issue_load_data);
    assert (gold_dispatcher.issue_load_slot == mutant_dispatcher.issue_load_slot);
    assert (gold_dispatcher.issue_load_select == mutant_dispatcher.issue_load_select);
    assert (gold_dispatcher.issue_lane == mutant_dispatcher.issue_lane);
    assert (gold_dispatcher.issue_tweak == mutant_dispatcher.issue_tweak);
    assert (gold_dispatcher.issue_info == mutant_dispatcher.issue_info);
    assert (gold_dispatcher.res_valid == mutant_dispatcher.res_valid);
    assert (gold_dispatcher.res_data == mutant_dispatcher.res_data);
    assert (gold_dispatcher.res_addr == mutant_dispatcher.res_addr);
    assert (gold_dispatcher.res_tag == mutant_dispatcher.res_tag);
    assert (gold_dispatcher.res_half == mutant_dispatcher.res_half);
    assert (gold_dispatcher.dispatcher_idle == mutant_dispatcher.dispatcher_idle);
  end

  // REGISTERS
  // Both copies start from one power-up state. Every register other than
  // entry 0 of the request queue and the dispatcher's request stage must
  // match in every step.
  `include "sequencer_pairs.svh"
  `include "dispatcher_pairs.svh"

  // Entry 0 of the mutant loads at the falling edge inside the cycle of its
  // enable, from the same inputs, so the copies match from each rising
  // edge until the next falling edge. The request that the dispatcher reads
  // matches whenever request_valid is high out of reset, and its staged copy
  // whenever it is used. In a reset cycle the gate of every entry is open
  // and the dispatcher takes the request, but request_staged clears.
  always_comb begin
    if (clk) begin
      assert (gold_sequencer.g_request[0].tag == mutant_sequencer.g_request[0].tag);
      assert (gold_sequencer.g_request[0].slot == mutant_sequencer.g_request[0].slot);
      assert (gold_sequencer.g_request[0].lba == mutant_sequencer.g_request[0].lba);
    end
    if (reset_done && !reset && gold_request_valid) begin
      assert (gold_request_tag == mutant_request_tag);
      assert (gold_request_slot == mutant_request_slot);
      assert (gold_request_lba == mutant_request_lba);
    end
    if (gold_dispatcher.request_staged) begin
      assert (gold_dispatcher.request_whitened == mutant_dispatcher.request_whitened);
      assert (gold_dispatcher.request_staged_tag == mutant_dispatcher.request_staged_tag);
      assert (gold_dispatcher.request_staged_slot == mutant_dispatcher.request_staged_slot);
    end
  end

  // The request queue never holds more than four requests, so no push
  // writes the entry at its head while a request is valid.
  always_comb begin
    assert (!edge_seen || reset_done);
    if (reset_done) begin
      assert (gold_sequencer.request_count <= 3'd4);
      assert (gold_sequencer.request_count[1:0] == 2'(gold_sequencer.request_write_pointer - gold_sequencer.request_read_pointer));
      assert (!room_seen || (gold_sequencer.request_count <= 3'd3));
      assert (!room_seen_2 || (gold_sequencer.request_count <= 3'd3));
      assert (!admission_allowed || (gold_sequencer.request_count <= 3'd3));
      assert (!gold_dispatcher.request_staged || (gold_sequencer.request_count != 3'd0));
    end
  end

endmodule
