module reset_tb #(
  parameter int LANES = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_RING_CYCLES = 4;
  localparam int READY_WAIT = 8;
  localparam int DRAIN_WAIT = 400;
  localparam int SHOTS = 2;
  localparam int LIMIT = 4000;
  localparam realtime CORE_HIGH = 0.471;
  localparam realtime CORE_LOW = 0.470;
  localparam realtime SAMPLE_LEAD = 0.010;
  localparam realtime RING_HALF = 4.0;

  // settle and exposure come from tables that no update has written
  localparam logic [95:0] TABLE_FIELDS = {5'b0, 24'hffffff, 67'b0};

  // ports

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic [127:0] s_fig_tdata = '0;
  logic [1:0] s_fig_tuser = '0;
  logic s_fig_tlast = 1'b0;
  logic s_fig_tvalid = 1'b0;
  wire s_fig_tready;

  wire [LANES-1:0][95:0] shot_data;
  wire [LANES-1:0] shot_valid;
  logic [LANES-1:0] shot_ready = '1;

  logic ring_di = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  wire ring_do;

  logic [7:0] scan_in = '0;
  logic scan_en = 1'b0;
  wire [7:0] scan_out;

  // the instance, written by run.py from the top's port list with shot port J on index J
  `include "bench_dut.svh"

  // clocks

  event core_sample;
  longint edge_count = 0;

  initial begin
    forever begin
      #(CORE_LOW - SAMPLE_LEAD);
      edge_count++;
      ->core_sample;
      #(SAMPLE_LEAD);
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(1.7);
    forever begin
      clk_ring = 1'b1;
      #(RING_HALF);
      clk_ring = 1'b0;
      #(RING_HALF);
    end
  end

  // failures

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("FAIL [%0.3f ns, core edge %0d] %s", $realtime, edge_count, text);
  endfunction

  // control outputs

  bit checks_on = 0;
  bit in_reset = 0;
  int control_samples = 0;

  always @(core_sample) begin
    if (checks_on) begin
      control_samples++;
      if (s_fig_tready !== 1'b0 && s_fig_tready !== 1'b1)
        fail($sformatf("s_fig_tready is %b", s_fig_tready));
      for (int lane = 0; lane < LANES; lane++)
        if (shot_valid[lane] !== 1'b0 && shot_valid[lane] !== 1'b1)
          fail($sformatf("m_shot%0d_valid is %b", lane, shot_valid[lane]));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (in_reset && s_fig_tready !== 1'b0)
        fail("s_fig_tready is high during the core reset");
      for (int lane = 0; lane < LANES; lane++)
        if (in_reset && shot_valid[lane] !== 1'b0)
          fail($sformatf("m_shot%0d_valid is high during the core reset", lane));
    end
  end

  // shots

  // entry E of the rectangle leaves on lane E mod LANES, as entry E / LANES of that lane
  logic [95:0] shots [LANES][SHOTS + 8];
  int shot_count [LANES] = '{default: 0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(core_sample) begin
      if (checks_on && shot_valid[lane] === 1'b1 && shot_ready[lane]) begin
        if ($isunknown(shot_data[lane] & ~TABLE_FIELDS))
          fail($sformatf("shot %0d of m_shot%0d has unknown bits outside settle and exposure: %h",
                         shot_count[lane], lane, shot_data[lane]));
        if (shot_count[lane] < SHOTS + 8)
          shots[lane][shot_count[lane]] = shot_data[lane];
        shot_count[lane]++;
      end
    end
  end

  // record stream

  task automatic present_record(logic [1:0] kind, logic [127:0] data, logic last);
    s_fig_tdata = data;
    s_fig_tuser = kind;
    s_fig_tlast = last;
    s_fig_tvalid = 1'b1;
    do
      @(core_sample);
    while (s_fig_tready !== 1'b1);
    @(negedge clk_core);
    s_fig_tvalid = 1'b0;
    s_fig_tdata = '0;
    s_fig_tuser = '0;
    s_fig_tlast = 1'b0;
  endtask

  // trapezoid fields: y_bottom, y_top, x_left, x_right, vertical sides, dose class 0
  function automatic logic [127:0] rectangle(int x_left, int y_bottom, int width, int height);
    logic [127:0] data;
    data = '0;
    data[23:0] = 24'(y_bottom);
    data[47:24] = 24'(y_bottom + height);
    data[71:48] = 24'(x_left);
    data[95:72] = 24'(x_left + width);
    return data;
  endfunction

  task automatic finish_run();
    $display("RESET control samples %0d shots %0d", control_samples, shot_count.sum());
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d failures", failures);
      $fatal(1, "four-state reset check failed");
    end
  endtask

  // run

  initial begin
    int waited;

    // the run means something only if the design starts unknown
    #(0.05);
    if (s_fig_tready !== 1'bx || shot_valid !== {LANES{1'bx}})
      fail($sformatf("the outputs start at s_fig_tready %b and shot valids %b, not unknown", s_fig_tready,
                     shot_valid));
    if (dut.u_queue.g_bank[0].u_side_a.u_macro.mem[0] !== 'x)
      fail("the queue memory does not start unknown");

    #(0.05);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    in_reset = 1;
    repeat (2) @(core_sample);
    checks_on = 1;
    repeat (RESET_RING_CYCLES) @(negedge clk_ring);
    @(negedge clk_core);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    in_reset = 0;

    waited = 0;
    do begin
      @(core_sample);
      waited++;
    end while (s_fig_tready !== 1'b1 && waited < READY_WAIT);
    if (s_fig_tready !== 1'b1)
      fail($sformatf("s_fig_tready did not rise within %0d cycles of the reset release", READY_WAIT));

    // a figure before any ring update is cut with the reset limits
    @(negedge clk_core);
    present_record(2'd1, 128'h0, 1'b0);
    present_record(2'd2, 128'h0, 1'b0);
    present_record(2'd0, rectangle(1000, 0, 2 * LIMIT, LIMIT), 1'b1);
    repeat (DRAIN_WAIT) @(negedge clk_core);

    if (shot_count.sum() != SHOTS) begin
      fail($sformatf("%0d shots came out of the 8000 by 4000 rectangle, %0d expected", shot_count.sum(), SHOTS));
    end else begin
      for (int index = 0; index < SHOTS; index++) begin
        int lane;
        logic [95:0] shot;
        logic [95:0] expected;
        lane = index % LANES;
        shot = shots[lane][index / LANES];
        expected = '0;
        expected[19:0] = 20'(16 * (1000 + LIMIT * index - 32000));
        expected[39:20] = 20'(16 * (0 - 32000));
        expected[51:40] = 12'(LIMIT);
        expected[63:52] = 12'(LIMIT);
        expected[91] = index == 0;
        expected[92] = index == SHOTS - 1;
        if ((shot & ~TABLE_FIELDS) !== expected)
          fail($sformatf("shot %0d on m_shot%0d: x_code %0d y_code %0d width %0d height %0d shape %0d first %b last %b tag %0d, expected x_code %0d y_code %0d width %0d height %0d shape 0 first %b last %b tag 0",
                         index, lane, $signed(shot[19:0]), $signed(shot[39:20]), shot[51:40], shot[63:52],
                         shot[66:64], shot[91], shot[92], shot[95:93], $signed(expected[19:0]),
                         $signed(expected[39:20]), expected[51:40], expected[63:52], expected[91], expected[92]));
      end
    end
    finish_run();
  end

endmodule
