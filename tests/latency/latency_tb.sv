module latency_tb #(
  parameter int LANES = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LIMIT = 14;
  localparam int RING_BITS = 960;
  localparam int META_WORDS = 31;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_RING_WORDS = 8;
  localparam int REQUEST_CYCLES = 16;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int SETTLE_CYCLES = 64;
  localparam realtime CORE_HIGH = 0.471;
  localparam realtime CORE_LOW = 0.470;
  localparam realtime SAMPLE_LEAD = 0.010;
  localparam realtime RING_HALF = 4.0;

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

  // inputs change on falling edges, and everything is sampled just before the rising edge that
  // edge_count names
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
      $display("FAIL [edge %0d] %s", edge_count, text);
  endfunction

  // bank reads

  typedef struct {
    longint read_edge;
    logic [63:0] word;
  } read_t;

  read_t reads [LANES][$];
  int read_count [LANES] = '{default: 0};
  int shot_count [LANES] = '{default: 0};
  longint lane_max [LANES] = '{default: -1};
  longint lane_min [LANES] = '{default: -1};
  longint latency_max = -1;
  longint latency_min = -1;
  longint last_progress = 0;

  // Lane J takes its entries from bank J of the queue and leaves on shot port J. A bank samples its
  // address at the coming edge when its chip enable is high without a write and its side clock gate
  // is open, and it returns the memory word at that address. All banks are read together, so a read
  // counts for lane J only where the drain marks the row's entry J valid, which a row shorter than
  // the lane count leaves low.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(core_sample) begin
      bit read_a;
      bit read_b;
      read_a = dut.u_queue.side_enable[0] && dut.u_queue.g_bank[lane].u_side_a.u_macro.ce_in
               && !dut.u_queue.g_bank[lane].u_side_a.u_macro.we_in;
      read_b = dut.u_queue.side_enable[1] && dut.u_queue.g_bank[lane].u_side_b.u_macro.ce_in
               && !dut.u_queue.g_bank[lane].u_side_b.u_macro.we_in;
      if (read_a && read_b)
        fail("both queue sides read at one edge");
      if ((read_a || read_b) && dut.u_drain.row_lane_valid[lane]) begin
        if (read_a)
          reads[lane].push_back('{edge_count, dut.u_queue.g_bank[lane].u_side_a.u_macro.mem[dut.u_queue.g_bank[lane].u_side_a.u_macro.addr_in]});
        if (read_b)
          reads[lane].push_back('{edge_count, dut.u_queue.g_bank[lane].u_side_b.u_macro.mem[dut.u_queue.g_bank[lane].u_side_b.u_macro.addr_in]});
        read_count[lane]++;
      end
    end

    // width, height and shape pass the lane unchanged, so they tie each shot to its read
    always @(core_sample) begin
      read_t read;
      longint latency;
      if (shot_valid[lane] === 1'b1 && shot_ready[lane]) begin
        last_progress = edge_count;
        if (reads[lane].size() == 0) begin
          fail($sformatf("shot %0d of m_shot%0d left with no bank read before it", shot_count[lane], lane));
        end else begin
          read = reads[lane].pop_front();
          latency = edge_count - read.read_edge;
          if (shot_data[lane][51:40] !== read.word[43:32] || shot_data[lane][63:52] !== read.word[55:44]
              || shot_data[lane][66:64] !== read.word[58:56])
            fail($sformatf("shot %0d of m_shot%0d (w=%0d h=%0d shape=%0d) does not match its read at edge %0d (w=%0d h=%0d shape=%0d)",
                           shot_count[lane], lane, shot_data[lane][51:40], shot_data[lane][63:52],
                           shot_data[lane][66:64], read.read_edge, read.word[43:32], read.word[55:44],
                           read.word[58:56]));
          if (latency > longint'(LIMIT))
            fail($sformatf("shot %0d of m_shot%0d read at edge %0d left at edge %0d, %0d cycles, over %0d",
                           shot_count[lane], lane, read.read_edge, edge_count, latency, LIMIT));
          if (lane_max[lane] < 0 || latency > lane_max[lane])
            lane_max[lane] = latency;
          if (lane_min[lane] < 0 || latency < lane_min[lane])
            lane_min[lane] = latency;
          if (latency_max < 0 || latency > latency_max)
            latency_max = latency;
          if (latency_min < 0 || latency < latency_min)
            latency_min = latency;
        end
        shot_count[lane]++;
      end
    end
  end

  // case files

  string case_name = "workload";
  string case_dir;
  logic [31:0] meta [META_WORDS];
  logic [151:0] records [MAX_RECORDS];
  logic [RING_BITS-1:0] ring_words [MAX_RING_WORDS];
  int record_count;
  int expected_shots;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    case_dir = {"tests/cases/", case_name};
    if (!file_exists({case_dir, "/meta.hex"}) || !file_exists({case_dir, "/records.hex"})
        || !file_exists({case_dir, "/ring.hex"})) begin
      fail($sformatf("%s lacks meta.hex, records.hex or ring.hex", case_dir));
      finish_run();
    end

    foreach (meta[i])
      meta[i] = '1;
    $readmemh({case_dir, "/meta.hex"}, meta);
    record_count = int'(meta[2]);
    expected_shots = int'(meta[8]);
    if (meta[META_WORDS-1] === '1 || meta[0] !== 32'd4) begin
      fail("meta.hex is incomplete or of another format version");
      finish_run();
    end
    if (meta[4] != 0 || record_count < 1 || record_count > MAX_RECORDS - 1 || meta[5] < 1
        || meta[5] > MAX_RING_WORDS - 1 || expected_shots < 1) begin
      fail("the case has events, no shots or more lines than the bench holds");
      finish_run();
    end

    records[record_count-1] = '1;
    records[record_count] = '1;
    $readmemh({case_dir, "/records.hex"}, records);
    if (records[record_count-1] === '1 || records[record_count] !== '1) begin
      fail("records.hex does not hold the number of records that meta.hex gives");
      finish_run();
    end
    $readmemh({case_dir, "/ring.hex"}, ring_words);
  endtask

  // register ring

  task automatic ring_write(input logic [RING_BITS-1:0] word);
    for (int step = 0; step < RING_BITS; step++) begin
      @(negedge clk_ring);
      ring_di = word[RING_BITS-1-step];
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_di = 1'b0;
    ring_update = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_update = 1'b0;
    repeat (REQUEST_CYCLES) @(negedge clk_ring);
  endtask

  // record stream

  task automatic present_record(logic [151:0] line);
    s_fig_tdata = line[127:0];
    s_fig_tuser = line[129:128];
    s_fig_tlast = line[130];
    s_fig_tvalid = 1'b1;
    do
      @(core_sample);
    while (s_fig_tready !== 1'b1);
    last_progress = edge_count;
    @(negedge clk_core);
    s_fig_tvalid = 1'b0;
  endtask

  // end of a run

  // a port that carried no shot is named at every end of the run, the watchdog's included
  bit stream_started = 0;

  task automatic finish_run();
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_started && shot_count[lane] == 0)
        fail($sformatf("no shot left m_shot%0d, so its latency is not measured", lane));
    end
    if (latency_max >= 0)
      $display("LATENCY max %0d min %0d", latency_max, latency_min);
    for (int lane = 0; lane < LANES; lane++)
      $display("LATENCY lane %0d max %0d min %0d shots %0d", lane, lane_max[lane], lane_min[lane], shot_count[lane]);
    $display("latency case %s: %0d bank reads, %0d shots, %0d expected", case_name, read_count.sum(),
             shot_count.sum(), expected_shots);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d failures", failures);
      $fatal(1, "latency check failed");
    end
  endtask

  initial begin
    forever begin
      @(core_sample);
      if (edge_count - last_progress > longint'(PROGRESS_LIMIT)) begin
        fail($sformatf("no record taken and no shot out for %0d cycles", PROGRESS_LIMIT));
        finish_run();
      end
    end
  end

  // run

  initial begin
    load_case();

    // both resets fall before the first clock edge
    #(0.1);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    if (meta[6][0])
      ring_write(ring_words[0]);

    @(negedge clk_core);
    last_progress = edge_count;
    stream_started = 1;
    for (int index = 0; index < record_count; index++) begin
      int idle;
      idle = int'(records[index][147:132]);
      if (idle > 0)
        repeat (idle) @(negedge clk_core);
      present_record(records[index]);
    end

    wait (shot_count.sum() >= expected_shots);
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    if (shot_count.sum() != expected_shots)
      fail($sformatf("%0d shots left the ports, %0d expected", shot_count.sum(), expected_shots));
    for (int lane = 0; lane < LANES; lane++) begin
      if (reads[lane].size() != 0)
        fail($sformatf("%0d bank reads of lane %0d gave no shot", reads[lane].size(), lane));
    end
    finish_run();
  end

endmodule
