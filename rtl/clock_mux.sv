// Root clock mux of one domain, selecting scan_clk in test mode.
module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic root_clk
);

  // Kit cells are instantiated so that synthesis keeps the mux as one
  // AO22 with its select inverter, which the clock constraints find by name.
  logic functional_mode;

  INVx2_ASAP7_75t_R u_clock_mux_select (
    .A  (test_mode),
    .Y  (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_clock_mux (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (root_clk)
  );

endmodule
