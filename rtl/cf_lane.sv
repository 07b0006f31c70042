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
  // Each product has its own copy of its operands, and x of x y and the
  // coefficients have one copy for the low and one for the high half of the
  // other factor, so that no operand bit drives more than two multipliers.
  logic signed [15:0] x3_xy [2];
  logic signed [15:0] x3_ax1;
  logic signed [15:0] x3_ay2;
  logic signed [15:0] y3_xy;
  logic signed [15:0] y3_ax2;
  logic signed [15:0] y3_ay1;
  logic bank3;
  logic signed [15:0] ax1_3 [2];
  logic signed [15:0] ax2_3 [2];
  logic signed [15:0] ay1_3 [2];
  logic signed [15:0] ay2_3 [2];

  // stage 4, products on the nibbles of x and y
  logic signed [20:0] xy4 [4];
  logic signed [20:0] gain_x4 [2][4];
  logic signed [20:0] gain_y4 [2][4];
  logic signed [15:0] x4;
  logic signed [15:0] y4;
  logic signed [15:0] ax0_4;
  logic signed [15:0] ay0_4;
  logic signed [15:0] ax3_4;
  logic signed [15:0] ay3_4;

  // stage 5, the products, with x y once for each axis
  logic signed [31:0] xy5 [2];
  logic signed [31:0] gain_x5 [2];
  logic signed [31:0] gain_y5 [2];
  logic signed [15:0] x5;
  logic signed [15:0] y5;
  logic signed [15:0] ax0_5;
  logic signed [15:0] ay0_5;
  logic signed [15:0] ax3_5;
  logic signed [15:0] ay3_5;

  // stage 6, keystone partial products on the halves of x y and the nibbles of the coefficient
  logic signed [21:0] key_low_x6 [4];
  logic signed [21:0] key_low_y6 [4];
  logic signed [20:0] key_high_x6 [4];
  logic signed [20:0] key_high_y6 [4];
  logic signed [36:0] linear_x6;
  logic signed [36:0] linear_y6;

  // stage 7, keystone products of each half
  logic signed [33:0] key_low_x7;
  logic signed [33:0] key_low_y7;
  logic signed [31:0] key_high_x7;
  logic signed [31:0] key_high_y7;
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

  // nibble n of a signed word, the top one signed
  function automatic logic signed [4:0] nibble(input logic signed [15:0] word, input int n);
    logic signed [4:0] result;
    result = {1'b0, word[4 * n +: 4]};
    if (n == 3)
      result = {word[15], word[15:12]};
    return result;
  endfunction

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
    x3_xy[0] <= in_shot.x;
    x3_xy[1] <= in_shot.x;
    x3_ax1 <= in_shot.x;
    x3_ay2 <= in_shot.x;
    y3_xy <= in_shot.y;
    y3_ax2 <= in_shot.y;
    y3_ay1 <= in_shot.y;
    bank3 <= in_bank;
    for (int half = 0; half < 2; half++) begin
      ax1_3[half] <= bank[in_bank].ax1;
      ax2_3[half] <= bank[in_bank].ax2;
      ay1_3[half] <= bank[in_bank].ay1;
      ay2_3[half] <= bank[in_bank].ay2;
    end
  end

  // the 16 by 16 products are split on the nibbles of x or y
  always_ff @(posedge lane_clk) begin
    for (int n = 0; n < 4; n++) begin
      xy4[n] <= x3_xy[n / 2] * nibble(y3_xy, n);
      gain_x4[0][n] <= ax1_3[n / 2] * nibble(x3_ax1, n);
      gain_x4[1][n] <= ax2_3[n / 2] * nibble(y3_ax2, n);
      gain_y4[0][n] <= ay1_3[n / 2] * nibble(y3_ay1, n);
      gain_y4[1][n] <= ay2_3[n / 2] * nibble(x3_ay2, n);
    end
    x4 <= x3_ax1;
    y4 <= y3_ay1;
    ax0_4 <= bank[bank3].ax0;
    ay0_4 <= bank[bank3].ay0;
    ax3_4 <= bank[bank3].ax3;
    ay3_4 <= bank[bank3].ay3;
  end

  // the position and offset terms join the gain products a stage later
  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < 2; i++) begin
      xy5[i] <= (32'(xy4[3]) <<< 12) + (32'(xy4[2]) <<< 8) + (32'(xy4[1]) <<< 4) + 32'(xy4[0]);
      gain_x5[i] <= (32'(gain_x4[i][3]) <<< 12) + (32'(gain_x4[i][2]) <<< 8)
                  + (32'(gain_x4[i][1]) <<< 4) + 32'(gain_x4[i][0]);
      gain_y5[i] <= (32'(gain_y4[i][3]) <<< 12) + (32'(gain_y4[i][2]) <<< 8)
                  + (32'(gain_y4[i][1]) <<< 4) + 32'(gain_y4[i][0]);
    end
    x5 <= x4;
    y5 <= y4;
    ax0_5 <= ax0_4;
    ay0_5 <= ay0_4;
    ax3_5 <= ax3_4;
    ay3_5 <= ay3_4;
  end

  // keystone, split on the halves of x y and the nibbles of the coefficient
  always_ff @(posedge lane_clk) begin
    for (int n = 0; n < 4; n++) begin
      key_low_x6[n] <= $signed({1'b0, xy5[0][15:0]}) * nibble(ax3_5, n);
      key_low_y6[n] <= $signed({1'b0, xy5[1][15:0]}) * nibble(ay3_5, n);
      key_high_x6[n] <= $signed(xy5[0][31:16]) * nibble(ax3_5, n);
      key_high_y6[n] <= $signed(xy5[1][31:16]) * nibble(ay3_5, n);
    end
    linear_x6 <= (37'(x5) <<< 20) + (37'(ax0_5) <<< 14) + 37'(gain_x5[0]) + 37'(gain_x5[1]);
    linear_y6 <= (37'(y5) <<< 20) + (37'(ay0_5) <<< 14) + 37'(gain_y5[0]) + 37'(gain_y5[1]);
  end

  always_ff @(posedge lane_clk) begin
    key_low_x7 <= (34'(key_low_x6[3]) <<< 12) + (34'(key_low_x6[2]) <<< 8)
                + (34'(key_low_x6[1]) <<< 4) + 34'(key_low_x6[0]);
    key_low_y7 <= (34'(key_low_y6[3]) <<< 12) + (34'(key_low_y6[2]) <<< 8)
                + (34'(key_low_y6[1]) <<< 4) + 34'(key_low_y6[0]);
    key_high_x7 <= (32'(key_high_x6[3]) <<< 12) + (32'(key_high_x6[2]) <<< 8)
                 + (32'(key_high_x6[1]) <<< 4) + 32'(key_high_x6[0]);
    key_high_y7 <= (32'(key_high_y6[3]) <<< 12) + (32'(key_high_y6[2]) <<< 8)
                 + (32'(key_high_y6[1]) <<< 4) + 32'(key_high_y6[0]);
    linear_x7 <= linear_x6;
    linear_y7 <= linear_y6;
  end

  always_ff @(posedge lane_clk) begin
    sum_x8 <= (52'(linear_x7) <<< 15) + (52'(key_high_x7) <<< 16) + 52'(key_low_x7);
    sum_y8 <= (52'(linear_y7) <<< 15) + (52'(key_high_y7) <<< 16) + 52'(key_low_y7);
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
