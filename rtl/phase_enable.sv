// Marks the first core_clk cycle after each hclk edge.
module phase_enable (
  input  logic core_clk,
  input  logic core_reset,
  input  logic hclk,
  output logic hclk_tick
);

  logic hclk_toggle;
  logic toggle_seen;

  // HCLK TOGGLE
  // Reset by the core reset so that ticks go on through an hclk reset and
  // core copies of hclk registers follow their reset values.
  always_ff @(posedge hclk) begin
    if (core_reset)
      hclk_toggle <= 1'b0;
    else
      hclk_toggle <= ~hclk_toggle;
  end

  // EDGE DETECT
  always_ff @(posedge core_clk) begin
    if (core_reset)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= hclk_toggle;
  end

  assign hclk_tick = hclk_toggle ^ toggle_seen;

endmodule
