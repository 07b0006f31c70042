module cf_out
  import cf_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic clk,
  input logic rst_n,
  output logic stall,

  input logic [LANES-1:0] lane_valid,
  input logic [LANES-1:0][19:0] lane_x_code,
  input logic [LANES-1:0][19:0] lane_y_code,
  input logic [LANES-1:0][11:0] lane_width,
  input logic [LANES-1:0][11:0] lane_height,
  input logic [LANES-1:0][2:0] lane_shape,
  input logic [LANES-1:0] lane_first,
  input logic [LANES-1:0] lane_last,
  input logic [LANES-1:0][2:0] lane_tag,
  input logic [LANES-1:0][11:0] settle_time,
  input logic [LANES-1:0][11:0] exposure_time,

  output logic [LANES-1:0][95:0] shot_data,
  output logic [LANES-1:0] shot_valid,
  input logic [LANES-1:0] shot_ready
);

  logic [LANES-1:0] full;
  logic [LANES-1:0] merge_valid;
  out_shot_t [LANES-1:0] merge_shot;

  // A lane stalls the pipeline while its skid entry is taken, so a push
  // always finds room, and lanes whose readies alternate still advance.
  assign stall = |full;

  // stage 11, merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
    end else if (!stall) begin
      merge_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < LANES; j++) begin
        merge_shot[j] <= '{
          tag: lane_tag[j],
          last: lane_last[j],
          first: lane_first[j],
          exposure: exposure_time[j],
          settle: settle_time[j],
          shape: lane_shape[j],
          height: lane_height[j],
          width: lane_width[j],
          y_code: lane_y_code[j],
          x_code: lane_x_code[j]
        };
      end
    end
  end

  // stage 12, output register with one skid entry behind it
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic push;
    logic pop;
    logic head_valid;
    logic skid_valid;
    out_shot_t head;
    out_shot_t skid;

    assign push = !stall && merge_valid[j];
    assign pop = head_valid && shot_ready[j];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (!head_valid || pop) begin
          head_valid <= skid_valid || push;
        end
        if (skid_valid) begin
          skid_valid <= !pop;
        end else begin
          skid_valid <= push && head_valid && !pop;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        skid <= merge_shot[j];
      end
      if (!head_valid || pop) begin
        head <= skid_valid ? skid : merge_shot[j];
      end
    end

    assign full[j] = skid_valid;
    assign shot_data[j] = head;

    // the reset arrives asynchronously, so the offer is withdrawn at once
    assign shot_valid[j] = head_valid && rst_n;

    // The release of the reset never raises the offer, because the offer
    // register is empty in the cycle in which the reset ends, so the path
    // from the reset register's clock to the valid port carries no rise.
    assert property (@(posedge clk) !rst_n |=> !head_valid);
  end

endmodule
