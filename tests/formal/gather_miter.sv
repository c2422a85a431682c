// Miter of the gather against a copy with one sign-off mutant.
module gather_miter (
  input logic clk,
  input logic first
);

  // FREE INPUTS
  // Left undriven, so that the proof script makes each a free value in every
  // step. Registered below, because every input of the gather comes from a
  // core_clk register.
  logic         reset_free;
  logic         admit_valid_free;
  logic [5:0]   admit_tag_free;
  logic [1:0]   admit_format_free;
  logic [2:0]   admit_slot_free;
  logic [13:0]  admit_length_free;
  logic [47:0]  admit_lba_free;
  logic [47:3]  admit_address_free;
  logic         arrival_valid_free;
  logic [5:0]   arrival_tag_free;
  logic [7:0]   arrival_line_free;
  logic [639:0] window_start_table_free;
  logic [575:0] line_count_table_free;
  logic         bitmap_grant_free;
  logic [255:0] bitmap_data_free;
  logic [255:0] read_data_free;
  logic         blk_ready_free;
  logic [63:0]  tweak_ready_free;
  logic         steal_busy_free;

  // INPUT REGISTERS
  logic         reset;
  logic         admit_valid;
  logic [5:0]   admit_tag;
  logic [1:0]   admit_format;
  logic [2:0]   admit_slot;
  logic [13:0]  admit_length;
  logic [47:0]  admit_lba;
  logic [47:3]  admit_address;
  logic         arrival_valid;
  logic [5:0]   arrival_tag;
  logic [7:0]   arrival_line;
  logic [639:0] window_start_table;
  logic [575:0] line_count_table;
  logic         bitmap_grant;
  logic [255:0] bitmap_data;
  logic [255:0] read_data;
  logic         blk_ready;
  logic [63:0]  tweak_ready;
  logic         steal_busy;

  always_ff @(posedge clk) begin
    reset <= reset_free;
    admit_valid <= admit_valid_free;
    admit_tag <= admit_tag_free;
    admit_format <= admit_format_free;
    admit_slot <= admit_slot_free;
    admit_length <= admit_length_free;
    admit_lba <= admit_lba_free;
    admit_address <= admit_address_free;
    arrival_valid <= arrival_valid_free;
    arrival_tag <= arrival_tag_free;
    arrival_line <= arrival_line_free;
    window_start_table <= window_start_table_free;
    line_count_table <= line_count_table_free;
    bitmap_grant <= bitmap_grant_free;
    bitmap_data <= bitmap_data_free;
    read_data <= read_data_free;
    blk_ready <= blk_ready_free;
    tweak_ready <= tweak_ready_free;
    steal_busy <= steal_busy_free;
  end

  // UNITS
  `define GATHER_PORTS \
    .clk                (clk), \
    .reset              (reset), \
    .scan_en            (1'b0), \
    .admit_valid        (admit_valid), \
    .admit_tag          (admit_tag), \
    .admit_format       (admit_format), \
    .admit_slot         (admit_slot), \
    .admit_length       (admit_length), \
    .admit_lba          (admit_lba), \
    .admit_address      (admit_address), \
    .arrival_valid      (arrival_valid), \
    .arrival_tag        (arrival_tag), \
    .arrival_line       (arrival_line), \
    .window_start_table (window_start_table), \
    .line_count_table   (line_count_table), \
    .bitmap_grant       (bitmap_grant), \
    .bitmap_data        (bitmap_data), \
    .read_data          (read_data), \
    .blk_ready          (blk_ready), \
    .tweak_ready        (tweak_ready), \
    .steal_busy         (steal_busy)

  gather gold (
    `GATHER_PORTS
  );

  gather_mutant mutant (
    `GATHER_PORTS
  );

  // ENVIRONMENT
  // From the first reset on, an arrival of tag 0 needs an admission of tag 0
  // since the last reset. The ingress proof asserts the same on the ingress,
  // whose table write is the descriptor's admit_valid and admit_tag.
  logic admitted_zero;
  logic reset_done;

  always_ff @(posedge clk) begin
    admitted_zero <= !reset && (admitted_zero || (admit_valid && (admit_tag == 6'd0)));
    reset_done <= reset_done || reset;
  end

  always_comb begin
    if (first) begin
      assume (reset);
      assume (!reset_done);
    end
    assume (!reset_done || !(arrival_valid && (arrival_tag == 6'd0)) || admitted_zero);
    assume (gold.u_residue.read_data == mutant.u_residue.read_data);
  end

  // OUTPUTS AND MEMORY PINS
  always_comb begin
    assert (gold.bitmap_request == mutant.bitmap_request);
    assert (gold.bitmap_tag == mutant.bitmap_tag);
    assert (gold.read_valid == mutant.read_valid);
    assert (gold.read_address == mutant.read_address);
    assert (gold.blk_valid == mutant.blk_valid);
    assert (gold.blk_data == mutant.blk_data);
    assert (gold.blk_tag == mutant.blk_tag);
    assert (gold.blk_slot == mutant.blk_slot);
    assert (gold.blk_addr == mutant.blk_addr);
    assert (gold.blk_sector_first == mutant.blk_sector_first);
    assert (gold.blk_steal == mutant.blk_steal);
    assert (gold.blk_tail == mutant.blk_tail);
    assert (gold.blk_lba == mutant.blk_lba);
    assert (gold.blk_more_sectors == mutant.blk_more_sectors);
    assert (gold.switch_valid == mutant.switch_valid);
    assert (gold.switch_tag == mutant.switch_tag);
    assert (gold.done_valid == mutant.done_valid);
    assert (gold.done_tag == mutant.done_tag);
    assert (gold.u_residue.chip_enable == mutant.u_residue.chip_enable);
    assert (gold.u_residue.write_enable == mutant.u_residue.write_enable);
    assert (gold.u_residue.address == mutant.u_residue.address);
    assert (gold.u_residue.write_data == mutant.u_residue.write_data);
  end

  // REGISTERS
  // Both copies start from one power-up state, and every register other
  // than active must match in every step.
  `include "gather_pairs.svh"

  // From a reset until tag 0 is admitted, tag 0 is neither present, picked
  // nor current, so active[0] is read only where next_present[0] masks it.
  logic zero_waiting;

  assign zero_waiting = reset_done && !admitted_zero;

  always_comb begin
    assert (gold.active[63:1] == mutant.active[63:1]);
    assert ((gold.active[0] == mutant.active[0]) || zero_waiting);
    assert (!zero_waiting || !gold.next_present[0]);
    assert (!zero_waiting || !(gold.current_valid && (gold.current_tag == 6'd0)));
    assert (!zero_waiting || !(gold.pick_valid && (gold.pick_tag == 6'd0)));
  end

endmodule
