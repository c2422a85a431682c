// Staging buffer of four 256-bit banks with one write and one read a cycle.
module staging (
  input  logic         clk,
  input  logic         reset,

  // WRITE PORT
  input  logic         write_valid,
  input  logic [9:0]   write_address,
  input  logic [255:0] write_data,

  // READ PORT
  input  logic         read_valid,
  input  logic [9:0]   read_address,
  output logic [3:0]   read_busy,
  output logic [255:0] read_data
);

  // BANK SELECT
  logic [3:0] write_bank;
  logic [3:0] read_bank;
  logic [1:0] read_bank_q;

  assign write_bank = write_valid ? (4'd1 << write_address[1:0]) : 4'd0;
  assign read_bank = read_valid ? (4'd1 << read_address[1:0]) : 4'd0;
  assign read_busy = read_bank;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank_q <= read_address[1:0];
    end
  end

  // BANKS
  // The read wins a bank conflict, and the ingress retries its write.
  logic [3:0][255:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_write;
    logic bank_enable;
    logic [7:0] bank_row;

    assign bank_write = write_bank[b] & !read_bank[b];
    assign bank_enable = bank_write | read_bank[b];
    assign bank_row = read_bank[b] ? read_address[9:2] : write_address[9:2];

    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x128 u_macro (
        .clk          (clk),
        .reset        (reset),
        .chip_enable  (bank_enable),
        .write_enable (bank_write),
        .address      (bank_row),
        .write_data   (write_data[128*h +: 128]),
        .read_data    (bank_data[b][128*h +: 128])
      );
    end
  end

  // READ MUX
  assign read_data = bank_data[read_bank_q];

endmodule
