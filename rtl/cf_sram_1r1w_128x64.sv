module cf_sram_1r1w_128x64 (
  input logic clk,
  input logic write_enable,
  input logic [6:0] write_address,
  input logic [63:0] write_data,
  input logic read_enable,
  input logic [6:0] read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .rdata_out(read_data)
  );

endmodule
