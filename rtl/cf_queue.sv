module cf_queue
  import cf_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic [LANES-1:0] write_enable,
  input logic write_side,
  input logic [LANES-1:0][7:0] write_address,
  input shot_t [LANES-1:0] write_data,

  input logic read_enable,
  input logic read_side,
  input logic [7:0] read_address,
  input logic read_select,
  output shot_t [LANES-1:0] read_data
);

  logic [1:0] side_enable;
  logic side_a_clk;
  logic side_b_clk;

  // side clocks run only for an access, and never while the core is in reset
  assign side_enable[0] = rst_n && ((|write_enable && !write_side) || (read_enable && !read_side));
  assign side_enable[1] = rst_n && ((|write_enable && write_side) || (read_enable && read_side));

  cf_clock_gate u_gate_a (
    .clk(clk),
    .enable(side_enable[0]),
    .scan_en(scan_en),
    .gated_clk(side_a_clk)
  );

  cf_clock_gate u_gate_b (
    .clk(clk),
    .enable(side_enable[1]),
    .scan_en(scan_en),
    .gated_clk(side_b_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_bank
    logic write_a;
    logic write_b;
    logic read_a;
    logic read_b;
    logic [63:0] data_a;
    logic [63:0] data_b;

    assign write_a = rst_n && write_enable[j] && !write_side;
    assign write_b = rst_n && write_enable[j] && write_side;
    assign read_a = rst_n && read_enable && !read_side;
    assign read_b = rst_n && read_enable && read_side;

    cf_sram_1rw_256x64 u_side_a (
      .clk(side_a_clk),
      .chip_enable(write_a || read_a),
      .write_enable(write_a),
      .address(write_a ? write_address[j] : read_address),
      .write_data(write_data[j]),
      .read_data(data_a)
    );

    cf_sram_1rw_256x64 u_side_b (
      .clk(side_b_clk),
      .chip_enable(write_b || read_b),
      .write_enable(write_b),
      .address(write_b ? write_address[j] : read_address),
      .write_data(write_data[j]),
      .read_data(data_b)
    );

    assign read_data[j] = read_select ? data_b : data_a;
  end

  // the binner never writes the side that the drain reads
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && |write_enable && read_side == write_side));

endmodule
