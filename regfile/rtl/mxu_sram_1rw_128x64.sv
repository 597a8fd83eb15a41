// Result bank, 128 x 64, on the register file

module mxu_sram_1rw_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeregfile_128x64 macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(enable & ~write),
    .wen_in(enable & write),
    .raddr_in(address),
    .waddr_in(address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
