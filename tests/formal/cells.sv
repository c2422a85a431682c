// Proof models of the kit clock gate and of the 64 x 256 SRAM wrapper.

// Same function as the kit's cell model: a latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic state;

  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end

  assign GCLK = CLK & state;

endmodule

// The read data is left undriven, and the proof script makes it a free
// value in every step. The miter assumes it equal in both copies and
// asserts that both copies drive the same pins, which covers any contents.
module sram_64x256 (
  input  logic         clk,
  input  logic         reset,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);
endmodule
