module cf_lane
  import cf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic stall,

  input logic in_valid,
  // verilator lint_off UNUSEDSIGNAL
  // the dose is used by the settle scheduler alone
  input shot_t in_shot,
  // verilator lint_on UNUSEDSIGNAL
  input logic in_first,
  input logic in_last,
  input logic [2:0] in_tag,
  input logic in_bank,

  input logic set_load,
  input logic set_bank,
  input logic [127:0] set_terms,

  output logic out_valid,
  output logic signed [19:0] out_x_code,
  output logic signed [19:0] out_y_code,
  output logic [11:0] out_width,
  output logic [11:0] out_height,
  output logic [2:0] out_shape,
  output logic out_first,
  output logic out_last,
  output logic [2:0] out_tag
);

  typedef struct packed {
    logic signed [15:0] ay3;
    logic signed [15:0] ay2;
    logic signed [15:0] ay1;
    logic signed [15:0] ay0;
    logic signed [15:0] ax3;
    logic signed [15:0] ax2;
    logic signed [15:0] ax1;
    logic signed [15:0] ax0;
  } terms_t;

  typedef struct packed {
    logic [11:0] width;
    logic [11:0] height;
    logic [2:0] shape;
    logic first;
    logic last;
    logic [2:0] tag;
  } pass_t;

  logic lane_clk;
  logic lane_enable;
  logic [10:3] valid;
  pass_t [10:3] pass;
  terms_t [1:0] bank;

  // stage 3, operands
  logic signed [15:0] x3;
  logic signed [15:0] y3;
  logic bank3;
  logic signed [15:0] ax1_3;
  logic signed [15:0] ax2_3;
  logic signed [15:0] ay1_3;
  logic signed [15:0] ay2_3;

  // stage 4, partial products
  logic signed [24:0] xy_low4;
  logic signed [23:0] xy_high4;
  logic signed [24:0] gain_x_low4 [2];
  logic signed [23:0] gain_x_high4 [2];
  logic signed [24:0] gain_y_low4 [2];
  logic signed [23:0] gain_y_high4 [2];
  logic signed [15:0] x4;
  logic signed [15:0] y4;
  logic signed [15:0] ax0_4;
  logic signed [15:0] ay0_4;
  logic signed [15:0] ax3_4;
  logic signed [15:0] ay3_4;

  // stage 5, products and linear sums
  logic signed [31:0] xy5;
  logic signed [36:0] linear_x5;
  logic signed [36:0] linear_y5;
  logic signed [15:0] ax3_5;
  logic signed [15:0] ay3_5;

  // stage 6, keystone partial products
  logic signed [36:0] key_x6 [4];
  logic signed [36:0] key_y6 [4];
  logic signed [36:0] linear_x6;
  logic signed [36:0] linear_y6;

  // stage 7, keystone products
  logic signed [47:0] key_x7;
  logic signed [47:0] key_y7;
  logic signed [36:0] linear_x7;
  logic signed [36:0] linear_y7;

  // stage 8, exact sums in units of 2^-31 code
  logic signed [51:0] sum_x8;
  logic signed [51:0] sum_y8;

  // stage 9, rounding decision
  logic signed [20:0] floor_x9;
  logic signed [20:0] floor_y9;
  logic up_x9;
  logic up_y9;
  logic signed [21:0] rounded_x;
  logic signed [21:0] rounded_y;

  // stage 10, codes
  logic signed [19:0] code_x10;
  logic signed [19:0] code_y10;

  assign lane_enable = !rst_n || (!stall && (in_valid || |valid || set_load));

  cf_clock_gate u_gate (
    .clk(clk),
    .enable(lane_enable),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:3], in_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    pass[3] <= '{
      width: in_shot.width,
      height: in_shot.height,
      shape: in_shot.shape,
      first: in_first,
      last: in_last,
      tag: in_tag
    };
    for (int s = 4; s <= 10; s++) begin
      pass[s] <= pass[s-1];
    end
  end

  // coefficient sets, swapped by the bank bit that each row carries
  always_ff @(posedge lane_clk) begin
    if (set_load) begin
      bank[set_bank] <= set_terms;
    end
  end

  always_ff @(posedge lane_clk) begin
    x3 <= in_shot.x;
    y3 <= in_shot.y;
    bank3 <= in_bank;
    ax1_3 <= bank[in_bank].ax1;
    ax2_3 <= bank[in_bank].ax2;
    ay1_3 <= bank[in_bank].ay1;
    ay2_3 <= bank[in_bank].ay2;
  end

  // the 16 by 16 products are split on the byte of x or y
  always_ff @(posedge lane_clk) begin
    xy_low4 <= x3 * $signed({1'b0, y3[7:0]});
    xy_high4 <= x3 * $signed(y3[15:8]);
    gain_x_low4[0] <= ax1_3 * $signed({1'b0, x3[7:0]});
    gain_x_low4[1] <= ax2_3 * $signed({1'b0, y3[7:0]});
    gain_x_high4[0] <= ax1_3 * $signed(x3[15:8]);
    gain_x_high4[1] <= ax2_3 * $signed(y3[15:8]);
    gain_y_low4[0] <= ay1_3 * $signed({1'b0, y3[7:0]});
    gain_y_low4[1] <= ay2_3 * $signed({1'b0, x3[7:0]});
    gain_y_high4[0] <= ay1_3 * $signed(y3[15:8]);
    gain_y_high4[1] <= ay2_3 * $signed(x3[15:8]);
    x4 <= x3;
    y4 <= y3;
    ax0_4 <= bank[bank3].ax0;
    ay0_4 <= bank[bank3].ay0;
    ax3_4 <= bank[bank3].ax3;
    ay3_4 <= bank[bank3].ay3;
  end

  always_ff @(posedge lane_clk) begin
    xy5 <= (32'(xy_high4) <<< 8) + 32'(xy_low4);
    linear_x5 <= (37'(x4) <<< 20) + (37'(ax0_4) <<< 14)
               + (37'(gain_x_high4[0]) <<< 8) + (37'(gain_x_high4[1]) <<< 8)
               + 37'(gain_x_low4[0]) + 37'(gain_x_low4[1]);
    linear_y5 <= (37'(y4) <<< 20) + (37'(ay0_4) <<< 14)
               + (37'(gain_y_high4[0]) <<< 8) + (37'(gain_y_high4[1]) <<< 8)
               + 37'(gain_y_low4[0]) + 37'(gain_y_low4[1]);
    ax3_5 <= ax3_4;
    ay3_5 <= ay3_4;
  end

  // keystone, split on the nibbles of the coefficient
  always_ff @(posedge lane_clk) begin
    for (int n = 0; n < 3; n++) begin
      key_x6[n] <= xy5 * $signed({1'b0, ax3_5[4*n +: 4]});
      key_y6[n] <= xy5 * $signed({1'b0, ay3_5[4*n +: 4]});
    end
    key_x6[3] <= xy5 * $signed(ax3_5[15:12]);
    key_y6[3] <= xy5 * $signed(ay3_5[15:12]);
    linear_x6 <= linear_x5;
    linear_y6 <= linear_y5;
  end

  always_ff @(posedge lane_clk) begin
    key_x7 <= (48'(key_x6[3]) <<< 12) + (48'(key_x6[2]) <<< 8) + (48'(key_x6[1]) <<< 4) + 48'(key_x6[0]);
    key_y7 <= (48'(key_y6[3]) <<< 12) + (48'(key_y6[2]) <<< 8) + (48'(key_y6[1]) <<< 4) + 48'(key_y6[0]);
    linear_x7 <= linear_x6;
    linear_y7 <= linear_y6;
  end

  always_ff @(posedge lane_clk) begin
    sum_x8 <= (52'(linear_x7) <<< 15) + 52'(key_x7);
    sum_y8 <= (52'(linear_y7) <<< 15) + 52'(key_y7);
  end

  // The specified sums are twice these, so the code is the sum over 2^31
  // and the half step is bit 30. Round half to even.
  always_ff @(posedge lane_clk) begin
    floor_x9 <= sum_x8[51:31];
    floor_y9 <= sum_y8[51:31];
    up_x9 <= sum_x8[30] && (|sum_x8[29:0] || sum_x8[31]);
    up_y9 <= sum_y8[30] && (|sum_y8[29:0] || sum_y8[31]);
  end

  // saturate to the 20-bit code
  assign rounded_x = 22'(floor_x9) + 22'(up_x9);
  assign rounded_y = 22'(floor_y9) + 22'(up_y9);

  always_ff @(posedge lane_clk) begin
    if (rounded_x > 22'sd524287) begin
      code_x10 <= 20'sd524287;
    end else if (rounded_x < -22'sd524288) begin
      code_x10 <= -20'sd524288;
    end else begin
      code_x10 <= rounded_x[19:0];
    end
    if (rounded_y > 22'sd524287) begin
      code_y10 <= 20'sd524287;
    end else if (rounded_y < -22'sd524288) begin
      code_y10 <= -20'sd524288;
    end else begin
      code_y10 <= rounded_y[19:0];
    end
  end

  assign out_valid = valid[10];
  assign out_x_code = code_x10;
  assign out_y_code = code_y10;
  assign out_width = pass[10].width;
  assign out_height = pass[10].height;
  assign out_shape = pass[10].shape;
  assign out_first = pass[10].first;
  assign out_last = pass[10].last;
  assign out_tag = pass[10].tag;

endmodule
