module cf_settle
  import cf_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic stall,

  input logic [LANES-1:0] row_valid,
  // verilator lint_off UNUSEDSIGNAL
  // only the position and the dose of a shot set its times
  input shot_t [LANES-1:0] row_shot,
  // verilator lint_on UNUSEDSIGNAL
  input logic row_first,
  input logic row_bank,

  input logic set_load,
  input logic set_bank,
  input logic [15:0] set_index,

  input logic [383:0] settle_table,
  input logic [383:0] exposure_table,
  input logic [95:0] main_table,

  output logic [LANES-1:0][11:0] settle_time,
  output logic [LANES-1:0][11:0] exposure_time
);

  localparam int DELAY = 3;

  typedef struct packed {
    logic [4:0] step_class;
    logic [4:0] dose;
  } lane_times_t;

  // previous shot and subfield
  logic position_known;
  logic signed [15:0] previous_x;
  logic signed [15:0] previous_y;
  logic index_known;
  logic [7:0] previous_index_x;
  logic [7:0] previous_index_y;
  logic [1:0][15:0] index_bank;
  logic [7:0] index_x;
  logic [7:0] index_y;

  logic [LANES-1:0][15:0] before_x;
  logic [LANES-1:0][15:0] before_y;
  logic [LANES-1:0] last_valid;

  // stage 3, positions as they arrive from the transport registers
  logic [LANES-1:0][15:0] x3;
  logic [LANES-1:0][15:0] y3;
  logic [LANES-1:0][15:0] before_x3;
  logic [LANES-1:0][15:0] before_y3;
  logic [LANES-1:0][4:0] dose3;
  logic unknown3;
  logic main3;
  logic main_unknown3;
  logic [7:0] index_x3;
  logic [7:0] index_y3;
  logic [7:0] previous_index_x3;
  logic [7:0] previous_index_y3;

  // stage 4, distances
  logic [LANES-1:0][15:0] distance_x4;
  logic [LANES-1:0][15:0] distance_y4;
  logic [LANES-1:0][4:0] dose4;
  logic unknown4;
  logic main4;
  logic main_unknown4;
  logic [7:0] main_distance_x4;
  logic [7:0] main_distance_y4;

  // stage 5 to 8, classes
  lane_times_t [LANES-1:0] times5;
  lane_times_t [DELAY:0][LANES-1:0] times_delay;
  logic [DELAY:0] main_delay;
  logic [DELAY:0][2:0] main_class_delay;

  // stage 9, table entries
  logic [LANES-1:0][11:0] step_settle9;
  logic [LANES-1:0][11:0] exposure9;
  logic [11:0] main_settle9;

  // main-deflector class of a subfield distance
  function automatic logic [2:0] main_class(input logic [7:0] distance);
    logic [2:0] result;
    result = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if (distance[b]) begin
        result = (b >= 6) ? 3'd7 : 3'(b + 1);
      end
    end
    return result;
  endfunction

  // settle class of a step, 2p + d above 1
  function automatic logic [4:0] step_class(input logic [15:0] step);
    logic [4:0] result;
    result = {4'd0, step[0]};
    for (int b = 1; b < 16; b++) begin
      if (step[b]) begin
        result = 5'(2 * b) + {4'd0, step[b-1]};
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] distance(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] difference;
    difference = 17'(a) - 17'(b);
    return difference[16] ? 16'(-difference) : difference[15:0];
  endfunction

  function automatic logic [7:0] index_distance(input logic [7:0] a, input logic [7:0] b);
    return (a >= b) ? a - b : b - a;
  endfunction

  // each lane steps from the lane before it, lane 0 from the last shot of
  // the row before
  for (genvar j = 0; j < LANES; j++) begin : g_before
    if (j == 0) begin : g_first
      assign before_x[j] = previous_x;
      assign before_y[j] = previous_y;
    end else begin : g_next
      assign before_x[j] = row_shot[j-1].x;
      assign before_y[j] = row_shot[j-1].y;
    end
    if (j == LANES - 1) begin : g_top
      assign last_valid[j] = row_valid[j];
    end else begin : g_inner
      assign last_valid[j] = row_valid[j] && !row_valid[j+1];
    end
  end

  assign index_x = index_bank[row_bank][7:0];
  assign index_y = index_bank[row_bank][15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_known <= 1'b0;
      index_known <= 1'b0;
    end else if (!stall) begin
      if (|row_valid) begin
        position_known <= 1'b1;
      end
      if (row_first) begin
        index_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < LANES; j++) begin
        if (last_valid[j]) begin
          previous_x <= row_shot[j].x;
          previous_y <= row_shot[j].y;
        end
      end
      if (row_first) begin
        previous_index_x <= index_x;
        previous_index_y <= index_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_load && !stall) begin
      index_bank[set_bank] <= set_index;
    end
  end

  // the transport registers lie across the block, so the positions are
  // taken as they come and measured a stage later
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < LANES; j++) begin
        x3[j] <= row_shot[j].x;
        y3[j] <= row_shot[j].y;
        before_x3[j] <= before_x[j];
        before_y3[j] <= before_y[j];
        dose3[j] <= row_shot[j].dose;
      end
      unknown3 <= !position_known;
      main3 <= row_first;
      main_unknown3 <= !index_known;
      index_x3 <= index_x;
      index_y3 <= index_y;
      previous_index_x3 <= previous_index_x;
      previous_index_y3 <= previous_index_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < LANES; j++) begin
        distance_x4[j] <= distance(x3[j], before_x3[j]);
        distance_y4[j] <= distance(y3[j], before_y3[j]);
        dose4[j] <= dose3[j];
      end
      unknown4 <= unknown3;
      main4 <= main3;
      main_unknown4 <= main_unknown3;
      main_distance_x4 <= index_distance(index_x3, previous_index_x3);
      main_distance_y4 <= index_distance(index_y3, previous_index_y3);
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_class
    logic [15:0] step;
    assign step = (distance_x4[j] > distance_y4[j]) ? distance_x4[j] : distance_y4[j];
    assign times5[j].step_class = (j == 0 && unknown4) ? 5'd31 : step_class(step);
    assign times5[j].dose = dose4[j];
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      times_delay[0] <= times5;
      main_delay[0] <= main4;
      if (main_unknown4) begin
        main_class_delay[0] <= 3'd7;
      end else if (main_distance_x4 > main_distance_y4) begin
        main_class_delay[0] <= main_class(main_distance_x4);
      end else begin
        main_class_delay[0] <= main_class(main_distance_y4);
      end
      for (int s = 1; s <= DELAY; s++) begin
        times_delay[s] <= times_delay[s-1];
        main_delay[s] <= main_delay[s-1];
        main_class_delay[s] <= main_class_delay[s-1];
      end
    end
  end

  // stage 9, table lookups, all three in one stage so that a shot never
  // mixes old and new tables
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < LANES; j++) begin
        step_settle9[j] <= settle_table[12 * times_delay[DELAY][j].step_class +: 12];
        exposure9[j] <= exposure_table[12 * times_delay[DELAY][j].dose +: 12];
      end
      main_settle9 <= main_delay[DELAY] ? main_table[12 * main_class_delay[DELAY] +: 12] : 12'd0;
    end
  end

  // stage 10, settle sums, the main term on lane 0 alone
  for (genvar j = 0; j < LANES; j++) begin : g_time
    logic [12:0] total;
    if (j == 0) begin : g_main
      assign total = {1'b0, step_settle9[j]} + {1'b0, main_settle9};
    end else begin : g_step
      assign total = {1'b0, step_settle9[j]};
    end
    always_ff @(posedge clk) begin
      if (!stall) begin
        settle_time[j] <= total[12] ? 12'd4095 : total[11:0];
        exposure_time[j] <= exposure9[j];
      end
    end
  end

endmodule
