// Clock of the miter, one edge per step. Step 0 is the first half of a
// cycle, so that the falling edge of that cycle is inside the trace.
module formal_top;

  reg clock = 1'b1;
  reg first = 1'b1;

  always @($global_clock) begin
    clock <= !clock;
    first <= 1'b0;
  end

  `MITER u_miter (
    .clk   (clock),
    .first (first)
  );

endmodule
