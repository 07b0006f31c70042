module cooktown_frac_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 1;
  localparam int RING_BITS = 960;
  localparam int STATUS_LSB = 889;
  localparam int STATUS_BITS = 71;
  localparam int META_WORDS = 31;
  localparam int RECORD_BITS = 152;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_SHOTS = 32768;
  localparam int MAX_LANE_SHOTS = 32768;
  localparam int MAX_SUBFIELDS = 1024;
  localparam int MAX_RING_WORDS = 8;
  localparam int MAX_SEGMENTS = 16;
  localparam int DOUBLE_BANDS_BIT = 888;
  localparam int FULL_SUBFIELD = 256 * LANES;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int MAX_REPORTS = 25;
  localparam int MAX_ERRORS = 400;
  localparam int REQUEST_CYCLES = 16;
  localparam int STALL_SEGMENT = 32;
  localparam int LONG_STALL_AFTER = 100;
  localparam int LONG_STALL_CYCLES = 600;
  localparam int TALL_FLOOR_PER_KCYCLE = 1000;
  localparam int LONG_STALL_HELD = 100;
  localparam int CAPTURE_STEPS = 100;
  localparam int CAPTURE_RESET_CYCLES = 24;
  localparam int HAND_OVER_FIRST_OFFSET = -16;
  localparam int HAND_OVER_LENGTHS = 3;
  localparam int COEFFICIENT_STALL_CYCLES = 160;
  localparam int COEFFICIENT_STALL_MARGIN = 16;
  localparam realtime SAMPLE_LEAD = 0.010;
  localparam realtime RING_HALF = 4.0;
  localparam realtime TIME_LIMIT = 1500000.0;
  localparam realtime OUTPUT_PROBE = 0.005;

  localparam logic [95:0] TIMING_FIELDS = {5'b0, 24'hffffff, 67'b0};
  localparam logic [95:0] ORDER_FIELDS = {3'b0, 2'b11, 12'b0, 12'hfff, 67'b0};
  localparam logic [95:0] SETTLE_FIELD = {17'b0, 12'hfff, 67'b0};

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

  wire [95:0] m_shot0_data;
  wire m_shot0_valid;
  bit lane_ready [LANES];
  wire m_shot0_ready = lane_ready[0];

  logic ring_di = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  wire ring_do;

  logic [7:0] scan_in = '0;
  logic scan_en = 1'b0;
  wire [7:0] scan_out;

  cooktown_frac dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .s_fig_tdata(s_fig_tdata),
    .s_fig_tuser(s_fig_tuser),
    .s_fig_tlast(s_fig_tlast),
    .s_fig_tvalid(s_fig_tvalid),
    .s_fig_tready(s_fig_tready),
    .m_shot0_data(m_shot0_data),
    .m_shot0_valid(m_shot0_valid),
    .m_shot0_ready(m_shot0_ready),
    .ring_di(ring_di),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_do(ring_do),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_out(scan_out)
  );

  wire [95:0] lane_data [LANES];
  wire lane_valid [LANES];
  assign lane_data[0] = m_shot0_data;
  assign lane_valid[0] = m_shot0_valid;

  // clocks

  real period_ns = 0.941;
  realtime core_high;
  realtime core_low;
  realtime core_fall_time = -1.0;
  event core_sample;
  longint core_cycle = 0;

  // inputs change on falling edges, outputs are sampled just before each rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low - SAMPLE_LEAD);
      core_cycle++;
      ->core_sample;
      #(SAMPLE_LEAD);
      clk_core = 1'b1;
      #(core_high);
      // stamped before the edge, so that every process woken by the edge sees it
      core_fall_time = $realtime;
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

  // errors and the end of a run

  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("BENCH FAIL [%0.3f ns, core cycle %0d] %s", $realtime, core_cycle, text);
    if (error_count == MAX_REPORTS)
      $display("BENCH FAIL further errors are counted only");
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    report_error("watchdog: the run did not end in time");
    finish_run();
  end

  // case files

  string test_name = "";
  string case_dir = "";
  int seed = 1;

  logic [31:0] meta [META_WORDS];
  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [RING_BITS-1:0] ring_words [MAX_RING_WORDS];
  logic [95:0] lane0_shots [MAX_LANE_SHOTS];
  logic [95:0] lane0_new [MAX_LANE_SHOTS];
  logic [159:0] shots [MAX_SHOTS];
  logic [63:0] subfields [MAX_SUBFIELDS];
  logic [31:0] segments [MAX_SEGMENTS];
  logic [63:0] segment_totals [MAX_SEGMENTS];
  logic [15:0] segment_bars [MAX_SEGMENTS];

  int record_count = 0;
  int ring_word_count = 0;
  int shot_count = 0;
  int subfield_count = 0;
  int event_kind = 0;
  int phase_kind [4];
  int event_count = 0;
  bit tables_before_traffic = 0;
  bit events_wait = 0;
  bit two_tables = 0;
  int segment_count = 0;
  int header_pairs = 0;
  int header_record [MAX_SUBFIELDS];
  int segment_start_sweeps [MAX_SEGMENTS];
  int final_sweeps = 0;
  int next_boundary = 0;
  int lane_count [LANES];
  int lane_drain [LANES][MAX_LANE_SHOTS];

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic bit need_file(string name);
    if (!file_exists({case_dir, "/", name})) begin
      report_error($sformatf("case file %s/%s is missing", case_dir, name));
      return 0;
    end
    return 1;
  endfunction

  function automatic logic [95:0] lane_expected(int lane, int index, bit new_tables);
    if (lane != 0)
      return 'x;
    return new_tables ? lane0_new[index] : lane0_shots[index];
  endfunction

  // the last line of each file must land on its last expected word and no further
  task automatic load_case();
    int lane_seen [LANES];
    int marked;

    case_dir = {"tests/cases/", test_name};
    if (!need_file("meta.hex") || !need_file("records.hex") || !need_file("ring.hex")
        || !need_file("lane0.hex") || !need_file("shots.hex")
        || !need_file("subfields.hex")) begin
      finish_run();
    end

    foreach (meta[i])
      meta[i] = '1;
    $readmemh({case_dir, "/meta.hex"}, meta);
    if (meta[META_WORDS-1] === '1 || meta[0] !== 32'd4 || meta[1] !== LANES) begin
      report_error("meta.hex is incomplete, of another format version or for another LANES");
      finish_run();
    end

    record_count = meta[2];
    event_kind = meta[3];
    event_count = meta[4];
    ring_word_count = meta[5];
    tables_before_traffic = meta[6][0];
    events_wait = meta[7][0];
    shot_count = meta[8];
    lane_count[0] = meta[9];
    subfield_count = meta[18];
    if (record_count > MAX_RECORDS - 1 || shot_count > MAX_SHOTS - 1 || subfield_count > MAX_SUBFIELDS - 1
        || ring_word_count > MAX_RING_WORDS - 1 || ring_word_count < 1 || lane_count[0] > MAX_LANE_SHOTS - 1
        || meta[10] != 0 || meta[11] != 0 || event_count > 3) begin
      report_error("case is larger than the bench's arrays or has more events than it handles");
      finish_run();
    end

    if (record_count > 0)
      records[record_count-1] = '1;
    records[record_count] = '1;
    $readmemh({case_dir, "/records.hex"}, records);
    if ((record_count > 0 && records[record_count-1] === '1) || records[record_count] !== '1)
      report_error("records.hex does not hold the number of records that meta.hex gives");
    foreach (phase_kind[phase])
      phase_kind[phase] = 0;
    marked = 0;
    for (int index = 0; index < record_count; index++) begin
      if (records[index][131] && marked < event_count) begin
        marked++;
        phase_kind[marked] = int'(records[index][151:148]);
      end
    end

    ring_words[ring_word_count-1] = '1;
    ring_words[ring_word_count] = '1;
    $readmemh({case_dir, "/ring.hex"}, ring_words);
    if (ring_words[ring_word_count-1] === '1 || ring_words[ring_word_count] !== '1)
      report_error("ring.hex does not hold the number of words that meta.hex gives");

    if (shot_count > 0)
      shots[shot_count-1] = '1;
    shots[shot_count] = '1;
    $readmemh({case_dir, "/shots.hex"}, shots);
    if ((shot_count > 0 && shots[shot_count-1] === '1) || shots[shot_count] !== '1)
      report_error("shots.hex does not hold the number of shots that meta.hex gives");

    if (subfield_count > 0)
      subfields[subfield_count-1] = '1;
    subfields[subfield_count] = '1;
    $readmemh({case_dir, "/subfields.hex"}, subfields);
    if ((subfield_count > 0 && subfields[subfield_count-1] === '1) || subfields[subfield_count] !== '1)
      report_error("subfields.hex does not hold the number of subfields that meta.hex gives");

    if (lane_count[0] > 0)
      lane0_shots[lane_count[0]-1] = '1;
    lane0_shots[lane_count[0]] = '1;
    $readmemh({case_dir, "/lane0.hex"}, lane0_shots);
    for (int lane = 0; lane < LANES; lane++) begin
      if ((lane_count[lane] > 0 && lane_expected(lane, lane_count[lane] - 1, 0) === '1)
          || lane_expected(lane, lane_count[lane], 0) !== '1)
        report_error($sformatf("lane%0d.hex does not hold the number of shots that meta.hex gives", lane));
    end

    // segments, and the header pair of each subfield with shots
    segment_count = int'(meta[27]);
    if (segment_count > MAX_SEGMENTS - 1) begin
      report_error("segments.hex has more lines than the bench holds");
      finish_run();
    end
    if (segment_count > 0) begin
      if (!need_file("segments.hex") || !need_file("segment_totals.hex") || !need_file("segment_bars.hex"))
        finish_run();
      segments[segment_count-1] = '1;
      segments[segment_count] = '1;
      segment_totals[segment_count-1] = '1;
      segment_totals[segment_count] = '1;
      segment_bars[segment_count-1] = '1;
      segment_bars[segment_count] = '1;
      $readmemh({case_dir, "/segments.hex"}, segments);
      $readmemh({case_dir, "/segment_totals.hex"}, segment_totals);
      $readmemh({case_dir, "/segment_bars.hex"}, segment_bars);
      if (segments[segment_count-1] === '1 || segments[segment_count] !== '1
          || segment_totals[segment_count-1] === '1 || segment_totals[segment_count] !== '1
          || segment_bars[segment_count-1] === '1 || segment_bars[segment_count] !== '1)
        report_error("segments.hex, segment_totals.hex or segment_bars.hex does not hold the number of lines that meta.hex gives");
    end
    header_pairs = 0;
    for (int index = 0; index + 1 < record_count; index++) begin
      if (records[index][129:128] == 2'd1 && records[index + 1][129:128] == 2'd2) begin
        if (header_pairs < MAX_SUBFIELDS)
          header_record[header_pairs] = index;
        header_pairs++;
      end
    end
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment_first(segment) >= subfield_count || segment_pattern(segment) > 11
          || (segment > 0 && segment_first(segment) <= segment_first(segment - 1))
          || int'(segment_totals[segment][23:0]) != segment_shots(segment))
        report_error($sformatf("line %0d of segments.hex or segment_totals.hex does not fit the subfields of the case", segment));
    end
    if ((segment_count > 0 || band_height_events() > 0) && header_pairs != subfield_count)
      report_error($sformatf("the case has %0d header pairs and %0d subfields with shots, so its segments and band-height updates cannot be placed in the stream",
                             header_pairs, subfield_count));
    check_band_height_words();

    two_tables = event_kind == 3 && !events_wait;
    if (two_tables) begin
      if (!need_file("lane0_new.hex"))
        finish_run();
      $readmemh({case_dir, "/lane0_new.hex"}, lane0_new);
    end

    // lane position to drain index, and the lane files against shots.hex
    lane_seen[0] = 0;
    for (int drain = 0; drain < shot_count; drain++) begin
      int lane;
      lane = int'(shots[drain][129:128]);
      if (lane >= LANES || lane_seen[lane] >= lane_count[lane]) begin
        report_error($sformatf("shots.hex line %0d names lane %0d past its count", drain, lane));
        finish_run();
      end
      lane_drain[lane][lane_seen[lane]] = drain;
      if (lane_expected(lane, lane_seen[lane], 0) !== shots[drain][95:0])
        report_error($sformatf("shots.hex line %0d differs from lane%0d.hex line %0d", drain, lane, lane_seen[lane]));
      lane_seen[lane]++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_seen[lane] != lane_count[lane])
        report_error($sformatf("shots.hex gives %0d shots to lane %0d, meta.hex %0d", lane_seen[lane], lane, lane_count[lane]));
    end
    if (error_count != 0)
      finish_run();
  endtask

  // field views

  function automatic string shot_text(logic [95:0] shot);
    return $sformatf("x=%0d y=%0d w=%0d h=%0d shape=%0d settle=%0d exposure=%0d first=%0b last=%0b tag=%0d",
                     $signed(shot[19:0]), $signed(shot[39:20]), shot[51:40], shot[63:52], shot[66:64],
                     shot[78:67], shot[90:79], shot[91], shot[92], shot[95:93]);
  endfunction

  function automatic logic [STATUS_BITS-1:0] status_word(int errors, int dropped, int sweeps, int done,
                                                         bit clamped, bit refused);
    logic [15:0] errors_field;
    logic [15:0] dropped_field;
    logic [15:0] sweeps_field;
    logic [15:0] done_field;
    errors_field = 16'(errors);
    dropped_field = 16'(dropped);
    sweeps_field = 16'(sweeps);
    done_field = 16'(done);
    return {5'b0, refused, clamped, done_field, sweeps_field, dropped_field, errors_field};
  endfunction

  function automatic string status_text(logic [STATUS_BITS-1:0] status);
    return $sformatf("record_errors=%0d dropped_records=%0d extra_sweeps=%0d subfields_done=%0d limit_clamped=%0b shift_refused=%0b zero=%b",
                     status[15:0], status[31:16], status[47:32], status[63:48], status[64], status[65], status[70:66]);
  endfunction

  function automatic int step_class(int step);
    int position;
    if (step <= 1)
      return step;
    position = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (step[bit_index])
        position = bit_index;
    end
    return 2 * position + int'(step[position-1]);
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // reset state seen from the ports

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;
  bit core_checks_on = 0;
  int core_resets = 0;

  // stream state

  bit stream_active = 0;
  int records_taken = 0;
  int headers_taken = 0;
  longint last_header_cycle = 0;
  longint previous_header_cycle = 0;
  longint last_record_cycle = 0;
  int tready_low_cycles = 0;
  int long_stall_held = 0;
  longint last_progress = 0;
  longint stall_origin = 0;
  longint long_stall_end = 0;
  bit long_stall_done = 0;

  // shot scoreboard

  int lane_received [LANES];
  bit lane_prev_valid [LANES];
  bit lane_prev_ready [LANES];
  logic [95:0] lane_prev_data [LANES];
  bit lane_switched [LANES];
  int lane_mismatches [LANES];

  // receiver state: valid in the cycle before, and cycles of valid waiting with ready low
  bit receiver_started [LANES];
  bit receiver_prev_valid [LANES];
  int receiver_waited [LANES];
  int valid_rises_unready [LANES];

  logic [95:0] observed [MAX_SHOTS];
  bit observed_valid [MAX_SHOTS];
  longint shot_cycle [MAX_SHOTS];
  bit entry_used [MAX_SHOTS];
  int next_drain = 0;
  bit prev_known = 0;
  int prev_x = 0;
  int prev_y = 0;

  logic [RING_BITS-1:0] tables_in_force = '0;
  bit tables_known = 0;

  function automatic int shot_phase(int drain);
    return int'(shots[drain][131:130]);
  endfunction

  function automatic int shot_subfield(int drain);
    return int'(shots[drain][147:133]);
  endfunction

  function automatic bit subfield_order_free(int subfield);
    return subfields[subfield][35];
  endfunction

  function automatic void check_exact(int lane, int index, int drain, logic [95:0] seen);
    logic [95:0] mask;
    logic [95:0] expected_old;
    logic [95:0] expected_new;
    bit old_match;
    bit new_match;

    mask = '1;
    if (!tables_before_traffic && shot_phase(drain) == 0)
      mask &= ~TIMING_FIELDS;
    if (follows_order_free(drain))
      mask &= ~SETTLE_FIELD;
    if ($isunknown(seen & mask))
      report_error($sformatf("lane %0d shot %0d has unknown bits: %h", lane, index, seen));

    expected_old = lane_expected(lane, index, 0);
    old_match = (seen & mask) === (expected_old & mask);
    if (!two_tables) begin
      if (!old_match) begin
        lane_mismatches[lane]++;
        report_error($sformatf("lane %0d shot %0d (drain %0d, subfield %0d, phase %0d) expected %s observed %s",
                               lane, index, drain, shot_subfield(drain), shot_phase(drain),
                               shot_text(expected_old), shot_text(seen)));
      end
      return;
    end

    // each lane switches from the old tables to the new ones once
    expected_new = lane_expected(lane, index, 1);
    new_match = (seen & mask) === (expected_new & mask);
    if (!lane_switched[lane] && !old_match && new_match)
      lane_switched[lane] = 1;
    if ((lane_switched[lane] && !new_match) || (!old_match && !new_match)) begin
      lane_mismatches[lane]++;
      report_error($sformatf("lane %0d shot %0d (drain %0d) expected %s with the old tables or %s with the new ones (switched %0b) observed %s",
                             lane, index, drain, shot_text(expected_old), shot_text(expected_new),
                             lane_switched[lane], shot_text(seen)));
    end
  endfunction

  function automatic bit core_reset_kind(int kind);
    return kind == 1 || kind == 4 || kind == 6;
  endfunction

  function automatic bit follows_order_free(int drain);
    return drain > 0 && !subfield_order_free(shot_subfield(drain)) && subfield_order_free(shot_subfield(drain - 1));
  endfunction

  function automatic int expected_settle(int drain, int x, int y);
    int subfield;
    int step;
    int settle;
    subfield = shot_subfield(drain);
    if (prev_known)
      step = absolute(x - prev_x) > absolute(y - prev_y) ? absolute(x - prev_x) : absolute(y - prev_y);
    settle = int'(tables_in_force[12 * (prev_known ? step_class(step) : 31) +: 12]);
    if (drain == int'(subfields[subfield][31:16]))
      settle += int'(tables_in_force[768 + 12 * int'(subfields[subfield][38:36]) +: 12]);
    return settle > 4095 ? 4095 : settle;
  endfunction

  // order-free subfields are matched as a multiset and their settle is recomputed in drain order
  function automatic void check_order_free(int drain);
    int subfield;
    int first;
    int count;
    int found;
    int settle;
    int entry_x;
    int entry_y;
    logic [95:0] seen;

    seen = observed[drain];
    subfield = shot_subfield(drain);
    count = int'(subfields[subfield][15:0]);
    first = int'(subfields[subfield][31:16]);
    found = -1;
    for (int entry = first; entry < first + count; entry++) begin
      if (!entry_used[entry] && (shots[entry][95:0] & ~ORDER_FIELDS) === (seen & ~ORDER_FIELDS)) begin
        found = entry;
        break;
      end
    end
    if (found < 0) begin
      report_error($sformatf("drain %0d (order-free subfield %0d) matches no unused expected shot: %s",
                             drain, subfield, shot_text(seen)));
      prev_known = 0;
      return;
    end
    entry_used[found] = 1;

    entry_x = int'($signed(shots[found][111:96]));
    entry_y = int'($signed(shots[found][127:112]));
    if (!tables_known) begin
      report_error("order-free subfield with unknown tables: settle cannot be recomputed");
    end else begin
      settle = expected_settle(drain, entry_x, entry_y);
      if (int'(seen[78:67]) != settle || seen[91] !== (drain == first) || seen[92] !== (drain == first + count - 1))
        report_error($sformatf("drain %0d (order-free subfield %0d): expected settle=%0d first=%0b last=%0b observed %s",
                               drain, subfield, settle, drain == first, drain == first + count - 1, shot_text(seen)));
    end
    prev_x = entry_x;
    prev_y = entry_y;
    prev_known = 1;
  endfunction

  function automatic void advance_drain_order();
    while (next_drain < shot_count && observed_valid[next_drain]) begin
      if (next_drain > 0 && shot_phase(next_drain) != shot_phase(next_drain - 1)
          && core_reset_kind(phase_kind[shot_phase(next_drain)]))
        prev_known = 0;
      if (subfield_order_free(shot_subfield(next_drain))) begin
        check_order_free(next_drain);
      end else begin
        int x;
        int y;
        x = int'($signed(shots[next_drain][111:96]));
        y = int'($signed(shots[next_drain][127:112]));
        if (follows_order_free(next_drain) && int'(observed[next_drain][78:67]) != expected_settle(next_drain, x, y))
          report_error($sformatf("drain %0d after an order-free subfield: expected settle=%0d observed %s",
                                 next_drain, expected_settle(next_drain, x, y), shot_text(observed[next_drain])));
        prev_x = x;
        prev_y = y;
        prev_known = 1;
      end
      next_drain++;
    end
  endfunction

  function automatic void take_shot(int lane, logic [95:0] seen);
    int index;
    int drain;
    index = lane_received[lane];
    if (index >= lane_count[lane]) begin
      report_error($sformatf("lane %0d delivered a shot past its %0d expected: %s", lane, lane_count[lane], shot_text(seen)));
      return;
    end
    drain = lane_drain[lane][index];
    observed[drain] = seen;
    observed_valid[drain] = 1;
    shot_cycle[drain] = core_cycle;
    if (!subfield_order_free(shot_subfield(drain)))
      check_exact(lane, index, drain, seen);
    else if ($isunknown(seen))
      report_error($sformatf("lane %0d shot %0d has unknown bits: %h", lane, index, seen));
    lane_received[lane]++;
    last_progress = core_cycle;
    advance_drain_order();
  endfunction

  // port checks on every core cycle

  always @(core_sample) begin
    bit must_be_idle;

    if (rst_core_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 1) begin
        core_reset_seen = 1;
        core_checks_on = 1;
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    must_be_idle = (rst_core_n === 1'b0 && core_low_edges >= 1)
                   || (rst_core_n === 1'b1 && core_reset_seen && core_high_edges <= 3);

    if (core_checks_on) begin
      if (s_fig_tready !== 1'b0 && s_fig_tready !== 1'b1)
        report_error("s_fig_tready is unknown after reset");
      if ($isunknown(scan_out))
        report_error("scan_out is unknown after reset");
      if (must_be_idle && s_fig_tready !== 1'b0)
        report_error(rst_core_n === 1'b0
                     ? $sformatf("s_fig_tready is %b at clk_core edge %0d of a core reset", s_fig_tready, core_low_edges)
                     : $sformatf("s_fig_tready is %b at clk_core edge %0d after a core reset, before the fourth", s_fig_tready,
                                 core_high_edges));

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] !== 1'b0 && lane_valid[lane] !== 1'b1)
          report_error($sformatf("m_shot%0d_valid is unknown after reset", lane));
        if (must_be_idle) begin
          if (lane_valid[lane] !== 1'b0)
            report_error($sformatf("m_shot%0d_valid is high during core reset or before the third edge after it", lane));
          lane_prev_valid[lane] = 0;
          continue;
        end
        if (lane_prev_valid[lane] && !lane_prev_ready[lane]) begin
          if (lane_valid[lane] !== 1'b1)
            report_error($sformatf("m_shot%0d_valid fell without a transfer", lane));
          else if (lane_data[lane] !== lane_prev_data[lane])
            report_error($sformatf("m_shot%0d_data changed while stalled: %s then %s", lane,
                                   shot_text(lane_prev_data[lane]), shot_text(lane_data[lane])));
        end
        if (lane_valid[lane] === 1'b1 && !lane_prev_valid[lane] && !lane_ready[lane])
          valid_rises_unready[lane]++;
        if (lane_valid[lane] === 1'b1 && lane_ready[lane])
          take_shot(lane, lane_data[lane]);
        lane_prev_valid[lane] = lane_valid[lane] === 1'b1;
        lane_prev_ready[lane] = lane_ready[lane];
        lane_prev_data[lane] = lane_data[lane];
      end
    end

    if (stream_active && s_fig_tvalid && s_fig_tready === 1'b0)
      tready_low_cycles++;

    // the stream must be held without a break up to the end of the long stall
    if (stream_active && core_cycle < long_stall_end) begin
      if (s_fig_tvalid && s_fig_tready === 1'b0)
        long_stall_held++;
      else
        long_stall_held = 0;
    end
    if (stream_active && core_cycle - last_progress > PROGRESS_LIMIT) begin
      report_error($sformatf("no record taken and no shot delivered for %0d cycles (records taken %0d of %0d, shots %0d of %0d)",
                             PROGRESS_LIMIT, records_taken, record_count, lane_received[0], lane_count[0]));
      finish_run();
    end
    if (error_count > MAX_ERRORS)
      finish_run();
  end

  // the shot valid and s_fig_tready fall as soon as rst_core_n falls
  always @(negedge rst_core_n) begin
    #(OUTPUT_PROBE);
    if (core_checks_on && m_shot0_valid !== 1'b0)
      report_error($sformatf("m_shot0_valid is %b just after rst_core_n fell", m_shot0_valid));
    if (core_checks_on && s_fig_tready !== 1'b0)
      report_error($sformatf("s_fig_tready is %b just after rst_core_n fell", s_fig_tready));
  end

  // ready patterns

  bit stall_mode = 0;

  // The random ready bits come from the bench's own generator, because a seed given to $urandom in
  // one process does not reach the others, and the two seeds of the stalls run would be the same run.
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit low_every(longint time_in_segment, int low_cycles, int period);
    return (time_in_segment % period) < low_cycles;
  endfunction

  // a receiver that raises ready for one cycle once valid has waited for it the given number of cycles
  function automatic bit ready_after_wait(int lane, bit valid_now, int cycles);
    if (receiver_waited[lane] >= cycles) begin
      receiver_waited[lane] = 0;
      return 1'b1;
    end
    if (valid_now)
      receiver_waited[lane]++;
    return 1'b0;
  endfunction

  // segments: low 1, 2 and 3 cycles, low 2 of every 5, random, ready in alternate cycles, ready
  // registered from valid, and ready only after valid has waited 1, 2 or 3 cycles
  function automatic bit ready_pattern(int lane, longint time_since, bit valid_now);
    int segment;
    longint offset;
    segment = int'((time_since / STALL_SEGMENT) % 11);
    offset = time_since % STALL_SEGMENT;
    if (segment < 8 || offset == 0)
      receiver_waited[lane] = 0;
    case (segment)
      0, 1, 2: return !low_every(offset, segment + 1, segment + 4);
      3: return !low_every(offset, 2, 5);
      4: return next_random() % 100 >= 30;
      5: return next_random() % 100 >= 60;
      6: return (offset % 2) == 0;
      7: return receiver_prev_valid[lane];
      default: return ready_after_wait(lane, valid_now, segment - 7);
    endcase
  endfunction

  longint ready_low_cycles [LANES];

  // hand-over sweep: in each subfield from meta word 26 to the one before the last, ready drops for one
  // to three cycles at an offset from the edge at which its last shot would be taken with ready high
  int sweep_first = 0;
  int sweep_next = 0;
  int sweep_low_left = 0;
  int sweep_dips = 0;

  function automatic bit hand_over_ready();
    int step;
    int offset;
    int anchor;
    bit due;
    if (sweep_low_left > 0) begin
      sweep_low_left--;
      return 1'b0;
    end
    if (sweep_next >= subfield_count - 1)
      return 1'b1;
    step = sweep_next - sweep_first;
    offset = HAND_OVER_FIRST_OFFSET + step / HAND_OVER_LENGTHS;
    anchor = int'(subfields[sweep_next][31:16]) + int'(subfields[sweep_next][15:0]) - 1;
    if (offset <= 0)
      due = lane_received[0] >= anchor + offset;
    else
      due = lane_received[0] > anchor && core_cycle >= shot_cycle[anchor] + offset - 1;
    if (!due)
      return 1'b1;
    sweep_low_left = step % HAND_OVER_LENGTHS;
    sweep_next++;
    sweep_dips++;
    return 1'b0;
  endfunction

  // coefficient stalls: ready stays low from the first offer of a marked subfield's first shot. The
  // next header may come up to 16 cycles before ready falls, and the one after it while ready is low.
  int coefficient_stalls = 0;
  int coefficient_stall_left = 0;
  int coefficient_stall_drain = -1;
  longint coefficient_stall_start = 0;
  int coefficient_stall_headers = 0;
  int coefficient_stall_earliest = COEFFICIENT_STALL_CYCLES;
  int coefficient_stall_latest = -COEFFICIENT_STALL_CYCLES;
  int coefficient_stall_least_margin = COEFFICIENT_STALL_CYCLES;

  function automatic bit coefficient_stall_ready(bit valid_now);
    int drain;
    int subfield;
    if (coefficient_stall_left > 0) begin
      coefficient_stall_left--;
      if (coefficient_stall_left == 0)
        end_coefficient_stall();
      return 1'b0;
    end
    if (!valid_now || lane_received[0] >= lane_count[0])
      return 1'b1;
    drain = lane_drain[0][lane_received[0]];
    subfield = shot_subfield(drain);
    if (!subfields[subfield][41] || int'(subfields[subfield][31:16]) != drain || drain == coefficient_stall_drain)
      return 1'b1;
    coefficient_stall_drain = drain;
    coefficient_stalls++;
    coefficient_stall_left = COEFFICIENT_STALL_CYCLES - 1;
    coefficient_stall_start = core_cycle;
    coefficient_stall_headers = headers_taken;
    return 1'b0;
  endfunction

  function automatic void end_coefficient_stall();
    int taken;
    int margin;
    int offset;
    taken = headers_taken - coefficient_stall_headers;
    margin = int'(core_cycle - last_record_cycle);
    offset = int'(previous_header_cycle - coefficient_stall_start);
    if (taken < 1 || taken > 2 || offset < -COEFFICIENT_STALL_MARGIN || margin < COEFFICIENT_STALL_MARGIN)
      report_error($sformatf("coefficient stall %0d: %0d header records taken while ready was low, the one before the last %0d cycles after ready fell, the last record %0d cycles before ready rose (1 or 2, at least -%0d and at least %0d wanted)",
                             coefficient_stalls, taken, offset, margin, COEFFICIENT_STALL_MARGIN,
                             COEFFICIENT_STALL_MARGIN));
    if (offset < coefficient_stall_earliest)
      coefficient_stall_earliest = offset;
    if (offset > coefficient_stall_latest)
      coefficient_stall_latest = offset;
    if (margin < coefficient_stall_least_margin)
      coefficient_stall_least_margin = margin;
  endfunction

  // one long stall fills the queue, so that backpressure reaches the figure stream
  always @(negedge clk_core) begin
    if (stall_mode && !long_stall_done && lane_received[0] >= LONG_STALL_AFTER) begin
      long_stall_done = 1;
      long_stall_end = core_cycle + LONG_STALL_CYCLES;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bit ready;
      bit valid_now;
      valid_now = lane_valid[lane] === 1'b1;
      if (!stall_mode && sweep_first > 0)
        ready = hand_over_ready() & coefficient_stall_ready(valid_now);
      else if (!stall_mode)
        ready = coefficient_stall_ready(valid_now);
      else if (!receiver_started[lane])
        ready = 1'b0;
      else if (core_cycle < long_stall_end)
        ready = 1'b0;
      else
        ready = ready_pattern(lane, core_cycle - stall_origin, valid_now);
      if (stream_active && !ready)
        ready_low_cycles[lane]++;
      receiver_prev_valid[lane] = valid_now;
      if (valid_now)
        receiver_started[lane] = 1;
      lane_ready[lane] <= ready;
    end
  end

  // register ring master

  logic [RING_BITS-1:0] chain_model = '0;
  logic [RING_BITS-1:0] chain_known = '0;
  bit ring_busy = 0;
  bit bench_refused = 0;
  int next_ring_word = 0;
  bit next_word_shifted = 0;

  // reads ring_do before each shift edge and checks every bit whose value the bench knows
  task automatic ring_shift_bits(input int count, input logic [RING_BITS-1:0] word_in,
                                 output logic [RING_BITS-1:0] word_out);
    int mismatches;
    mismatches = 0;
    word_out = '0;
    for (int step = 0; step < count; step++) begin
      @(negedge clk_ring);
      word_out[RING_BITS-1-step] = ring_do;
      if (chain_known[RING_BITS-1] && ring_do !== chain_model[RING_BITS-1]) begin
        mismatches++;
        if (mismatches <= 4)
          report_error($sformatf("ring_do read %b for chain bit %0d, expected %b", ring_do, RING_BITS - 1 - step,
                                 chain_model[RING_BITS-1]));
      end
      ring_di = word_in[RING_BITS-1-step];
      ring_shift = 1'b1;
      chain_model = {chain_model[RING_BITS-2:0], word_in[RING_BITS-1-step]};
      chain_known = {chain_known[RING_BITS-2:0], 1'b1};
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_di = 1'b0;
    if (mismatches > 4)
      report_error($sformatf("%0d ring_do bits differed from the chain's known contents", mismatches));
  endtask

  // status bits are shifted in as ones, so a capture that loads nothing is seen
  function automatic logic [RING_BITS-1:0] with_sentinel(logic [RING_BITS-1:0] word);
    return {{STATUS_BITS{1'b1}}, word[STATUS_LSB-1:0]};
  endfunction

  task automatic ring_load(input logic [RING_BITS-1:0] word);
    logic [RING_BITS-1:0] unused_read;
    ring_shift_bits(RING_BITS, with_sentinel(word), unused_read);
  endtask

  // a refused shift leaves the chain as it is, so ring_do must hold its value
  task automatic ring_refused_shift(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk_ring);
      if (chain_known[RING_BITS-1] && ring_do !== chain_model[RING_BITS-1])
        report_error("ring_do moved during a shift that a pending request must refuse");
      ring_di = ~chain_model[0];
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_di = 1'b0;
    bench_refused = 1;
  endtask

  task automatic ring_request(input bit capture, input int refused_cycles, input int wait_cycles);
    @(negedge clk_ring);
    if (capture)
      ring_capture = 1'b1;
    else
      ring_update = 1'b1;
    if (refused_cycles > 0) begin
      ring_refused_shift(refused_cycles);
    end else begin
      repeat (2) @(negedge clk_ring);
    end
    ring_capture = 1'b0;
    ring_update = 1'b0;
    repeat (wait_cycles) @(negedge clk_ring);
    if (capture) begin
      chain_known[RING_BITS-1:STATUS_LSB] = '0;
    end else begin
      if (chain_known[STATUS_LSB-1:0] !== {STATUS_LSB{1'b1}})
        report_error("bench error: update of a chain whose write fields are not known");
      tables_in_force = chain_model;
      tables_known = 1;
    end
  endtask

  // the second request rises one ring cycle after the first, while the first is surely pending
  task automatic ring_request_during_other(input bit capture_first);
    @(negedge clk_ring);
    if (capture_first)
      ring_capture = 1'b1;
    else
      ring_update = 1'b1;
    @(negedge clk_ring);
    if (capture_first)
      ring_update = 1'b1;
    else
      ring_capture = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    repeat (REQUEST_CYCLES) @(negedge clk_ring);
    if (capture_first) begin
      chain_known[RING_BITS-1:STATUS_LSB] = '0;
    end else begin
      tables_in_force = chain_model;
      tables_known = 1;
    end
  endtask

  task automatic ring_read_status(input bit full, output logic [STATUS_BITS-1:0] status);
    logic [RING_BITS-1:0] read_word;
    if (full)
      ring_shift_bits(RING_BITS, with_sentinel(tables_in_force), read_word);
    else
      ring_shift_bits(STATUS_BITS, '0, read_word);
    status = read_word[RING_BITS-1:STATUS_LSB];
    if ($isunknown(status))
      report_error($sformatf("captured status has unknown bits: %b", status));
  endtask

  function automatic logic [STATUS_BITS-1:0] final_status();
    return status_word(meta[20], meta[21], meta[22], meta[23], meta[24][0], meta[25][0] | bench_refused);
  endfunction

  // a capture during traffic sees counts between zero and the final ones
  function automatic void check_status_bounds(logic [STATUS_BITS-1:0] status, string where);
    logic [STATUS_BITS-1:0] limit;
    limit = final_status();
    if (status[70:66] !== 5'b0 || status[65] !== bench_refused || status[64] > limit[64]
        || status[15:0] > limit[15:0] || status[31:16] > limit[31:16] || status[47:32] > limit[47:32]
        || status[63:48] > limit[63:48])
      report_error($sformatf("%s: status %s lies outside zero to the final %s", where, status_text(status), status_text(limit)));
  endfunction

  function automatic void check_status(logic [STATUS_BITS-1:0] status, logic [STATUS_BITS-1:0] expected, string where);
    if (status !== expected)
      report_error($sformatf("%s: status %s, expected %s", where, status_text(status), status_text(expected)));
  endfunction

  // Once the buffer-full rule fires in a subfield, which sweep a later figure joins depends on
  // timing, and so does the number of extra sweeps. In such a case the count must still hold one
  // sweep for each order-free subfield, and every other field is exact.
  function automatic void check_final_status(logic [STATUS_BITS-1:0] status);
    logic [STATUS_BITS-1:0] expected;
    int order_free;
    expected = final_status();
    if (meta[19][0]) begin
      order_free = 0;
      for (int subfield = 0; subfield < subfield_count; subfield++)
        order_free += int'(subfield_order_free(subfield));
      if (int'(status[47:32]) < order_free)
        report_error($sformatf("final capture: extra_sweeps %0d, fewer than the %0d order-free subfields",
                               int'(status[47:32]), order_free));
      status[47:32] = expected[47:32];
    end
    check_status(status, expected, "final capture");
  endfunction

  function automatic bit chain_holds(logic [RING_BITS-1:0] word);
    return chain_known[STATUS_LSB-1:0] === {STATUS_LSB{1'b1}} && chain_model[STATUS_LSB-1:0] === word[STATUS_LSB-1:0];
  endfunction

  // a full read that shifts in the write fields of the next update, so that the update needs no shift
  task automatic ring_read_status_loading(input logic [RING_BITS-1:0] word, output logic [STATUS_BITS-1:0] status);
    logic [RING_BITS-1:0] read_word;
    ring_shift_bits(RING_BITS, with_sentinel(word), read_word);
    status = read_word[RING_BITS-1:STATUS_LSB];
    if ($isunknown(status))
      report_error($sformatf("captured status has unknown bits: %b", status));
  endtask

  task automatic ring_lock();
    wait (!ring_busy);
    ring_busy = 1;
  endtask

  task automatic ring_unlock();
    ring_busy = 0;
  endtask

  // events

  // shot counts at the end of phases 0, 1 and 2
  function automatic int phase_word(int phase);
    return phase < 2 ? 12 + 3 * phase : 28;
  endfunction

  task automatic wait_for_phase(int phase);
    int needed [LANES];
    for (int lane = 0; lane < LANES; lane++)
      needed[lane] = int'(meta[phase_word(phase) + lane]);
    wait (lane_received[0] >= needed[0]);
  endtask

  task automatic ring_update_next();
    if (next_ring_word >= ring_word_count) begin
      report_error("an update event has no ring word left");
      return;
    end
    if (!next_word_shifted || !chain_holds(ring_words[next_ring_word]))
      ring_load(ring_words[next_ring_word]);
    ring_request(0, 0, REQUEST_CYCLES);
    next_ring_word++;
    next_word_shifted = 0;
  endtask

  // a capture is cut by a ring reset before its acknowledge can reach the ring side. a shift held
  // through the first two edges after the reset must be ignored and one on the third edge is taken.
  // the next capture rises on the fourth edge, because request inputs sample into flops that reset to 1.
  task automatic ring_reset_event();
    logic [STATUS_LSB-1:0] write_fields;
    logic [STATUS_BITS-1:0] status;
    ring_lock();
    write_fields = chain_model[STATUS_LSB-1:0];
    @(negedge clk_ring);
    ring_capture = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    ring_di = 1'b1;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    bench_refused = 0;
    repeat (2) @(negedge clk_ring);
    if (chain_model[STATUS_LSB-1:0] !== write_fields)
      report_error("bench error: chain model changed during the ring reset");
    ring_di = 1'b0;
    chain_model = {chain_model[RING_BITS-2:0], 1'b0};
    chain_known = {chain_known[RING_BITS-2:0], 1'b1};
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_capture = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_capture = 1'b0;
    repeat (REQUEST_CYCLES) @(negedge clk_ring);
    chain_known[RING_BITS-1:STATUS_LSB] = '0;
    ring_read_status(1, status);
    check_status_bounds(status, "capture in the first cycle after a ring reset");
    ring_unlock();
  endtask

  // a shift held through a ring reset with no request pending moves nothing, also on the first two
  // edges after the reset ends
  task automatic ring_reset_during_shift();
    logic [STATUS_BITS-1:0] status;
    ring_lock();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_shift = 1'b1;
    ring_di = 1'b1;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    bench_refused = 0;
    repeat (2) @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_di = 1'b0;
    repeat (2) @(negedge clk_ring);
    ring_read_status(1, status);
    ring_unlock();
  endtask

  task automatic ring_update_event();
    logic [STATUS_BITS-1:0] status;
    ring_lock();
    ring_update_next();
    ring_request(1, 0, REQUEST_CYCLES);
    ring_read_status(0, status);
    check_status_bounds(status, "capture during traffic");
    ring_unlock();
  endtask

  // the ring keeps shifting through the core reset and then writes the limits again, and the final
  // read checks the chain. the marked record is presented once the reset has acted.
  task automatic core_reset_event(logic [RECORD_BITS-1:0] line);
    fork
      begin
        ring_lock();
        ring_load(tables_in_force);
        wait (core_resets > 0);
        ring_request(0, 0, REQUEST_CYCLES);
        ring_unlock();
      end
    join_none
    repeat (100) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    s_fig_tdata = line[127:0];
    s_fig_tuser = line[129:128];
    s_fig_tlast = line[130];
    s_fig_tvalid = 1'b1;
    repeat (22) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_resets++;
  endtask

  // The marked record is presented on a falling edge of clk_core with s_fig_tready high, and rst_core_n
  // falls half a low phase later, so the next rising edge meets the record with the core in reset. A
  // transfer on that edge counts as taken, as it does for the decompressor, and the stream goes on.
  bit reset_took_record = 0;

  task automatic core_reset_presented_event(logic [RECORD_BITS-1:0] line);
    @(negedge clk_core);
    if (s_fig_tready !== 1'b1)
      report_error("s_fig_tready is low before the core reset that must meet a presented record");
    s_fig_tdata = line[127:0];
    s_fig_tuser = line[129:128];
    s_fig_tlast = line[130];
    s_fig_tvalid = 1'b1;
    #(core_low / 2.0);
    rst_core_n = 1'b0;
    @(core_sample);
    reset_took_record = s_fig_tready === 1'b1;
    @(negedge clk_core);
    if (reset_took_record) begin
      records_taken++;
      s_fig_tvalid = 1'b0;
    end
    repeat (21) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_resets++;
  endtask

  // The next ring word is shifted in and its update requested while the core is in reset, and the reset
  // is released only after the request has risen, so that the core carries it out as it leaves reset.
  task automatic core_reset_update_event(logic [RECORD_BITS-1:0] line);
    logic [RING_BITS-1:0] word;
    if (next_ring_word >= ring_word_count) begin
      report_error("a core reset with an update has no ring word left");
      return;
    end
    word = ring_words[next_ring_word];
    next_ring_word++;
    ring_lock();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    s_fig_tdata = line[127:0];
    s_fig_tuser = line[129:128];
    s_fig_tlast = line[130];
    s_fig_tvalid = 1'b1;
    ring_load(word);
    @(negedge clk_ring);
    ring_update = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_update = 1'b0;
    repeat (4) @(negedge clk_ring);
    tables_in_force = word;
    tables_known = 1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_resets++;
    fork
      begin
        repeat (REQUEST_CYCLES) @(negedge clk_ring);
        ring_unlock();
      end
    join_none
  endtask

  // a capture requested while the core is in reset is acknowledged without a snapshot after it, and
  // loads the cleared status however much was counted before
  task automatic capture_during_core_reset();
    logic [STATUS_BITS-1:0] status;
    if (meta[23] == 0) begin
      report_error("the case retires no set before the last core reset, so a capture of the cleared status shows nothing");
      return;
    end
    ring_lock();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    ring_capture = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_capture = 1'b0;
    repeat (4) @(negedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_resets++;
    repeat (REQUEST_CYCLES) @(negedge clk_ring);
    chain_known[RING_BITS-1:STATUS_LSB] = '0;
    ring_read_status(0, status);
    check_status(status, status_word(0, 0, 0, 0, 0, bench_refused), "capture requested during a core reset");
    ring_unlock();
  endtask

  // An update with clamping limits and a capture rise on the same ring edge during a core reset. The
  // core carries out the update as it leaves reset, which sets limit_clamped, and answers the capture
  // without a snapshot, so that capture loads the cleared status and only the next one shows the flag.
  // The reset is released just after a ring edge, so that the first core cycles after it fall well
  // before the next ring edge.
  task automatic update_and_capture_during_core_reset();
    logic [RING_BITS-1:0] clamp_word;
    logic [STATUS_BITS-1:0] status;
    clamp_word = tables_in_force;
    clamp_word[864 +: 12] = 12'd0;
    clamp_word[876 +: 12] = 12'd4095;
    ring_lock();
    ring_load(clamp_word);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    ring_update = 1'b1;
    ring_capture = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_update = 1'b0;
    ring_capture = 1'b0;
    repeat (4) @(negedge clk_ring);
    @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_resets++;
    tables_in_force = clamp_word;
    repeat (REQUEST_CYCLES) @(negedge clk_ring);
    chain_known[RING_BITS-1:STATUS_LSB] = '0;
    ring_read_status(0, status);
    check_status(status, status_word(0, 0, 0, 0, 0, bench_refused),
                 "capture requested with a clamping update during a core reset");
    ring_request(1, 0, REQUEST_CYCLES);
    ring_read_status(0, status);
    check_status(status, status_word(0, 0, 0, 0, 1, bench_refused),
                 "capture after the clamping update carried out as the core left reset");
    ring_unlock();
  endtask

  task automatic run_event(int phase);
    if (events_wait)
      wait_for_phase(phase - 1);
    case (phase_kind[phase])
      2: begin
        if (events_wait)
          ring_reset_event();
        else
          fork
            ring_reset_event();
          join_none
      end
      3: begin
        if (events_wait) begin
          ring_lock();
          ring_update_next();
          ring_unlock();
        end else begin
          fork
            ring_update_event();
          join_none
        end
      end
      default: report_error($sformatf("event kind %0d is not known to the bench", phase_kind[phase]));
    endcase
  endtask

  // record stream

  // A record presented away from a falling clk_core edge can meet the rising edge after the bench's
  // sample, where the block takes it unseen and the bench presents it again, so such a record ends the run.
  int stream_record = -1;

  always @(s_fig_tvalid or s_fig_tdata or s_fig_tuser or s_fig_tlast) begin
    if (s_fig_tvalid === 1'b1 && $realtime != core_fall_time) begin
      report_error($sformatf("%s presented %0.0f ps after a falling clk_core edge instead of at the edge",
                             stream_record < 0 ? "a record outside the case" : $sformatf("record %0d of %s", stream_record, test_name),
                             ($realtime - core_fall_time) * 1000.0));
      finish_run();
    end
  end

  task automatic present_record(logic [RECORD_BITS-1:0] line);
    s_fig_tdata = line[127:0];
    s_fig_tuser = line[129:128];
    s_fig_tlast = line[130];
    s_fig_tvalid = 1'b1;

    // the transfer is judged from the ports alone, because the port checks wake on the same event in
    // no fixed order and their state may still be that of the cycle before
    do
      @(core_sample);
    while (s_fig_tready !== 1'b1);
    records_taken++;
    if (line[129:128] == 2'd1) begin
      headers_taken++;
      previous_header_cycle = last_header_cycle;
      last_header_cycle = core_cycle;
    end
    last_record_cycle = core_cycle;
    last_progress = core_cycle;
    @(negedge clk_core);
    s_fig_tvalid = 1'b0;
  endtask

  task automatic run_stream();
    int phase;
    phase = 0;
    @(negedge clk_core);
    stream_active = 1;
    last_progress = core_cycle;
    stall_origin = core_cycle;
    for (int index = 0; index < record_count; index++) begin
      logic [RECORD_BITS-1:0] line;
      int idle;
      line = records[index];
      stream_record = index;
      while (next_boundary < segment_count && boundary_record(next_boundary) <= index) begin
        if (boundary_record(next_boundary) == index)
          segment_boundary(next_boundary);
        next_boundary++;
      end
      if (line[131]) begin
        phase++;
        if (phase_kind[phase] == 1) begin
          if (events_wait)
            wait_for_phase(phase - 1);
          @(negedge clk_core);
          core_reset_event(line);
        end else if (phase_kind[phase] == 4) begin
          if (events_wait)
            wait_for_phase(phase - 1);
          core_reset_update_event(line);
        end else if (phase_kind[phase] == 6) begin
          if (events_wait)
            wait_for_phase(phase - 1);
          core_reset_presented_event(line);
        end else if (phase_kind[phase] == 5) begin
          if (events_wait)
            wait_for_phase(phase - 1);
          band_height_update(index);
        end else begin
          run_event(phase);
          if (events_wait)
            @(negedge clk_core);
        end
        last_progress = core_cycle;
      end
      idle = int'(line[147:132]);
      if (idle > 0) begin
        s_fig_tvalid = 1'b0;
        repeat (idle) @(negedge clk_core);
      end
      if (line[131] && phase_kind[phase] == 6 && reset_took_record) begin
        $display("core reset: the marked record was taken on the first clk_core edge of the reset");
      end else if (line[131] && core_reset_kind(phase_kind[phase])) begin
        longint release_cycle;
        release_cycle = core_cycle;
        present_record(line);
        $display("core reset: the marked record was taken %0d cycles after the reset was released",
                 core_cycle - release_cycle);
      end else begin
        present_record(line);
      end
    end
    for (; next_boundary < segment_count; next_boundary++) begin
      if (boundary_record(next_boundary) >= record_count)
        segment_boundary(next_boundary);
    end
    wait (lane_received[0] >= lane_count[0]);
    stream_active = 0;
  endtask

  // segments

  function automatic int segment_first(int segment);
    return int'(segments[segment][15:0]);
  endfunction

  function automatic int segment_end(int segment);
    return segment + 1 < segment_count ? segment_first(segment + 1) : subfield_count;
  endfunction

  function automatic int segment_pattern(int segment);
    return int'(segments[segment][23:16]);
  endfunction

  function automatic int segment_shots(int segment);
    int total;
    total = 0;
    for (int subfield = segment_first(segment); subfield < segment_end(segment); subfield++)
      total += int'(subfields[subfield][15:0]);
    return total;
  endfunction

  function automatic string segment_name(int segment);
    string pattern;
    case (segment_pattern(segment))
      0: pattern = "workload";
      1: pattern = "tall";
      2: pattern = "v1";
      3: pattern = "v2";
      4: pattern = "contacts";
      5: pattern = "limit_h_3000";
      6: pattern = "limit_h_1";
      7: pattern = "two_shot";
      8: pattern = "mixed_ends_arrival";
      9: pattern = "mixed_ends_continuing";
      10: pattern = "one_row";
      default: pattern = "one_row_all_bands";
    endcase
    return {pattern, segments[segment][24] ? "_double" : "_single"};
  endfunction

  // the record after the header pair of the segment's first subfield, -1 for a segment that starts the case
  function automatic int boundary_record(int segment);
    if (segment_first(segment) == 0)
      return -1;
    return header_record[segment_first(segment)] + 2;
  endfunction

  function automatic int band_height_events();
    int count;
    count = 0;
    for (int phase = 1; phase <= event_count; phase++)
      count += int'(phase_kind[phase] == 5);
    return count;
  endfunction

  // each word of a band-height update changes double_bands alone against the word before it
  function automatic void check_band_height_words();
    int word;
    word = tables_before_traffic ? 1 : 0;
    for (int phase = 1; phase <= event_count; phase++) begin
      if (phase_kind[phase] == 5) begin
        if (word == 0 || word >= ring_word_count)
          report_error($sformatf("the band-height update of phase %0d has no known word before it or no word of its own", phase));
        else if (ring_words[word][DOUBLE_BANDS_BIT-1:0] !== ring_words[word-1][DOUBLE_BANDS_BIT-1:0]
                 || ring_words[word][DOUBLE_BANDS_BIT] === ring_words[word-1][DOUBLE_BANDS_BIT])
          report_error($sformatf("ring word %0d of a band-height update differs from the word before it in more than double_bands", word));
      end
      if (phase_kind[phase] >= 3)
        word++;
    end
  endfunction

  // The stream stops at the marked record while the subfields before it drain, and the record is
  // presented only after the update has completed, so that the subfield it opens or continues has a
  // known band height. The update must meet shots still in the block.
  task automatic band_height_update(int marked);
    int opened;
    int earlier;
    int delivered;
    if (next_ring_word >= ring_word_count) begin
      report_error("a band-height update has no ring word left");
      return;
    end
    opened = 0;
    while (opened < subfield_count && header_record[opened] < marked)
      opened++;
    earlier = opened < subfield_count ? int'(subfields[opened][31:16]) : shot_count;
    ring_lock();
    if (!chain_holds(ring_words[next_ring_word]))
      ring_load(ring_words[next_ring_word]);
    delivered = 0;
    for (int lane = 0; lane < LANES; lane++)
      delivered += lane_received[lane];
    ring_request(0, 0, REQUEST_CYCLES);
    next_ring_word++;
    next_word_shifted = 0;
    ring_unlock();
    @(negedge clk_core);
    $display("band-height update to %s bands at record %0d: requested with %0d of the %0d shots of the subfields opened before it delivered",
             tables_in_force[DOUBLE_BANDS_BIT] ? "double" : "single", marked, delivered, earlier);
    if (delivered >= earlier && !events_wait)
      report_error($sformatf("the band-height update at record %0d met a block with no shot left to deliver", marked));
  endtask

  // The stream is held after the header pair of a segment's first subfield until every shot before that
  // subfield has left. The subfield cannot end a sweep before its figures come, so a capture then holds
  // the extra sweeps of the segments before it exactly. The read shifts in the next update's word.
  task automatic segment_boundary(int segment);
    int needed [LANES];
    logic [STATUS_BITS-1:0] status;
    logic [RING_BITS-1:0] word;
    for (int lane = 0; lane < LANES; lane++)
      needed[lane] = 0;
    for (int drain = 0; drain < int'(subfields[segment_first(segment)][31:16]); drain++)
      needed[int'(shots[drain][129:128])]++;
    for (int lane = 0; lane < LANES; lane++)
      wait (lane_received[lane] >= needed[lane]);
    repeat (64) @(negedge clk_core);
    word = next_ring_word < ring_word_count ? ring_words[next_ring_word] : tables_in_force;
    ring_lock();
    ring_request(1, 0, REQUEST_CYCLES);
    ring_read_status_loading(word, status);
    next_word_shifted = next_ring_word < ring_word_count;
    ring_unlock();
    // the capture ends on a clk_ring edge, so the stream resumes on a falling clk_core edge
    @(negedge clk_core);
    check_status_bounds(status, $sformatf("capture before segment %0d", segment));
    segment_start_sweeps[segment] = int'(status[47:32]);
    last_progress = core_cycle;
  endtask

  // The rate window runs as in workload, from the first shot of the segment's second subfield to the
  // first shot of its last, over the shots of the subfields in between, so that a band-height change
  // and the hold before each segment fall outside it.
  function automatic void report_segment(int segment, int sweeps_after);
    string name;
    int first;
    int stop;
    int count;
    int first_drain;
    int sweeps;
    int model_sweeps;
    int floor;
    bit order_free;
    longint settle_total;
    longint model_settle;

    name = segment_name(segment);
    first = segment_first(segment);
    stop = segment_end(segment);
    count = segment_shots(segment);
    first_drain = int'(subfields[first][31:16]);
    order_free = 0;
    for (int subfield = first; subfield < stop; subfield++) begin
      order_free |= subfield_order_free(subfield);
      $display("segment %s, %s", name, subfield_text(subfield));
    end
    $display("segment %s: subfields %0d to %0d, %0d shots", name, first, stop - 1, count);

    sweeps = sweeps_after - segment_start_sweeps[segment];
    model_sweeps = int'(segment_totals[segment][31:24]);
    $display("FIGURE %s_extra_sweeps %0d", name, sweeps);
    if (sweeps != model_sweeps && !order_free)
      report_error($sformatf("segment %s made %0d extra sweeps, the model %0d", name, sweeps, model_sweeps));

    if (segment_pattern(segment) <= 4 || segment_pattern(segment) >= 7) begin
      longint window_first;
      longint window_last;
      longint delivered;
      longint rate;
      longint drain_cycles;
      if (stop - first < 3) begin
        report_error($sformatf("segment %s has fewer than three subfields, so its rate cannot be measured", name));
        return;
      end
      window_first = subfield_first_cycle(first + 1);
      window_last = subfield_first_cycle(stop - 1) - 1;
      delivered = 0;
      for (int subfield = first + 1; subfield < stop - 1; subfield++)
        delivered += int'(subfields[subfield][15:0]);
      drain_cycles = 0;
      for (int subfield = first; subfield < stop; subfield++) begin
        if (int'(subfields[subfield][15:0]) == FULL_SUBFIELD
            && subfield_last_cycle(subfield) - subfield_first_cycle(subfield) + 1 > drain_cycles)
          drain_cycles = subfield_last_cycle(subfield) - subfield_first_cycle(subfield) + 1;
      end
      rate = (1000 * delivered) / (window_last - window_first + 1);
      $display("FIGURE %s_shots_per_kcycle %0d", name, rate);
      $display("FIGURE %s_cycles %0d", name, window_last - window_first + 1);
      if (drain_cycles > 0)
        $display("FIGURE %s_drain_cycles %0d", name, drain_cycles);
      floor = segment_bars[segment] != 0 ? int'(segment_bars[segment])
              : (segment_pattern(segment) == 1 ? TALL_FLOOR_PER_KCYCLE : 0);
      if (rate < floor)
        report_error($sformatf("segment %s: %0d shots per 1000 cycles over %0d cycles, below the floor of %0d",
                               name, rate, window_last - window_first + 1, floor));
    end

    if (segments[segment][26]) begin
      settle_total = 0;
      for (int drain = first_drain; drain < first_drain + count; drain++)
        settle_total += longint'(observed[drain][78:67]);
      model_settle = longint'(segment_totals[segment][63:32]);
      $display("FIGURE %s_mean_settle_ns %0.2f", name, real'(settle_total) / real'(count));
      $display("segment %s: mean settle %0.2f ns per shot, the model's %0.2f ns", name,
               real'(settle_total) / real'(count), real'(model_settle) / real'(count));
      if (settle_total != model_settle)
        report_error($sformatf("segment %s: settle sums to %0d ns over its shots, the model's to %0d ns",
                               name, settle_total, model_settle));
    end
  endfunction

  function automatic void report_segments();
    for (int segment = 0; segment < segment_count; segment++)
      report_segment(segment, segment + 1 < segment_count ? segment_start_sweeps[segment + 1] : final_sweeps);
  endfunction

  function automatic longint subfield_first_cycle(int subfield);
    longint low;
    int first;
    first = int'(subfields[subfield][31:16]);
    low = shot_cycle[first];
    for (int drain = first; drain < first + int'(subfields[subfield][15:0]); drain++) begin
      if (shot_cycle[drain] < low)
        low = shot_cycle[drain];
    end
    return low;
  endfunction

  function automatic longint subfield_last_cycle(int subfield);
    longint high;
    int first;
    first = int'(subfields[subfield][31:16]);
    high = shot_cycle[first];
    for (int drain = first; drain < first + int'(subfields[subfield][15:0]); drain++) begin
      if (shot_cycle[drain] > high)
        high = shot_cycle[drain];
    end
    return high;
  endfunction

  function automatic string subfield_text(int subfield);
    return $sformatf("subfield %0d: %0d shots, out in cycles %0d to %0d", subfield, int'(subfields[subfield][15:0]),
                     subfield_first_cycle(subfield), subfield_last_cycle(subfield));
  endfunction

  // rate figures of the workload

  function automatic void report_figures(string prefix, bit judged);
    longint drain_cycles;
    longint window_first;
    longint window_last;
    longint delivered;
    longint rate;
    int full_count;
    int last_full;
    string gaps;

    drain_cycles = 0;
    full_count = 0;
    last_full = -1;
    for (int subfield = 0; subfield < subfield_count; subfield++) begin
      int first;
      int count;
      longint low;
      longint high;
      count = int'(subfields[subfield][15:0]);
      first = int'(subfields[subfield][31:16]);
      if (count != FULL_SUBFIELD)
        continue;
      low = shot_cycle[first];
      high = shot_cycle[first];
      for (int drain = first; drain < first + count; drain++) begin
        if (shot_cycle[drain] < low)
          low = shot_cycle[drain];
        if (shot_cycle[drain] > high)
          high = shot_cycle[drain];
      end
      if (high - low + 1 > drain_cycles)
        drain_cycles = high - low + 1;
      full_count++;
      last_full = subfield;
    end
    if (full_count == 0 || subfield_count < 2 || last_full < 1) begin
      report_error($sformatf("run %s has no full subfield after its first, so its figures cannot be measured", test_name));
      return;
    end

    window_first = shot_cycle[int'(subfields[1][31:16])];
    for (int drain = int'(subfields[1][31:16]); drain < shot_count; drain++) begin
      if (shot_subfield(drain) == 1 && shot_cycle[drain] < window_first)
        window_first = shot_cycle[drain];
    end
    window_last = 0;
    for (int drain = 0; drain < shot_count; drain++) begin
      if (shot_subfield(drain) == last_full && shot_cycle[drain] > window_last)
        window_last = shot_cycle[drain];
    end
    delivered = 0;
    for (int drain = 0; drain < shot_count; drain++) begin
      if (shot_cycle[drain] >= window_first && shot_cycle[drain] <= window_last)
        delivered++;
    end

    gaps = "";
    for (int subfield = 1; subfield < subfield_count; subfield++) begin
      longint previous_last;
      longint next_first;
      previous_last = 0;
      next_first = -1;
      for (int drain = 0; drain < shot_count; drain++) begin
        if (shot_subfield(drain) == subfield - 1 && shot_cycle[drain] > previous_last)
          previous_last = shot_cycle[drain];
        if (shot_subfield(drain) == subfield && (next_first < 0 || shot_cycle[drain] < next_first))
          next_first = shot_cycle[drain];
      end
      gaps = {gaps, $sformatf(" %0d", next_first - previous_last - 1)};
    end
    $display("idle output cycles between subfields:%s", gaps);

    rate = (1000 * delivered) / (window_last - window_first + 1);
    if (prefix == "")
      $display("FIGURE lanes %0d", LANES);
    $display("FIGURE %sdrain_cycles %0d", prefix, drain_cycles);
    $display("FIGURE %sshots_per_kcycle %0d", prefix, rate);
    $display("FIGURE %scycles %0d", prefix, window_last - window_first + 1);
    if (judged && rate < 1000 * LANES)
      report_error($sformatf("%0d shots per 1000 cycles over %0d cycles, below one shot per cycle on each of %0d lanes",
                             rate, window_last - window_first + 1, LANES));
  endfunction

  // the sweep must have dropped ready once in each of its subfields
  function automatic void report_sweep();
    longint gaps;
    int low_cycles;
    int first;
    gaps = 0;
    low_cycles = 0;
    first = int'(subfields[sweep_first][31:16]);
    for (int drain = first + 1; drain < shot_count; drain++)
      gaps += shot_cycle[drain] - shot_cycle[drain - 1] - 1;
    for (int step = 0; step < sweep_dips; step++)
      low_cycles += 1 + step % HAND_OVER_LENGTHS;
    $display("hand-over sweep: ready dropped %0d times for %0d cycles in all, and the output was idle in %0d other cycles of the sweep",
             sweep_dips, low_cycles, gaps - low_cycles);
    if (sweep_dips != subfield_count - 1 - sweep_first)
      report_error($sformatf("the hand-over sweep dropped ready in %0d of its %0d subfields",
                             sweep_dips, subfield_count - 1 - sweep_first));
  endfunction

  // over all groups the next header must come both before and after ready falls
  function automatic void report_coefficient_stalls();
    int marked;
    marked = 0;
    for (int subfield = 0; subfield < subfield_count; subfield++)
      marked += int'(subfields[subfield][41]);
    if (marked == 0)
      return;
    $display("coefficient stalls: %0d of %0d marked subfields, %0d cycles each, the first header after each marked subfield taken from %0d to %0d cycles after ready fell, the last record at least %0d cycles before it rose",
             coefficient_stalls, marked, COEFFICIENT_STALL_CYCLES, coefficient_stall_earliest, coefficient_stall_latest,
             coefficient_stall_least_margin);
    if (coefficient_stall_earliest >= 0 || coefficient_stall_latest <= 0)
      report_error("the first header after the marked subfields does not come both before and after ready falls");
  endfunction

  // stepped core reset across a capture

  task automatic send_extra(logic [127:0] data, logic [1:0] kind);
    @(negedge clk_core);
    stream_record = -1;
    present_record({21'b0, 1'b0, kind, data});
  endtask

  // reserved records count as errors and trapezoids outside a subfield as drops, in every state
  task automatic send_counted_records(logic [127:0] trapezoid, int errors, int drops);
    stream_active = 1;
    last_progress = core_cycle;
    repeat (errors) send_extra(128'h0, 2'd3);
    repeat (drops) send_extra(trapezoid, 2'd0);
    stream_active = 0;
    repeat (16) @(negedge clk_core);
  endtask

  task automatic ring_capture_across_core_reset();
    logic [RING_BITS-1:0] clamp_word;
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] counted;
    logic [STATUS_BITS-1:0] cleared;
    logic [RECORD_BITS-1:0] last_line;
    logic [127:0] trapezoid;
    int found;
    int counted_seen;
    int cleared_seen;
    int held_seen;

    last_line = records[record_count-1];
    found = -1;
    for (int index = 0; index < record_count; index++) begin
      if (records[index][129:128] == 2'd0) begin
        found = index;
        break;
      end
    end
    if (!last_line[130] || last_line[129:128] == 2'd1 || last_line[129:128] == 2'd3 || found < 0 || meta[20] != 0) begin
      report_error("the ring case does not end in a closed subfield with a well-formed trapezoid, so the capture steps cannot run");
      return;
    end
    trapezoid = records[found][127:0];

    clamp_word = tables_in_force;
    clamp_word[864 +: 12] = 12'd0;
    clamp_word[876 +: 12] = 12'd4095;

    // A request edge while the other request is pending starts nothing. An update taken during the
    // capture would copy the clamping limits and set limit_clamped, which the next capture shows, and
    // a capture taken during the update would load the status over the ones shifted in.
    ring_load(clamp_word);
    ring_request_during_other(1);
    ring_request(1, 0, REQUEST_CYCLES);
    ring_read_status(0, status);
    check_status(status, final_status(), "capture after an update edge that came while a capture was pending");
    ring_load(tables_in_force);
    ring_request_during_other(0);
    ring_read_status(1, status);

    // errors, drops and a clamped limit on top of the case's counts
    send_counted_records(trapezoid, 3, 2);
    ring_load(clamp_word);
    ring_request(0, 0, REQUEST_CYCLES);
    ring_request(1, 0, REQUEST_CYCLES);
    ring_read_status(0, status);
    check_status(status, status_word(meta[20] + 3, meta[21] + 2, meta[22], meta[23], 1, 0),
                 "errors, drops and clamped limits after the ring case");

    // Each step counts again, with its own numbers, and a capture without a reset loads them into the
    // holding register. A core reset that covers the rise of the request makes the core acknowledge
    // without a snapshot, and the ring side then loads the cleared status because the holding register
    // has not been written since the reset. A reset that ends well before the request also gives the
    // cleared status, from a snapshot.
    counted_seen = 0;
    cleared_seen = 0;
    held_seen = 0;
    cleared = status_word(0, 0, 0, 0, 0, 0);
    for (int step = 0; step < CAPTURE_STEPS; step++) begin
      realtime request_edge;
      realtime reset_fall;
      realtime reset_rise;
      int extra;
      extra = 1 + step % 3;
      send_counted_records(trapezoid, extra, extra);
      if (step == 0)
        counted = status_word(meta[20] + 3 + extra, meta[21] + 2 + extra, meta[22], meta[23], 1, 0);
      else
        counted = status_word(extra, extra, 0, 0, 0, 0);
      ring_request(1, 0, REQUEST_CYCLES);
      ring_read_status(0, status);
      check_status(status, counted, $sformatf("capture before step %0d", step));

      @(negedge clk_ring);
      fork
        begin
          repeat (4) @(negedge clk_ring);
          ring_capture = 1'b1;
          @(posedge clk_ring);
          request_edge = $realtime;
          @(negedge clk_ring);
          ring_capture = 1'b0;
        end
        begin
          repeat (4 + step) @(negedge clk_core);
          rst_core_n = 1'b0;
          reset_fall = $realtime;
          repeat (CAPTURE_RESET_CYCLES) @(negedge clk_core);
          rst_core_n = 1'b1;
          reset_rise = $realtime;
          core_resets++;
        end
      join
      repeat (REQUEST_CYCLES) @(negedge clk_ring);
      chain_known[RING_BITS-1:STATUS_LSB] = '0;
      ring_read_status(0, status);

      if (reset_fall <= request_edge && reset_rise >= request_edge + 4.0 * RING_HALF) begin
        held_seen++;
        if (status !== cleared)
          report_error($sformatf("step %0d: a core reset from %0.3f to %0.3f ns covers the capture request of %0.3f ns, so the core must acknowledge without a snapshot and the cleared status must be loaded, but %s was loaded",
                                 step, reset_fall, reset_rise, request_edge, status_text(status)));
      end else if (reset_rise + 6.0 * period_ns < request_edge) begin
        if (status !== cleared)
          report_error($sformatf("step %0d: the core left reset before the capture request of %0.3f ns, so it must snapshot the cleared status, but %s was loaded",
                                 step, request_edge, status_text(status)));
      end
      if (status === counted) begin
        counted_seen++;
      end else if (status === cleared) begin
        cleared_seen++;
      end else begin
        report_error($sformatf("step %0d: a capture with a core reset from %0.3f to %0.3f ns (request at %0.3f ns) loaded %s, neither %s nor the cleared word",
                               step, reset_fall, reset_rise, request_edge, status_text(status), status_text(counted)));
      end
    end
    $display("capture steps: %0d loaded the counted status, %0d the cleared one, %0d with the reset over the request",
             counted_seen, cleared_seen, held_seen);
    if (counted_seen == 0 || cleared_seen == 0 || held_seen == 0)
      report_error("the stepped core reset did not fall before, over and after the capture request");

    // a shift during a pending request is refused and flagged
    ring_request(1, 2, REQUEST_CYCLES);
    ring_read_status(0, status);
    check_status(status, status_word(0, 0, 0, 0, 0, 1), "capture after a refused shift");
  endtask

  // run

  // A run may hold a second case after both resets, so every count of a case starts again here. The
  // chain, its model and the tables in force carry over, as they do in the block.
  task automatic clear_case_state();
    lane_received[0] = 0;
    lane_switched[0] = 0;
    lane_mismatches[0] = 0;
    lane_prev_valid[0] = 0;
    ready_low_cycles[0] = 0;
    receiver_started[0] = 0;
    receiver_prev_valid[0] = 0;
    receiver_waited[0] = 0;
    valid_rises_unready[0] = 0;
    foreach (observed_valid[i])
      observed_valid[i] = 0;
    foreach (entry_used[i])
      entry_used[i] = 0;
    foreach (shot_cycle[i])
      shot_cycle[i] = 0;
    foreach (segment_start_sweeps[i])
      segment_start_sweeps[i] = 0;
    next_drain = 0;
    prev_known = 0;
    records_taken = 0;
    headers_taken = 0;
    last_header_cycle = 0;
    previous_header_cycle = 0;
    last_record_cycle = 0;
    tready_low_cycles = 0;
    long_stall_held = 0;
    long_stall_end = 0;
    long_stall_done = 0;
    sweep_low_left = 0;
    sweep_dips = 0;
    coefficient_stalls = 0;
    coefficient_stall_left = 0;
    coefficient_stall_drain = -1;
    coefficient_stall_earliest = COEFFICIENT_STALL_CYCLES;
    coefficient_stall_latest = -COEFFICIENT_STALL_CYCLES;
    coefficient_stall_least_margin = COEFFICIENT_STALL_CYCLES;
    next_ring_word = 0;
    next_word_shifted = 0;
    next_boundary = 0;
    final_sweeps = 0;
    reset_took_record = 0;
    core_resets = 0;
  endtask

  task automatic run_case();
    logic [STATUS_BITS-1:0] status;

    clear_case_state();
    random_state = 32'h9e3779b9 ^ seed;
    stall_mode = test_name == "stalls";
    load_case();
    sweep_first = int'(meta[26]);
    sweep_next = sweep_first;

    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    bench_refused = 0;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    if (tables_before_traffic) begin
      ring_load(ring_words[0]);
      ring_request(0, 0, REQUEST_CYCLES);
      next_ring_word = 1;
    end
    if ((event_kind == 3 || event_kind == 5) && !events_wait) begin
      ring_load(ring_words[next_ring_word]);
      next_word_shifted = 1;
    end
    if (test_name == "reset_ring") begin
      // an update of the same tables with a refused shift, which the ring reset must clear
      ring_request(0, 2, REQUEST_CYCLES);
    end

    run_stream();
    wait (!ring_busy);
    repeat (64) @(negedge clk_core);
    ring_request(1, 0, REQUEST_CYCLES);
    ring_read_status(1, status);
    final_sweeps = int'(status[47:32]);
    check_final_status(status);

    if (two_tables) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_count[lane] > 0 && !lane_switched[lane]
            && lane_expected(lane, lane_count[lane] - 1, 0) !== lane_expected(lane, lane_count[lane] - 1, 1))
          report_error($sformatf("lane %0d never took the updated tables", lane));
      end
    end
    if (test_name == "ring")
      ring_capture_across_core_reset();
    if (test_name == "reset_ring")
      ring_reset_during_shift();
    if (test_name == "reset_core") begin
      capture_during_core_reset();
      update_and_capture_during_core_reset();
    end
    if (test_name == "workload")
      report_figures("", 0);
    report_segments();
    repeat (8) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_received[lane] != lane_count[lane])
        report_error($sformatf("lane %0d delivered %0d shots of %0d", lane, lane_received[lane], lane_count[lane]));
    end
    if (next_drain != shot_count)
      report_error($sformatf("only %0d of %0d shots were checked in drain order", next_drain, shot_count));
    if (sweep_first > 0)
      report_sweep();
    report_coefficient_stalls();
    if (stall_mode) begin
      $display("ready was low in %0d cycles of the stream, and the long stall held the figure stream for its last %0d cycles",
               ready_low_cycles[0], long_stall_held);
      $display("valid rose while ready was low %0d times", valid_rises_unready[0]);
      if (!receiver_started[0] || valid_rises_unready[0] == 0)
        report_error("valid never rose while ready was low");
      if (!long_stall_done || long_stall_held < LONG_STALL_HELD)
        report_error($sformatf("the long stall held the figure stream for fewer than %0d cycles", LONG_STALL_HELD));
    end
    $display("s_fig_tready held a presented record in %0d cycles", tready_low_cycles);
    $display("run %s: %0d records taken, %0d shots checked, %0d core resets",
             test_name, records_taken, lane_received[0], core_resets);
  endtask

  initial begin
    string next_case;

    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test= given");
      finish_run();
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // power-up: both resets fall before the first clock edge, and after time zero so that their
    // asynchronous assertion is an edge
    #(0.1);
    run_case();

    // +then= runs a second case after both resets, so that two short cases share one run
    if ($value$plusargs("then=%s", next_case)) begin
      @(negedge clk_core);
      test_name = next_case;
      run_case();
    end
    finish_run();
  end

endmodule
