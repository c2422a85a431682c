// Integrated clock gate from the kit, with the domain reset forcing it open.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // A synchronous reset must reach the gated registers, so it opens the gate
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
