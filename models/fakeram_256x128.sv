// Simulation model of the kit macro fakeram_256x128, from its Liberty view.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam logic [127:0] GARBAGE = {8{16'hDEAD}};

  logic [127:0] memory [256];
  logic [127:0] read_word;
  logic         read_done;

  // Store the whole word on a write, latch the old word on a read
  always_ff @(posedge clk) begin
    read_done <= ce_in & ~we_in;
    if (ce_in & we_in)
      memory[addr_in] <= wd_in;
    if (ce_in & ~we_in)
      read_word <= memory[addr_in];
  end

  // The output is only defined in the cycle after a read
  assign rd_out = read_done ? read_word : GARBAGE;

endmodule
