// Models of the two kit cells of the root clock mux, for benches built outside the sign-off.
`timescale 1ps/1ps

module INVx2_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
