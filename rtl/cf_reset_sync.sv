module cf_reset_sync (
  input logic clk,
  input logic rst_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // asserted at once, released on the second edge after the pin rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_sync_n = second_stage;

endmodule
