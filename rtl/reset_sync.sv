// Reset synchroniser that times both edges of an asynchronous reset pin.
module reset_sync (
  input  logic clk,
  input  logic reset_n,          // raw pin
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The pin is sampled as data, so assertion and release both land on an edge
  always_ff @(posedge clk) begin
    first_stage  <= ~reset_n;
    second_stage <= first_stage;
  end

  assign reset = second_stage & ~test_mode;

endmodule
