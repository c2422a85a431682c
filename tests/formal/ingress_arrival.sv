// Proof that the ingress reports no line of tag 0 before tag 0 is admitted.
module ingress_arrival (
  input logic clk,
  input logic first
);

  // FREE INPUTS
  logic         reset_free;
  logic         rsp_valid_free;
  logic [47:0]  rsp_hdr_free;
  logic [255:0] rsp_data_free;
  logic         table_write_free;
  logic [5:0]   table_tag_free;
  logic [9:0]   table_window_start_free;
  logic [8:0]   table_line_count_free;
  logic         release_valid_free;
  logic [5:0]   release_tag_free;
  logic [3:0]   stage_read_busy_free;
  logic         gather_bitmap_request_free;
  logic [5:0]   gather_bitmap_tag_free;

  // INPUT REGISTERS
  logic         reset;
  logic         rsp_valid;
  logic [47:0]  rsp_hdr;
  logic [255:0] rsp_data;
  logic         table_write;
  logic [5:0]   table_tag;
  logic [9:0]   table_window_start;
  logic [8:0]   table_line_count;
  logic         release_valid;
  logic [5:0]   release_tag;
  logic [3:0]   stage_read_busy;
  logic         gather_bitmap_request;
  logic [5:0]   gather_bitmap_tag;

  always_ff @(posedge clk) begin
    reset <= reset_free;
    rsp_valid <= rsp_valid_free;
    rsp_hdr <= rsp_hdr_free;
    rsp_data <= rsp_data_free;
    table_write <= table_write_free;
    table_tag <= table_tag_free;
    table_window_start <= table_window_start_free;
    table_line_count <= table_line_count_free;
    release_valid <= release_valid_free;
    release_tag <= release_tag_free;
    stage_read_busy <= stage_read_busy_free;
    gather_bitmap_request <= gather_bitmap_request_free;
    gather_bitmap_tag <= gather_bitmap_tag_free;
  end

  // UNIT
  logic         arrival_valid;
  logic [5:0]   arrival_tag;

  ingress dut (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .rsp_valid             (rsp_valid),
    .rsp_hdr               (rsp_hdr),
    .rsp_data              (rsp_data),
    .rsp_credit            (),
    .credits_granted       (),
    .table_write           (table_write),
    .table_tag             (table_tag),
    .table_window_start    (table_window_start),
    .table_line_count      (table_line_count),
    .release_valid         (release_valid),
    .release_tag           (release_tag),
    .window_start_table    (),
    .line_count_table      (),
    .stage_write_valid     (),
    .stage_write_address   (),
    .stage_write_data      (),
    .stage_read_busy       (stage_read_busy),
    .gather_bitmap_request (gather_bitmap_request),
    .gather_bitmap_tag     (gather_bitmap_tag),
    .gather_bitmap_grant   (),
    .gather_bitmap_data    (),
    .arrival_valid         (arrival_valid),
    .arrival_tag           (arrival_tag),
    .arrival_line          (),
    .arrival_error         (),
    .ev_drop_tag           (),
    .ev_drop_window        (),
    .ev_drop_duplicate     (),
    .ev_data_parity        (),
    .ev_poison             (),
    .ev_header_parity      ()
  );

  // ADMISSION MONITOR
  // The same registers as in the gather miter, fed by the table write.
  logic admitted_zero;
  logic reset_done;

  always_ff @(posedge clk) begin
    admitted_zero <= !reset && (admitted_zero || (table_write && (table_tag == 6'd0)));
    reset_done <= reset_done || reset;
  end

  always_comb begin
    if (first) begin
      assume (reset);
      assume (!reset_done);
    end
  end

  // PROPERTY
  always_comb begin
    assert (!reset_done || !(arrival_valid && (arrival_tag == 6'd0)) || admitted_zero);
  end

  // Tag 0 is in the table and in the beat buffer only once admitted.
  always_comb begin
    assert (!reset_done || admitted_zero || !dut.admitted[0]);
    for (int i = 0; i < 2; i++) begin
      assert (!reset_done || admitted_zero || !(dut.entry_valid[i] && (dut.entry_tag[i] == 6'd0)));
    end
  end

endmodule
