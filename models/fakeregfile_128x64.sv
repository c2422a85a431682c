// Simulation model of the kit macro fakeregfile_128x64, from its Liberty view.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  localparam logic [63:0] GARBAGE = {4{16'hDEAD}};

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic        read_done;

  // Write port, bits under a set mask bit only
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port
  always_ff @(posedge rclk) begin
    read_done <= ren_in;
    if (ren_in)
      read_word <= memory[raddr_in];
  end

  // The output is only defined in the cycle after a read
  assign rdata_out = read_done ? read_word : GARBAGE;

endmodule
