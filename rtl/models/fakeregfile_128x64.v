module fakeregfile_128x64 (
  input rclk,
  input wclk,
  input [6:0] raddr_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wen_in,
  input ren_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // masked bits keep their value
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // a read of the word being written on the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // write edges on read edges
  // The design runs both pins on one clock. The check compares edge times at the next falling read
  // edge rather than pin levels, because in a netlist the two pins sit behind separate clock buffers
  // and may rise in either order within one time step.
  realtime read_edge_time = 0.0;
  realtime write_edge_time = 0.0;
  reg write_edge_seen = 1'b0;
  reg clock_fault_seen = 1'b0;

  always @(posedge rclk)
    read_edge_time = $realtime;

  always @(posedge wclk) begin
    write_edge_time = $realtime;
    write_edge_seen = 1'b1;
  end

  always @(negedge rclk) begin
    if (write_edge_seen && write_edge_time != read_edge_time && !clock_fault_seen) begin
      $error("wclk rose at %0t, off a rising edge of rclk", write_edge_time);
      clock_fault_seen = 1'b1;
    end
    write_edge_seen = 1'b0;
  end

endmodule
