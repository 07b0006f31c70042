module cf_band
  import cf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  band_item_t item,
  input  logic item_valid,
  output logic item_ready,

  output slice_t slice,
  output logic slice_valid,
  input  logic slice_ready,

  output logic [15:0] extra_sweeps
);

  localparam logic [2:0] STAGE_IDLE = 3'd0;
  localparam logic [2:0] STAGE_PICKED = 3'd1;
  localparam logic [2:0] STAGE_HEADS = 3'd2;
  localparam logic [2:0] STAGE_FILL = 3'd3;
  localparam logic [2:0] STAGE_READY = 3'd4;
  localparam logic [2:0] STAGE_SIDE_FILL = 3'd5;
  localparam logic [2:0] STAGE_SIDE_OTHER = 3'd6;
  localparam logic [2:0] STAGE_SIDE_READY = 3'd7;

  // subfield contexts
  logic [1:0] context_count;
  logic oldest;
  logic newest;
  logic [1:0] context_closed;
  logic [4:0] release_bound [2];
  logic [5:0] context_slot [2];
  logic [1:0] context_double;
  logic insert_context;
  logic [4:0] insert_release;
  logic insert_double;

  // Each list is kept as two interleaved sublists: a figure's link names the figure two places
  // further on, so that a walk may take two cycles for each read. The lead sublist holds the
  // list's first figure. Tails are kept for even bands only.
  logic [15:0] arrival_any [2];
  logic [15:0] arrival_two [2];
  logic [BANDS/2-1:0] arrival_last [2];
  logic [6:0] arrival_lead_head [2][BANDS];
  logic [6:0] arrival_other_head [2][BANDS];
  logic [6:0] arrival_lead_tail [2][BANDS/2];
  logic [6:0] arrival_other_tail [2][BANDS/2];
  logic [15:0] late_any [2];
  logic [15:0] late_two [2];
  logic [BANDS/2-1:0] late_last [2];
  logic [6:0] late_lead_head [2][BANDS];
  logic [6:0] late_other_head [2][BANDS];
  logic [6:0] late_lead_tail [2][BANDS/2];
  logic [6:0] late_other_tail [2][BANDS/2];

  // figure links, keys and top bands; a link to itself ends a sublist
  logic [6:0] link [FIGURES];
  logic signed [16:0] key [FIGURES];
  logic [3:0] figure_top [FIGURES];
  logic [FIGURES-1:0] figure_sloped;
  logic [FIGURES-1:0] live;
  logic [6:0] free_slot;
  logic free_any;

  // slicing pipeline
  logic read_valid;
  logic read_end;
  logic read_slice;
  logic read_frees;
  logic read_continues;
  logic read_places;
  logic [6:0] read_slot;
  logic [5:0] read_tag;
  logic [3:0] read_band;
  logic read_odd;
  logic read_double;
  logic read_first;
  logic [15:0] read_line_low;
  logic [15:0] read_line_high;

  logic calc_valid;
  logic calc_end;
  logic calc_slice;
  logic calc_frees;
  logic calc_continues;
  logic calc_places;
  logic [6:0] calc_slot;
  logic [5:0] calc_tag;
  logic calc_odd;
  logic calc_double;
  logic calc_first;
  logic [15:0] calc_y_start;
  logic [12:0] calc_y_end;
  logic [15:0] calc_drop;
  logic [15:0] calc_rise_top;
  logic signed [25:0] calc_x_left;
  logic signed [25:0] calc_x_right;
  logic calc_left_low;
  logic calc_left_high;
  logic calc_right_low;
  logic calc_right_high;
  logic [1:0] calc_side_left;
  logic [1:0] calc_side_right;
  logic [4:0] calc_dose;

  logic out_valid;
  logic out_misses;
  logic out_double;
  logic out_first;
  slice_t out_slice;

  logic skid_valid;
  slice_t skid;
  logic stall;

  assign stall = skid_valid;

  // Merge windows hold the first two figures of each list being merged. The second one may still
  // be in its read, which always ends in the next cycle.
  logic arrival_window_valid;
  logic [6:0] arrival_first_slot;
  logic signed [16:0] arrival_first_key;
  logic [6:0] arrival_first_link;
  logic [3:0] arrival_first_top;
  logic arrival_second_valid;
  logic arrival_second_pending;
  logic [6:0] arrival_second_slot;
  logic signed [16:0] arrival_second_key;
  logic [6:0] arrival_second_link;
  logic [3:0] arrival_second_top;

  logic remainder_window_valid;
  logic [6:0] remainder_first_slot;
  logic signed [16:0] remainder_first_key;
  logic [6:0] remainder_first_link;
  logic [3:0] remainder_first_top;
  logic remainder_second_valid;
  logic remainder_second_pending;
  logic [6:0] remainder_second_slot;
  logic signed [16:0] remainder_second_key;
  logic [6:0] remainder_second_link;
  logic [3:0] remainder_second_top;

  // remainder stack for the next band, its first two figures in registers
  logic stack_valid;
  logic stack_two;
  logic [6:0] stack_first_slot;
  logic signed [16:0] stack_first_key;
  logic [6:0] stack_first_link;
  logic [3:0] stack_first_top;
  logic [6:0] stack_second_slot;
  logic signed [16:0] stack_second_key;
  logic [6:0] stack_second_link;
  logic [3:0] stack_second_top;

  // Placing a continuing figure. The stack stays in key order while the band is taken in key order
  // and every pushed figure keeps its key. Once a figure with a sloped left side is pushed, or an
  // arrival list is found out of key order, every later push of the band is checked against the
  // figure below it when its key comes in, and continuing takes wait for that check. A push found
  // out of order is moved by a walk of the stack.
  localparam logic [1:0] FIX_IDLE = 2'd0;
  localparam logic [1:0] FIX_READ = 2'd1;
  localparam logic [1:0] FIX_CHECK = 2'd2;
  localparam logic [1:0] FIX_LINK = 2'd3;

  logic checking;
  logic arrival_taken;
  logic signed [16:0] arrival_last_key;
  logic arrival_disorder;
  logic remainder_sloped;
  logic arrival_sloped;
  logic taken_sloped;
  logic lone_sloped;
  logic place_push;
  logic placing;
  logic placing_now;
  logic fixing;
  logic settled;
  logic held;
  logic place_check;
  logic stack_in_order;
  logic misplaced;

  logic [1:0] fix_state;
  logic [1:0] fix_step;
  logic fix_descending;
  logic [6:0] fix_slot;
  logic signed [16:0] fix_key;
  logic [3:0] fix_top;
  logic [6:0] fix_head_slot;
  logic signed [16:0] fix_head_key;
  logic [6:0] fix_head_link;
  logic [3:0] fix_head_top;
  logic [6:0] fix_next_slot;
  logic signed [16:0] fix_next_key;
  logic [6:0] fix_next_link;
  logic [3:0] fix_next_top;
  logic walk_first;
  logic walk_before_valid;
  logic [6:0] walk_before;
  logic [6:0] walk_previous;
  logic [6:0] walk_previous_link;
  logic [6:0] walk_candidate;
  logic walk_found;
  logic walk_after_valid;
  logic walk_stop;
  logic walk_tail;
  logic next_is_placed;
  logic fix_write_valid;
  logic fix_reading;
  logic fix_writing;
  logic fix_load;
  logic [6:0] fix_write_slot;
  logic [6:0] fix_write_link;
  logic [6:0] fixed_after;
  logic [6:0] fixed_head_link;
  logic [6:0] fixed_next_link;

  // staged arrival list of a released band
  logic [2:0] staged_state;
  logic staged_ready;
  logic staging_here;
  logic staged_ahead;
  logic staged_context;
  logic staged_double;
  logic [3:0] staged_band;
  logic [15:0] staged_line_low;
  logic [15:0] staged_line_high;
  logic [15:0] staged_line_above;
  logic [6:0] staged_lead;
  logic [6:0] staged_other;
  logic staged_two;
  logic fill_first;
  logic fill_second;
  logic side_port_free;
  logic side_on_arrival;
  logic side_from_arrival;
  logic side_first;
  logic side_second;
  logic side_retry;
  logic start_side;
  logic signed [16:0] staged_lead_key;
  logic [6:0] staged_lead_link;
  logic [3:0] staged_lead_top;
  logic signed [16:0] staged_other_key;
  logic [6:0] staged_other_link;
  logic [3:0] staged_other_top;
  logic staged_filled;

  assign staged_filled = (staged_state == STAGE_FILL) | (staged_state == STAGE_READY) | (staged_state == STAGE_SIDE_READY);
  assign staging_here = (staged_state != STAGE_IDLE) & (staged_context == oldest);
  assign staged_ready = staged_filled & (staged_context == oldest);
  assign staged_ahead = staged_filled & (staged_context != oldest);

  // sweep position and band constants, relative to the window
  logic [4:0] position;
  logic odd;
  logic [3:0] band_number;
  logic [15:0] line_low;
  logic [15:0] line_high;
  logic [15:0] line_above;
  logic band_fresh;
  logic moving;

  // the slicing side keeps its own copies of the oldest context's bound and list flags
  logic [4:0] slicing_release;
  logic [15:0] slicing_arrivals;
  logic [15:0] slicing_lates;
  logic slicing_closed;
  logic slicing_double;
  logic have_context;

  assign slicing_closed = context_closed[oldest];
  assign have_context = context_count != 2'd0;

  // A figure that continues above the band is pushed onto the next band's stack when it is taken,
  // and its key follows from the calculation stage, so that the next band can start at once. It is
  // freed at the end of the calculation otherwise.
  logic calc_go;
  logic push;
  logic rekey;
  logic release_slot;
  logic signed [16:0] next_key;
  logic [6:0] push_link;
  logic [3:0] taken_top;
  logic arrival_continues;
  logic remainder_continues;
  logic signed [16:0] stack_first_key_now;
  logic signed [16:0] stack_second_key_now;

  assign calc_go = calc_valid & ~stall;
  assign rekey = calc_go & calc_continues;
  assign release_slot = calc_go & calc_frees;

  // merge
  logic windows_empty;
  logic take;
  logic take_remainder;
  logic take_arrival;
  logic pop_remainder;
  logic [6:0] taken_slot;

  assign windows_empty = ~arrival_window_valid & ~remainder_window_valid;
  assign take = ~windows_empty & ~stall & ~held;

  always_comb begin
    take_remainder = remainder_window_valid;
    if (arrival_window_valid & remainder_window_valid) begin
      if (odd) begin
        take_remainder = remainder_first_key >= arrival_first_key;
      end else begin
        take_remainder = remainder_first_key <= arrival_first_key;
      end
    end
  end

  assign take_arrival = take & ~take_remainder;
  assign pop_remainder = take & take_remainder;
  assign taken_slot = take_remainder ? remainder_first_slot : arrival_first_slot;
  assign taken_top = take_remainder ? remainder_first_top : arrival_first_top;
  assign arrival_continues = arrival_first_top != band_number;
  assign remainder_continues = remainder_first_top != band_number;
  assign push = take & (take_remainder ? remainder_continues : arrival_continues);
  assign push_link = stack_two ? stack_second_slot : taken_slot;

  // checked pushes
  assign remainder_sloped = figure_sloped[remainder_first_slot];
  assign arrival_sloped = figure_sloped[arrival_first_slot];
  assign taken_sloped = take_remainder ? remainder_sloped : arrival_sloped;
  assign lone_sloped = remainder_window_valid ? remainder_sloped : arrival_sloped;
  assign arrival_disorder = arrival_taken & (odd ? arrival_first_key > arrival_last_key : arrival_first_key < arrival_last_key);
  assign place_push = push & (taken_sloped | checking | (~take_remainder & arrival_disorder));
  assign placing = (read_valid & read_places) | (calc_valid & calc_places);
  assign fixing = fix_state != FIX_IDLE;
  assign held = fixing | (placing & ((arrival_window_valid & arrival_continues) | (remainder_window_valid & remainder_continues)));

  // Read ports on links and keys, one for each window, in two stages: groups of 32 entries, then
  // one of four groups. A port reads the figure after the second one of its window in every cycle.
  // Once its window holds the last two figures of its list, no such figure is left, and the port
  // reads the staged heads instead, so that the next band can be staged before a merge ends.
  logic [6:0] arrival_read_address;
  logic [6:0] remainder_read_address;
  logic signed [16:0] arrival_group_key [4];
  logic [6:0] arrival_group_link [4];
  logic [3:0] arrival_group_top [4];
  logic [1:0] arrival_group;
  logic signed [16:0] remainder_group_key [4];
  logic [6:0] remainder_group_link [4];
  logic [3:0] remainder_group_top [4];
  logic [1:0] remainder_group;
  logic signed [16:0] arrival_read_key;
  logic [6:0] arrival_read_link;
  logic [3:0] arrival_read_top;
  logic signed [16:0] remainder_read_key;
  logic [6:0] remainder_read_link;
  logic [3:0] remainder_read_top;

  logic [6:0] idle_address;
  logic arrival_port_spare;
  logic remainder_port_spare;

  assign arrival_port_spare = ~arrival_window_valid | (arrival_first_link == arrival_first_slot);
  assign remainder_port_spare = ~remainder_window_valid | (remainder_first_link == remainder_first_slot);

  assign arrival_read_address = arrival_port_spare ? idle_address : arrival_first_link;

  assign remainder_read_address = fix_reading ? walk_candidate : remainder_port_spare ? idle_address : remainder_first_link;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      arrival_group_key[g] <= key[{2'(g), arrival_read_address[4:0]}];
      arrival_group_link[g] <= link[{2'(g), arrival_read_address[4:0]}];
      arrival_group_top[g] <= figure_top[{2'(g), arrival_read_address[4:0]}];
      remainder_group_key[g] <= key[{2'(g), remainder_read_address[4:0]}];
      remainder_group_link[g] <= link[{2'(g), remainder_read_address[4:0]}];
      remainder_group_top[g] <= figure_top[{2'(g), remainder_read_address[4:0]}];
    end
    arrival_group <= arrival_read_address[6:5];
    remainder_group <= remainder_read_address[6:5];
  end

  assign arrival_read_key = arrival_group_key[arrival_group];
  assign arrival_read_link = arrival_group_link[arrival_group];
  assign arrival_read_top = arrival_group_top[arrival_group];
  assign remainder_read_key = remainder_group_key[remainder_group];
  assign remainder_read_link = remainder_group_link[remainder_group];
  assign remainder_read_top = remainder_group_top[remainder_group];

  // band sequencing
  logic engine_free;
  logic last_take;
  logic merge_free;
  logic stack_any;
  logic [15:0] pending_bands;
  logic [3:0] pending_first;
  logic position_released;
  logic start_band;
  logic start_staged;
  logic [3:0] start_target;
  logic skip;
  logic sweep_end;
  logic sweep_done;
  logic finish;
  logic move_start;
  logic [15:0] ahead_bands;
  logic [3:0] ahead_first;
  logic stage_ahead;
  logic stage_start;
  logic stage_context;
  logic [3:0] stage_band;

  assign engine_free = windows_empty & ~read_valid & (~calc_valid | calc_go) & ~moving & ~fixing;
  assign last_take = ~stall & ~held & (arrival_window_valid ? ~arrival_second_valid & ~remainder_window_valid
                                                    : remainder_window_valid & ~remainder_second_valid);
  assign merge_free = (windows_empty | last_take) & ~moving;
  assign stack_any = stack_valid | push;
  assign position_released = position < slicing_release;
  assign sweep_done = slicing_closed & (slicing_lates == 16'd0);

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      pending_bands[b] = slicing_arrivals[b] & (5'(b) >= position) & (5'(b) < slicing_release);
    end
    pending_first = 4'd0;
    for (int b = BANDS - 1; b >= 0; b--) begin
      if (pending_bands[b]) begin
        pending_first = 4'(b);
      end
    end
  end

  always_comb begin
    start_band = 1'b0;
    start_staged = 1'b0;
    start_target = position[3:0];
    skip = 1'b0;
    sweep_end = 1'b0;
    if (have_context & merge_free) begin
      if (stack_any) begin
        if (position_released) begin
          if (staged_ready && staged_band == position[3:0]) begin
            // the merge compares keys of the stack, so it waits for the last one from the calculation
            start_band = engine_free & settled;
            start_staged = engine_free & settled;
          end else if ((!staging_here || staged_band != position[3:0]) && !slicing_arrivals[position[3:0]]) begin
            start_band = settled;
          end
        end
      end else if (staged_ready) begin
        start_band = 1'b1;
        start_staged = 1'b1;
        start_target = staged_band;
      end else if (!staging_here && pending_bands == 16'd0) begin
        if (position_released) begin
          skip = windows_empty;
        end else if (position == band_count(slicing_double)) begin
          // A finished sweep ends with its last take, whose slice then carries the end, so that the
          // end costs no slice cycle. A new sweep still waits for the windows to empty.
          sweep_end = windows_empty | sweep_done;
          // a band staged ahead for the next context starts in the cycle of the end
          if (sweep_end && !stall && sweep_done && staged_ahead) begin
            start_band = 1'b1;
            start_staged = 1'b1;
            start_target = staged_band;
          end
        end
      end
    end
  end

  assign finish = sweep_end & sweep_done & ~stall;
  assign move_start = sweep_end & ~sweep_done;

  // Once the slicing context has nothing left to stage, the first released band of the next context
  // is staged ahead, so that its sweep can start right after the end token.
  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      ahead_bands[b] = arrival_any[insert_context][b] & (5'(b) < insert_release);
    end
    ahead_first = 4'd0;
    for (int b = BANDS - 1; b >= 0; b--) begin
      if (ahead_bands[b]) begin
        ahead_first = 4'(b);
      end
    end
  end

  assign stage_ahead = (context_count == 2'd2) & sweep_done & (pending_bands == 16'd0)
                     & (ahead_bands != 16'd0);
  assign stage_start = ~moving & (staged_state == STAGE_IDLE) & ((have_context & (pending_bands != 16'd0)) | stage_ahead);
  assign stage_context = stage_ahead ? insert_context : oldest;
  assign stage_band = stage_ahead ? ahead_first : pending_first;

  // band heights: 16 bands of 4,000 units, or 8 of 8,000
  function automatic logic [4:0] band_count(input logic double);
    return double ? 5'(BANDS / 2) : 5'(BANDS);
  endfunction

  function automatic logic [15:0] band_height(input logic double);
    return double ? 16'(2 * BAND) : 16'(BAND);
  endfunction

  // late list move
  logic [4:0] late_release;

  always_comb begin
    late_release = 5'd0;
    for (int b = 0; b < BANDS; b++) begin
      if (slicing_lates[b]) begin
        late_release = 5'(b);
      end
    end
    if (slicing_closed) begin
      late_release = band_count(slicing_double);
    end
  end

  // Items pass an input register, so that the list updates start from a register of this unit, with
  // the band decoded. The register takes the next item when it is empty or its item is accepted.
  band_item_t presented_item;
  logic presented_valid;
  logic [15:0] presented_band;
  logic presented;
  logic item_figure;
  logic item_open;
  logic item_close;
  logic figure_late;
  logic accept_figure;
  logic accept_open;
  logic accept_close;
  logic accepted;
  logic engine_stuck;
  logic figure_releases;
  logic buffer_full_release;
  logic opened;

  assign presented = presented_valid & ~moving;
  assign item_figure = presented_item.kind == ITEM_FIGURE;
  assign item_open = presented_item.kind == ITEM_OPEN;
  assign item_close = presented_item.kind == ITEM_CLOSE;
  assign figure_late = {1'b0, presented_item.band} < insert_release;
  assign accept_figure = presented & item_figure & free_any;
  assign accept_open = presented & item_open & (context_count != 2'd2);
  assign accept_close = presented & item_close;
  assign accepted = presented & (item_figure ? free_any : (item_open ? context_count != 2'd2 : 1'b1));
  assign item_ready = ~presented_valid | accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented_valid <= 1'b0;
    end else if (item_ready) begin
      presented_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (item_ready) begin
      presented_item <= item;
      for (int b = 0; b < BANDS; b++) begin
        presented_band[b] <= item.band == 4'(b);
      end
    end
  end
  // The rule must not fire a cycle early. A slot freed in this cycle shows in free_any only in the
  // next one, and a figure above the sweep position releases that band through its own presentation,
  // while both registers still say that nothing is left to do.
  assign engine_stuck = engine_free & (staged_state == STAGE_IDLE) & ~position_released & ~release_slot;
  assign figure_releases = {1'b0, presented_item.band} > position;
  assign buffer_full_release = presented & item_figure & ~free_any & (context_count == 2'd1) & engine_stuck & ~figure_releases;
  assign opened = (context_count == 2'd0) ? oldest : ~oldest;

  // Contexts. The insert side has its own copies of newest and of its release bound, since they
  // select the lists that a figure joins.
  logic [1:0] context_count_next;
  logic oldest_next;
  logic newest_next;
  logic [4:0] release_next [2];
  logic [1:0] double_next;
  logic closing;

  assign context_count_next = context_count + 2'(accept_open) - 2'(finish);
  assign oldest_next = oldest ^ finish;
  assign newest_next = (context_count_next == 2'd2) ? ~oldest_next : oldest_next;
  assign closing = accept_close & (context_count != 2'd0) & ~context_closed[newest];

  always_comb begin
    release_next = release_bound;
    if (accept_open) begin
      release_next[opened] = 5'd0;
    end
    if (presented & item_figure & ({1'b0, presented_item.band} > insert_release)) begin
      release_next[newest] = {1'b0, presented_item.band};
    end
    if (buffer_full_release | closing) begin
      release_next[newest] = band_count(insert_double);
    end
    if (moving) begin
      release_next[oldest] = late_release;
    end
  end

  always_comb begin
    double_next = context_double;
    if (accept_open) begin
      double_next[opened] = presented_item.double_bands;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_count <= 2'd0;
      oldest <= 1'b0;
      newest <= 1'b0;
      insert_context <= 1'b0;
      insert_release <= 5'd0;
      insert_double <= 1'b0;
      slicing_release <= 5'd0;
      slicing_double <= 1'b0;
      context_closed <= 2'b11;
      context_double <= 2'b00;
      release_bound[0] <= 5'd0;
      release_bound[1] <= 5'd0;
    end else begin
      context_count <= context_count_next;
      oldest <= oldest_next;
      newest <= newest_next;
      insert_context <= newest_next;
      insert_release <= release_next[newest_next];
      insert_double <= double_next[newest_next];
      slicing_release <= release_next[oldest_next];
      slicing_double <= double_next[oldest_next];
      release_bound <= release_next;
      context_double <= double_next;
      if (accept_open) begin
        context_closed[opened] <= 1'b0;
      end
      if (closing) begin
        context_closed[newest] <= 1'b1;
      end
    end
  end

  // figures join only the newest context, so its origin is the only one kept
  logic [23:0] insert_x0;
  logic [23:0] insert_y0;

  always_ff @(posedge clk) begin
    if (accept_open) begin
      context_slot[opened] <= presented_item.slot;
      insert_x0 <= 24'(presented_item.index_x) * 24'(SUBFIELD);
      insert_y0 <= 24'(presented_item.index_y) * 24'(SUBFIELD);
    end
  end

  // list that a figure joins: appended in even bands, put first in odd bands, seen here for its link writes
  logic [3:0] figure_band;
  logic [2:0] figure_pair;
  logic figure_even;
  logic list_any;
  logic list_two;
  logic list_last;
  logic [6:0] list_other_head;
  logic [6:0] list_lead_tail;
  logic [6:0] list_other_tail;
  logic append_other;

  assign figure_band = presented_item.band;
  assign figure_pair = figure_band[3:1];
  assign figure_even = ~figure_band[0];
  assign list_any = figure_late ? late_any[insert_context][figure_band] : arrival_any[insert_context][figure_band];
  assign list_two = list_any & (figure_late ? late_two[insert_context][figure_band] : arrival_two[insert_context][figure_band]);
  assign list_last = figure_late ? late_last[insert_context][figure_pair] : arrival_last[insert_context][figure_pair];
  assign list_other_head = figure_late ? late_other_head[insert_context][figure_band] : arrival_other_head[insert_context][figure_band];
  assign list_lead_tail = figure_late ? late_lead_tail[insert_context][figure_pair] : arrival_lead_tail[insert_context][figure_pair];
  assign list_other_tail = figure_late ? late_other_tail[insert_context][figure_pair] : arrival_other_tail[insert_context][figure_pair];
  assign append_other = list_any & ~list_last;

  logic [15:0] arrival_any_next [2];
  logic [15:0] late_any_next [2];

  always_comb begin
    arrival_any_next = arrival_any;
    late_any_next = late_any;
    if (accept_open) begin
      arrival_any_next[opened] = 16'd0;
      late_any_next[opened] = 16'd0;
    end
    if (stage_start) begin
      arrival_any_next[stage_context][stage_band] = 1'b0;
    end
    if (accept_figure & figure_late) begin
      late_any_next[insert_context][figure_band] = 1'b1;
    end
    if (accept_figure & ~figure_late) begin
      arrival_any_next[insert_context][figure_band] = 1'b1;
    end
    if (moving) begin
      arrival_any_next[oldest] = late_any[oldest];
      late_any_next[oldest] = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_any[0] <= 16'd0;
      arrival_any[1] <= 16'd0;
      late_any[0] <= 16'd0;
      late_any[1] <= 16'd0;
      slicing_arrivals <= 16'd0;
      slicing_lates <= 16'd0;
    end else begin
      arrival_any <= arrival_any_next;
      late_any <= late_any_next;
      slicing_arrivals <= arrival_any_next[oldest_next];
      slicing_lates <= late_any_next[oldest_next];
    end
  end

  // Each list updates from its own registers. The heads, tails and flags of an empty list are
  // stale, so that they need no reset.
  logic [15:0] join_arrival [2];
  logic [15:0] join_late [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < BANDS; b++) begin
        join_arrival[c][b] = accept_figure & ~figure_late & (insert_context == 1'(c)) & presented_band[b];
        join_late[c][b] = accept_figure & figure_late & (insert_context == 1'(c)) & presented_band[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < BANDS; b++) begin
        if (join_arrival[c][b]) begin
          arrival_two[c][b] <= arrival_any[c][b];
          if (b % 2 == 1) begin
            arrival_lead_head[c][b] <= free_slot;
            arrival_other_head[c][b] <= arrival_lead_head[c][b];
          end else begin
            if (!arrival_any[c][b]) begin
              arrival_lead_head[c][b] <= free_slot;
              arrival_lead_tail[c][b/2] <= free_slot;
            end else if (!arrival_two[c][b]) begin
              arrival_other_head[c][b] <= free_slot;
              arrival_other_tail[c][b/2] <= free_slot;
            end else if (arrival_last[c][b/2]) begin
              arrival_lead_tail[c][b/2] <= free_slot;
            end else begin
              arrival_other_tail[c][b/2] <= free_slot;
            end
            arrival_last[c][b/2] <= arrival_any[c][b] & ~arrival_last[c][b/2];
          end
        end
        if (join_late[c][b]) begin
          late_two[c][b] <= late_any[c][b];
          if (b % 2 == 1) begin
            late_lead_head[c][b] <= free_slot;
            late_other_head[c][b] <= late_lead_head[c][b];
          end else begin
            if (!late_any[c][b]) begin
              late_lead_head[c][b] <= free_slot;
              late_lead_tail[c][b/2] <= free_slot;
            end else if (!late_two[c][b]) begin
              late_other_head[c][b] <= free_slot;
              late_other_tail[c][b/2] <= free_slot;
            end else if (late_last[c][b/2]) begin
              late_lead_tail[c][b/2] <= free_slot;
            end else begin
              late_other_tail[c][b/2] <= free_slot;
            end
            late_last[c][b/2] <= late_any[c][b] & ~late_last[c][b/2];
          end
        end
      end
    end
    if (moving) begin
      arrival_two[oldest] <= late_two[oldest];
      arrival_last[oldest] <= late_last[oldest];
      for (int b = 0; b < BANDS; b++) begin
        arrival_lead_head[oldest][b] <= late_lead_head[oldest][b];
        arrival_other_head[oldest][b] <= late_other_head[oldest][b];
      end
      for (int b = 0; b < BANDS / 2; b++) begin
        arrival_lead_tail[oldest][b] <= late_lead_tail[oldest][b];
        arrival_other_tail[oldest][b] <= late_other_tail[oldest][b];
      end
    end
  end

  // links and keys, written one cycle late from registered ports; no entry is read in the cycle
  // after its link write is requested, since only detached lists are walked
  logic arrival_write;
  logic arrival_write_tail;
  logic arrival_write_tail_other;
  logic arrival_write_prepend;
  logic [6:0] arrival_write_slot;
  logic [6:0] arrival_write_lead_tail;
  logic [6:0] arrival_write_other_tail;
  logic [6:0] arrival_write_other_head;
  logic [6:0] arrival_write_tail_slot;
  logic [6:0] arrival_write_link;
  logic signed [16:0] arrival_write_key;
  logic relink_write;
  logic [6:0] relink_write_slot;
  logic [6:0] relink_write_link;
  logic rekey_write;
  logic [6:0] rekey_write_slot;
  logic signed [16:0] rekey_write_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_write <= 1'b0;
      relink_write <= 1'b0;
      rekey_write <= 1'b0;
    end else begin
      arrival_write <= accept_figure;
      relink_write <= push | fix_write_valid;
      rekey_write <= rekey;
    end
  end

  always_ff @(posedge clk) begin
    arrival_write_tail <= figure_even & list_two;
    arrival_write_tail_other <= append_other;
    arrival_write_prepend <= ~figure_even & list_two;
    arrival_write_slot <= free_slot;
    arrival_write_lead_tail <= list_lead_tail;
    arrival_write_other_tail <= list_other_tail;
    arrival_write_other_head <= list_other_head;
    arrival_write_key <= presented_item.key;
    relink_write_slot <= fix_write_valid ? fix_write_slot : taken_slot;
    relink_write_link <= fix_write_valid ? fix_write_link : push_link;
    rekey_write_slot <= calc_slot;
    rekey_write_key <= next_key;
  end

  assign arrival_write_tail_slot = arrival_write_tail_other ? arrival_write_other_tail : arrival_write_lead_tail;
  assign arrival_write_link = arrival_write_prepend ? arrival_write_other_head : arrival_write_slot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIGURES; i++) begin
      if (arrival_write && (arrival_write_slot == 7'(i) || (arrival_write_tail && arrival_write_tail_slot == 7'(i)))) begin
        link[i] <= arrival_write_link;
      end else if (relink_write && relink_write_slot == 7'(i)) begin
        link[i] <= relink_write_link;
      end
      if (arrival_write && arrival_write_slot == 7'(i)) begin
        key[i] <= arrival_write_key;
      end else if (rekey_write && rekey_write_slot == 7'(i)) begin
        key[i] <= rekey_write_key;
      end
    end
  end

  // slot allocation
  logic [FIGURES-1:0] live_next;
  logic [FIGURES-1:0] vacant;
  logic [15:0] group_vacant;
  logic [2:0] group_first [16];
  logic [3:0] first_group;
  logic [6:0] free_slot_next;

  always_comb begin
    live_next = live;
    if (release_slot) begin
      live_next[calc_slot] = 1'b0;
    end
    if (accept_figure) begin
      live_next[free_slot] = 1'b1;
    end
  end

  assign vacant = ~live_next;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_vacant[g] = |vacant[8*g +: 8];
      group_first[g] = 3'd0;
      for (int j = 7; j >= 0; j--) begin
        if (vacant[8*g + j]) begin
          group_first[g] = 3'(j);
        end
      end
    end
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_vacant[g]) begin
        first_group = 4'(g);
      end
    end
    free_slot_next = {first_group, group_first[first_group]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      free_slot <= 7'd0;
      free_any <= 1'b1;
    end else begin
      live <= live_next;
      free_slot <= free_slot_next;
      free_any <= group_vacant != 16'd0;
    end
  end

  // Staging: the next released band, in the next cycle its heads, then a read of each while the
  // arrival window is empty. The detached list does not change meanwhile. While the arrival window
  // still takes, the heads are read on a spare port instead, the remainder port when no walk reads
  // it, else the arrival port, and kept in registers that load the arrival window as the band starts.
  // The remainder port may be taken between the two reads, and the heads are then read again.
  assign fill_first = (staged_state == STAGE_HEADS) & ~arrival_window_valid;
  assign fill_second = staged_state == STAGE_FILL;
  assign side_port_free = (remainder_port_spare & ~fix_reading) | arrival_port_spare;
  assign side_on_arrival = ~remainder_port_spare | fix_reading;
  assign side_first = (staged_state == STAGE_HEADS) & arrival_window_valid & side_port_free;
  assign side_second = (staged_state == STAGE_SIDE_FILL) & staged_two & side_port_free;
  assign side_retry = (staged_state == STAGE_SIDE_FILL) & staged_two & ~side_port_free;
  assign start_side = start_band & start_staged & (staged_state == STAGE_SIDE_READY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_state <= STAGE_IDLE;
    end else if (stage_start) begin
      staged_state <= STAGE_PICKED;
    end else if (staged_state == STAGE_PICKED) begin
      staged_state <= STAGE_HEADS;
    end else if (fill_first) begin
      staged_state <= STAGE_FILL;
    end else if (side_first) begin
      staged_state <= STAGE_SIDE_FILL;
    end else if (side_second) begin
      staged_state <= STAGE_SIDE_OTHER;
    end else if (side_retry) begin
      staged_state <= STAGE_HEADS;
    end else if ((staged_state == STAGE_SIDE_FILL) | (staged_state == STAGE_SIDE_OTHER)) begin
      staged_state <= STAGE_SIDE_READY;
    end else if (start_staged) begin
      staged_state <= STAGE_IDLE;
    end else if (fill_second) begin
      staged_state <= STAGE_READY;
    end
  end

  always_ff @(posedge clk) begin
    side_from_arrival <= side_on_arrival;
    if (stage_start) begin
      staged_context <= stage_context;
      staged_double <= stage_ahead ? insert_double : slicing_double;
      staged_band <= stage_band;
    end
    if (staged_state == STAGE_PICKED) begin
      staged_line_low <= band_line(staged_band, staged_double);
      staged_line_high <= band_line(staged_band, staged_double) + band_height(staged_double);
      staged_line_above <= band_line(staged_band, staged_double) + (band_height(staged_double) << 1);
      staged_lead <= arrival_lead_head[staged_context][staged_band];
      staged_other <= arrival_other_head[staged_context][staged_band];
      staged_two <= arrival_two[staged_context][staged_band];
      idle_address <= arrival_lead_head[staged_context][staged_band];
    end else if (fill_first | side_first) begin
      idle_address <= staged_other;
    end else if (side_retry) begin
      idle_address <= staged_lead;
    end
    if (staged_state == STAGE_SIDE_FILL) begin
      staged_lead_key <= side_from_arrival ? arrival_read_key : remainder_read_key;
      staged_lead_link <= side_from_arrival ? arrival_read_link : remainder_read_link;
      staged_lead_top <= side_from_arrival ? arrival_read_top : remainder_read_top;
    end
    if (staged_state == STAGE_SIDE_OTHER) begin
      staged_other_key <= side_from_arrival ? arrival_read_key : remainder_read_key;
      staged_other_link <= side_from_arrival ? arrival_read_link : remainder_read_link;
      staged_other_top <= side_from_arrival ? arrival_read_top : remainder_read_top;
    end
  end

  // windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_window_valid <= 1'b0;
      arrival_second_pending <= 1'b0;
      remainder_window_valid <= 1'b0;
      remainder_second_pending <= 1'b0;
      stack_valid <= 1'b0;
      stack_two <= 1'b0;
    end else begin
      if (start_band) begin
        arrival_window_valid <= start_staged;
      end else if (take_arrival) begin
        arrival_window_valid <= arrival_second_valid;
      end
      if (start_side) begin
        arrival_second_pending <= 1'b0;
      end else if (take_arrival) begin
        arrival_second_pending <= arrival_first_link != arrival_first_slot;
      end else if (fill_second) begin
        arrival_second_pending <= staged_two;
      end else begin
        arrival_second_pending <= 1'b0;
      end
      if (start_band) begin
        remainder_window_valid <= stack_any;
      end else if (pop_remainder) begin
        remainder_window_valid <= remainder_second_valid;
      end
      if (pop_remainder) begin
        remainder_second_pending <= remainder_first_link != remainder_first_slot;
      end else begin
        remainder_second_pending <= 1'b0;
      end
      if (start_band) begin
        stack_valid <= 1'b0;
        stack_two <= 1'b0;
      end else if (push) begin
        stack_valid <= 1'b1;
        stack_two <= stack_valid;
      end
    end
  end

  // a pop moves the second figure up, taking its read where it ends in this cycle
  always_ff @(posedge clk) begin
    if (start_side) begin
      arrival_first_slot <= staged_lead;
      arrival_first_key <= staged_lead_key;
      arrival_first_link <= staged_lead_link;
      arrival_first_top <= staged_lead_top;
      arrival_second_valid <= staged_two;
      arrival_second_slot <= staged_other;
      arrival_second_key <= staged_other_key;
      arrival_second_link <= staged_other_link;
      arrival_second_top <= staged_other_top;
    end else if (take_arrival) begin
      arrival_first_slot <= arrival_second_slot;
      arrival_first_key <= arrival_second_pending ? arrival_read_key : arrival_second_key;
      arrival_first_link <= arrival_second_pending ? arrival_read_link : arrival_second_link;
      arrival_first_top <= arrival_second_pending ? arrival_read_top : arrival_second_top;
      arrival_second_valid <= arrival_first_link != arrival_first_slot;
      arrival_second_slot <= arrival_first_link;
    end else if (fill_second) begin
      arrival_first_slot <= staged_lead;
      arrival_first_key <= arrival_read_key;
      arrival_first_link <= arrival_read_link;
      arrival_first_top <= arrival_read_top;
      arrival_second_valid <= staged_two;
      arrival_second_slot <= staged_other;
    end else if (arrival_second_pending) begin
      arrival_second_key <= arrival_read_key;
      arrival_second_link <= arrival_read_link;
      arrival_second_top <= arrival_read_top;
    end
  end

  // An empty remainder window, or one whose last figure is taken while the arrival window is empty,
  // keeps loading the stack as it stands after this cycle's push, so that a band start only sets the
  // valid flag. Such a cycle takes from one window alone, so its push is found without the key
  // compare, which stays off this load. Keys of the stack follow from the calculation stage, matched
  // by slot, and a key that is not in yet is never compared, since a band whose merge compares keys
  // starts only once the calculation is empty. A figure taken in two bands in a row is matched twice,
  // and its later update, the one for this stack, comes last.
  logic remainder_emptied;
  logic lone_push;
  logic [6:0] lone_slot;
  logic [6:0] lone_link;
  logic [3:0] lone_top;

  assign remainder_emptied = ~remainder_window_valid | (~arrival_window_valid & ~remainder_second_valid & ~stall & ~held);
  assign lone_push = ~stall & ~held & (remainder_window_valid ? remainder_continues : arrival_window_valid & arrival_continues);
  assign lone_slot = remainder_window_valid ? remainder_first_slot : arrival_first_slot;
  assign lone_link = stack_two ? stack_second_slot : lone_slot;
  assign lone_top = remainder_window_valid ? remainder_first_top : arrival_first_top;

  // a checked push in the last take holds the next band back as well
  assign placing_now = last_take & lone_push & (lone_sloped | checking | (~remainder_window_valid & arrival_disorder));
  assign settled = ~placing & ~fixing & ~placing_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else if (start_band) begin
      checking <= 1'b0;
    end else if ((push & taken_sloped) | (take_arrival & arrival_disorder)) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_taken <= 1'b0;
    end else if (start_band) begin
      arrival_taken <= 1'b0;
    end else if (take_arrival) begin
      arrival_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_arrival) begin
      arrival_last_key <= arrival_first_key;
    end
  end

  assign stack_first_key_now = (rekey && calc_slot == stack_first_slot) ? next_key : stack_first_key;
  assign stack_second_key_now = (rekey && calc_slot == stack_second_slot) ? next_key : stack_second_key;

  always_ff @(posedge clk) begin
    if (remainder_emptied) begin
      if (lone_push) begin
        remainder_first_slot <= lone_slot;
        remainder_first_key <= stack_first_key_now;
        remainder_first_link <= lone_link;
        remainder_first_top <= lone_top;
        remainder_second_valid <= stack_valid;
        remainder_second_slot <= stack_first_slot;
        remainder_second_key <= stack_first_key_now;
        remainder_second_link <= stack_first_link;
        remainder_second_top <= stack_first_top;
      end else begin
        remainder_first_slot <= stack_first_slot;
        remainder_first_key <= stack_first_key_now;
        remainder_first_link <= stack_first_link;
        remainder_first_top <= stack_first_top;
        remainder_second_valid <= stack_two;
        remainder_second_slot <= stack_second_slot;
        remainder_second_key <= stack_second_key_now;
        remainder_second_link <= stack_second_link;
        remainder_second_top <= stack_second_top;
      end
    end else if (pop_remainder) begin
      remainder_first_slot <= remainder_second_slot;
      remainder_first_key <= remainder_second_pending ? remainder_read_key : remainder_second_key;
      remainder_first_link <= remainder_second_pending ? remainder_read_link : remainder_second_link;
      remainder_first_top <= remainder_second_pending ? remainder_read_top : remainder_second_top;
      remainder_second_valid <= remainder_first_link != remainder_first_slot;
      remainder_second_slot <= remainder_first_link;
    end else if (remainder_second_pending) begin
      remainder_second_key <= remainder_read_key;
      remainder_second_link <= remainder_read_link;
      remainder_second_top <= remainder_read_top;
    end
    if (push) begin
      stack_first_slot <= taken_slot;
      stack_first_key <= stack_first_key_now;
      stack_first_link <= push_link;
      stack_first_top <= taken_top;
      stack_second_slot <= stack_first_slot;
      stack_second_key <= stack_first_key_now;
      stack_second_link <= stack_first_link;
      stack_second_top <= stack_first_top;
    end else if (fix_load) begin
      stack_first_slot <= fix_head_slot;
      stack_first_key <= fix_head_key;
      stack_first_link <= fixed_head_link;
      stack_first_top <= fix_head_top;
      stack_second_slot <= next_is_placed ? fix_slot : fix_next_slot;
      stack_second_key <= next_is_placed ? fix_key : fix_next_key;
      stack_second_link <= fixed_next_link;
      stack_second_top <= next_is_placed ? fix_top : fix_next_top;
    end else begin
      stack_first_key <= stack_first_key_now;
      stack_second_key <= stack_second_key_now;
    end
  end

  // A checked push is still first on the stack when its key comes in. When it does not follow the
  // second figure, it is taken off the top and the walk reads the stack from the third figure on,
  // through the remainder port, which is free while takes wait, at two cycles for each figure passed.
  // The figure is then linked in before the first one that it does not follow, with up to three link
  // writes on the push's port, and the first two figures are reloaded.
  assign place_check = calc_go & calc_places;
  assign stack_in_order = ~stack_two | (calc_odd ? stack_second_key >= next_key : stack_second_key <= next_key);
  assign misplaced = place_check & ~stack_in_order;
  assign fix_reading = fix_state == FIX_READ;
  assign fix_writing = fix_state == FIX_LINK;
  assign walk_found = fix_descending ? remainder_read_key <= fix_key : remainder_read_key >= fix_key;
  assign walk_after_valid = walk_previous_link != walk_previous;
  assign walk_tail = ~walk_found & ~walk_after_valid;
  assign walk_stop = walk_found | walk_tail;
  assign fix_write_valid = fix_writing & ((fix_step != 2'd2) | walk_before_valid);
  assign fix_load = fix_writing & (fix_step == 2'd2);
  assign next_is_placed = walk_previous == fix_head_slot;

  always_comb begin
    case (fix_step)
      2'd0: begin
        fix_write_slot = fix_slot;
        fix_write_link = fixed_after;
      end
      2'd1: begin
        fix_write_slot = walk_previous;
        fix_write_link = walk_candidate;
      end
      default: begin
        fix_write_slot = walk_before;
        fix_write_link = fix_slot;
      end
    endcase
  end

  assign fixed_head_link = (walk_before_valid && walk_before == fix_head_slot) ? fix_slot
                         : (walk_previous == fix_head_slot) ? walk_candidate : fix_head_link;
  assign fixed_next_link = next_is_placed ? fixed_after
                         : (walk_before_valid && walk_before == fix_next_slot) ? fix_slot
                         : (walk_previous == fix_next_slot) ? walk_candidate : fix_next_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_state <= FIX_IDLE;
      fix_step <= 2'd0;
    end else begin
      case (fix_state)
        FIX_IDLE: begin
          if (misplaced) begin
            fix_state <= (stack_first_link == stack_first_slot) ? FIX_LINK : FIX_READ;
          end
          fix_step <= 2'd0;
        end
        FIX_READ: begin
          fix_state <= FIX_CHECK;
        end
        FIX_CHECK: begin
          fix_state <= walk_stop ? FIX_LINK : FIX_READ;
        end
        default: begin
          fix_step <= fix_step + 2'd1;
          if (fix_load) begin
            fix_state <= FIX_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fix_state == FIX_IDLE) begin
      fix_descending <= ~calc_odd;
      fix_slot <= stack_first_slot;
      fix_key <= next_key;
      fix_top <= stack_first_top;
      fix_head_slot <= stack_second_slot;
      fix_head_key <= stack_second_key;
      fix_head_link <= stack_second_link;
      fix_head_top <= stack_second_top;
      walk_first <= 1'b1;
      walk_before_valid <= 1'b0;
      walk_previous <= stack_second_slot;
      walk_previous_link <= stack_second_link;
      walk_candidate <= (stack_first_link == stack_first_slot) ? stack_second_slot : stack_first_link;
      fixed_after <= stack_first_slot;
    end else if (fix_state == FIX_CHECK) begin
      walk_first <= 1'b0;
      if (walk_first) begin
        fix_next_slot <= walk_candidate;
        fix_next_key <= remainder_read_key;
        fix_next_link <= remainder_read_link;
        fix_next_top <= remainder_read_top;
      end
      if (walk_found) begin
        fixed_after <= walk_after_valid ? walk_previous_link : fix_slot;
      end else begin
        walk_before_valid <= 1'b1;
        walk_before <= walk_previous;
        walk_previous <= walk_candidate;
        walk_previous_link <= remainder_read_link;
        if (walk_after_valid) begin
          walk_candidate <= walk_previous_link;
        end
      end
    end
  end

  // sweep position and band constants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 5'd0;
      moving <= 1'b0;
      extra_sweeps <= 16'd0;
    end else begin
      if (start_band) begin
        position <= start_staged ? 5'(staged_band) + 5'd1 : position + 5'd1;
      end else if (skip) begin
        position <= slicing_release;
      end else if (finish | moving) begin
        position <= 5'd0;
      end
      moving <= move_start;
      if (moving && extra_sweeps != 16'hffff) begin
        extra_sweeps <= extra_sweeps + 16'd1;
      end
    end
  end

  // A band started without its staged list follows the band before it, whose top line is its bottom.
  // The lines are registers on both sides of the choice, since the start decides late, and the line
  // above moves with each start, since bands may start in consecutive cycles.
  always_ff @(posedge clk) begin
    if (start_band) begin
      odd <= start_target[0];
      band_number <= start_target;
      line_low <= start_staged ? staged_line_low : line_high;
      line_high <= start_staged ? staged_line_high : line_above;
      line_above <= start_staged ? staged_line_above : line_above + band_height(slicing_double);
    end
  end

  // the first slice that is sent in each band of a sweep has its rows ascending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_fresh <= 1'b0;
    end else if (start_band) begin
      band_fresh <= 1'b1;
    end else if (take) begin
      band_fresh <= 1'b0;
    end
  end

  function automatic logic [15:0] band_line(input logic [3:0] band, input logic double);
    return 16'(BAND) * 16'(double ? {band[2:0], 1'b0} : band);
  endfunction


  // figure buffer, holding each figure relative to its window from ys0 = max(y_bottom, Y0) on:
  // both edges at ys0, ys0 - Y0, the low bits of the top, the height above ys0 (when the top is in
  // the window), the first band and the band of the top (16 above the window)
  logic insert_write;
  logic [6:0] insert_slot;
  logic [114:0] insert_record;
  logic [63:0] buffer_low;
  logic [63:0] buffer_high;

  cf_sram_1r1w_128x64 u_figbuf_lo (
    .clk(clk),
    .write_enable(insert_write),
    .write_address(insert_slot),
    .write_data(insert_record[63:0]),
    .read_enable(take),
    .read_address(taken_slot),
    .read_data(buffer_low)
  );

  cf_sram_1r1w_128x64 u_figbuf_hi (
    .clk(clk),
    .write_enable(insert_write),
    .write_address(insert_slot),
    .write_data({13'd0, insert_record[114:64]}),
    .read_enable(take),
    .read_address(taken_slot),
    .read_data(buffer_high)
  );

  // relative record in two stages, written two cycles after the figure is accepted; its first
  // read comes at least two cycles after the write
  logic prepare_valid;
  logic [6:0] prepare_slot;
  logic prepare_below;
  logic [23:0] prepare_depth;
  logic signed [25:0] prepare_left;
  logic signed [25:0] prepare_right;
  logic [15:0] prepare_rise;
  logic [15:0] prepare_height;
  logic [24:0] prepare_top;
  logic [3:0] prepare_band;
  logic prepare_double;
  logic [1:0] prepare_side_left;
  logic [1:0] prepare_side_right;
  logic [4:0] prepare_dose;
  logic signed [25:0] left_start;
  logic signed [25:0] right_start;
  logic [16:1] top_above;
  logic [4:0] top_band;
  logic [4:0] top_band_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
      insert_write <= 1'b0;
    end else begin
      prepare_valid <= accept_figure;
      insert_write <= prepare_valid;
    end
  end

  always_ff @(posedge clk) begin
    prepare_slot <= free_slot;
    prepare_below <= presented_item.figure.y_bottom < insert_y0;
    prepare_depth <= insert_y0 - presented_item.figure.y_bottom;
    prepare_left <= $signed({2'b0, presented_item.figure.x_left}) - $signed({2'b0, insert_x0});
    prepare_right <= $signed({2'b0, presented_item.figure.x_right}) - $signed({2'b0, insert_x0});
    prepare_rise <= presented_item.figure.y_bottom[15:0] - insert_y0[15:0];
    prepare_height <= presented_item.figure.y_top[15:0] - presented_item.figure.y_bottom[15:0];
    prepare_top <= {1'b0, presented_item.figure.y_top} - {1'b0, insert_y0};
    prepare_band <= presented_item.band;
    prepare_double <= insert_double;
    prepare_side_left <= presented_item.figure.side_left;
    prepare_side_right <= presented_item.figure.side_right;
    prepare_dose <= presented_item.figure.dose;
  end

  assign left_start = prepare_below ? offset(prepare_left, prepare_side_left, prepare_depth) : prepare_left;
  assign right_start = prepare_below ? offset(prepare_right, prepare_side_right, prepare_depth) : prepare_right;

  always_comb begin
    for (int k = 1; k <= BANDS; k++) begin
      top_above[k] = prepare_top > 25'(BAND * k);
    end
    top_band[4] = top_above[16];
    top_band[3] = top_above[8];
    top_band[2] = top_above[{top_band[3], 3'b100}];
    top_band[1] = top_above[{top_band[3:2], 2'b10}];
    top_band[0] = top_above[{top_band[3:1], 1'b1}];
    if (top_above[16]) begin
      top_band[3:0] = 4'd0;
    end
  end

  assign top_band_context = prepare_double ? {top_band[4], 1'b0, top_band[3:1]} : top_band;

  // the top band is kept beside the key, with a top above the window as the last band, whose slice
  // is the last one anyway
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIGURES; i++) begin
      if (prepare_valid && prepare_slot == 7'(i)) begin
        figure_top[i] <= top_band_context[4] ? 4'(band_count(prepare_double) - 5'd1) : top_band_context[3:0];
        figure_sloped[i] <= prepare_side_left != SIDE_VERTICAL;
      end
    end
  end

  always_ff @(posedge clk) begin
    insert_slot <= prepare_slot;
    insert_record <= {prepare_dose, prepare_side_right, prepare_side_left, top_band_context, prepare_band,
                      prepare_below ? prepare_top[15:0] : prepare_height, prepare_top[12:0],
                      prepare_below ? 16'd0 : prepare_rise, right_start, left_start};
  end

  // Read stage: clip the figure to the band, whose constants travel with the figure, since the next
  // band starts while the pipeline still holds this one. An edge at ys0 below EDGE_LOW or above EDGE_HIGH stays
  // on its side of the window within the band, whatever its slope, so the key and the miss test
  // need only the low 19 bits of the corners for the others.
  localparam logic signed [25:0] EDGE_LOW = -26'sd64001;
  localparam logic signed [25:0] EDGE_HIGH = 26'sd128000;

  logic [127:0] record;
  logic signed [25:0] record_left;
  logic signed [25:0] record_right;
  logic [15:0] record_rise;
  logic [12:0] record_top;
  logic [15:0] record_span;
  logic [3:0] record_band;
  logic [4:0] record_top_band;
  logic [1:0] record_side_left;
  logic [1:0] record_side_right;
  logic [4:0] record_dose;
  logic [12:0] unused_record_bits;
  logic first_slice;
  logic top_inside;

  // The figure buffer's output is good only in the cycle after its read, since the read enable
  // follows take and drops while the pipeline stalls. A record that a stall keeps in the read
  // stage is therefore copied out at the first stalled edge and passed on from the copy.
  logic record_held;
  logic [114:0] held_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_held <= 1'b0;
    end else begin
      record_held <= stall & read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stall & read_valid & ~record_held) begin
      held_record <= {buffer_high[50:0], buffer_low};
    end
  end

  assign record = record_held ? {buffer_high[63:51], held_record} : {buffer_high, buffer_low};
  assign record_left = record[25:0];
  assign record_right = record[51:26];
  assign record_rise = record[67:52];
  assign record_top = record[80:68];
  assign record_span = record[96:81];
  assign record_band = record[100:97];
  assign record_top_band = record[105:101];
  assign record_side_left = record[107:106];
  assign record_side_right = record[109:108];
  assign record_dose = record[114:110];
  assign unused_record_bits = record[127:115];
  assign first_slice = record_band == read_band;
  assign top_inside = {1'b0, read_band} == record_top_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      calc_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= take | finish;
      calc_valid <= read_valid;
      out_valid <= calc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      read_end <= finish;
      read_slice <= take;
      read_frees <= take & ~push;
      read_continues <= push;
      read_places <= place_push;
      read_slot <= taken_slot;
      read_tag <= context_slot[oldest];
      read_band <= band_number;
      read_odd <= odd;
      read_double <= slicing_double;
      read_first <= take & band_fresh;
      read_line_low <= line_low;
      read_line_high <= line_high;
      calc_end <= read_end;
      calc_slice <= read_slice;
      calc_frees <= read_frees;
      calc_continues <= read_continues;
      calc_places <= read_places;
      calc_slot <= read_slot;
      calc_tag <= read_tag;
      calc_odd <= read_odd;
      calc_double <= read_double;
      calc_first <= read_first;
      calc_y_start <= first_slice ? record_rise : read_line_low;
      calc_y_end <= top_inside ? record_top : read_line_high[12:0];
      calc_drop <= first_slice ? 16'd0 : read_line_low - record_rise;
      calc_rise_top <= top_inside ? record_span : read_line_high - record_rise;
      calc_x_left <= record_left;
      calc_x_right <= record_right;
      calc_left_low <= record_left < EDGE_LOW;
      calc_left_high <= record_left > EDGE_HIGH;
      calc_right_low <= record_right < EDGE_LOW;
      calc_right_high <= record_right > EDGE_HIGH;
      calc_side_left <= record_side_left;
      calc_side_right <= record_side_right;
      calc_dose <= record_dose;
    end
  end

  // calculation stage: corners of the slice and the next key
  logic signed [25:0] slice_left;
  logic signed [25:0] slice_right;
  logic [12:0] slice_height;

  assign slice_left = offset(calc_x_left, calc_side_left, 24'(calc_drop));
  assign slice_right = offset(calc_x_right, calc_side_right, 24'(calc_drop));
  assign slice_height = calc_y_end - calc_y_start[12:0];

  logic signed [18:0] near_slice_left;
  logic signed [18:0] near_slice_right;
  logic signed [18:0] near_top_left;
  logic signed [18:0] near_top_right;
  logic right_outside;
  logic left_outside;
  logic outside;

  assign near_slice_left = slice_left[18:0];
  assign near_slice_right = slice_right[18:0];
  assign near_top_left = near_offset(calc_x_left[18:0], calc_side_left, calc_rise_top);
  assign near_top_right = near_offset(calc_x_right[18:0], calc_side_right, calc_rise_top);

  always_comb begin
    if (calc_left_low || (!calc_left_high && near_top_left < -19'sd1)) begin
      next_key = -17'sd1;
    end else if (calc_left_high || near_top_left > 19'(SUBFIELD)) begin
      next_key = 17'(SUBFIELD);
    end else begin
      next_key = near_top_left[16:0];
    end
  end

  assign right_outside = calc_right_low | (~calc_right_high & (near_slice_right <= 0) & (near_top_right <= 0));
  assign left_outside = calc_left_high
                      | (~calc_left_low & (near_slice_left >= 19'(SUBFIELD)) & (near_top_left >= 19'(SUBFIELD)));
  assign outside = right_outside | left_outside;

  function automatic logic signed [25:0] offset(input logic signed [25:0] x, input logic [1:0] side,
                                                input logic [23:0] rise);
    logic signed [25:0] step;
    case (side)
      SIDE_EAST: step = $signed({2'b0, rise});
      SIDE_WEST: step = -$signed({2'b0, rise});
      default: step = 26'sd0;
    endcase
    return x + step;
  endfunction

  function automatic logic signed [18:0] near_offset(input logic signed [18:0] x, input logic [1:0] side,
                                                     input logic [15:0] rise);
    logic signed [18:0] step;
    case (side)
      SIDE_EAST: step = $signed({3'b0, rise});
      SIDE_WEST: step = -$signed({3'b0, rise});
      default: step = 19'sd0;
    endcase
    return x + step;
  endfunction

  // A slice whose corners all lie on one side of the window is linked and freed but not sent. One
  // that carries the end is still sent, and the fracturer finds no shots in it.
  slice_t computed;

  always_comb begin
    computed = '0;
    computed.end_token = calc_end & ~calc_slice;
    computed.end_after = calc_end & calc_slice;
    computed.slot = calc_tag;
    if (calc_slice) begin
      computed.odd = calc_odd;
      computed.y = 17'(calc_y_start);
      computed.height = slice_height;
      computed.x_left = slice_left;
      computed.x_right = slice_right;
      computed.side_left = calc_side_left;
      computed.side_right = calc_side_right;
      computed.dose = calc_dose;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      out_slice <= computed;
      out_misses <= ~calc_end & outside;
      out_double <= calc_double;
      out_first <= calc_first;
    end
  end

  // Row order in double bands. Sent slices of a band alternate between ascending and descending
  // rows, so the order is set here, where a slice that misses the window is known.
  logic descending_next;
  logic out_descending;
  slice_t out_ordered;

  assign out_descending = out_double & ~out_first & descending_next;

  always_comb begin
    out_ordered = out_slice;
    out_ordered.descending = out_descending;
  end

  // output register and skid; the output stage moves only while the skid is empty
  logic sends;

  assign sends = ~out_misses;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descending_next <= 1'b0;
    end else if (out_valid & ~stall & ~out_slice.end_token) begin
      descending_next <= out_descending ^ sends;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (slice_ready) begin
        skid_valid <= 1'b0;
      end
    end else if (out_valid) begin
      if (slice_valid & ~slice_ready) begin
        skid_valid <= sends;
      end else begin
        slice_valid <= sends;
      end
    end else if (slice_ready) begin
      slice_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (slice_ready) begin
        slice <= skid;
      end
    end else if (out_valid) begin
      if (slice_valid & ~slice_ready) begin
        skid <= out_ordered;
      end else begin
        slice <= out_ordered;
      end
    end
  end

  // list invariants
  assert property (@(posedge clk) disable iff (!rst_n)
    accept_figure & ~figure_late & (newest == oldest) |-> {1'b0, figure_band} >= position);
  assert property (@(posedge clk) disable iff (!rst_n)
    accept_figure & ~figure_late |->
      !(staged_state != STAGE_IDLE && staged_context == insert_context && staged_band == figure_band));
  assert property (@(posedge clk) disable iff (!rst_n) accept_figure |-> have_context && !context_closed[newest]);
  assert property (@(posedge clk) disable iff (!rst_n) accept_figure |-> !live[free_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) accept_figure |-> {1'b0, figure_band} < band_count(insert_double));
  assert property (@(posedge clk) disable iff (!rst_n) push |-> live[taken_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) release_slot |-> live[calc_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) accept_figure & push |-> taken_slot != free_slot);
  assert property (@(posedge clk) disable iff (!rst_n)
    read_valid & read_slice & ~stall |->
      record_top_band >= {1'b0, read_band}
      && read_continues == ({1'b0, read_band} != record_top_band && {1'b0, read_band} != band_count(read_double) - 5'd1));
  assert property (@(posedge clk) disable iff (!rst_n) take & insert_write |-> taken_slot != insert_slot);
  assert property (@(posedge clk) disable iff (!rst_n) start_band & start_staged & ~finish |-> {1'b0, staged_band} >= position);
  assert property (@(posedge clk) disable iff (!rst_n) start_band & finish |-> start_staged && staged_context != oldest);
  assert property (@(posedge clk) disable iff (!rst_n)
    start_band & ~start_staged |->
      line_high == band_line(position[3:0], slicing_double) && line_above == line_high + band_height(slicing_double));
  assert property (@(posedge clk) disable iff (!rst_n) accept_open |-> context_count == 2'd0 || context_closed[newest]);
  assert property (@(posedge clk) disable iff (!rst_n) insert_context == newest && insert_release == release_bound[newest]);
  assert property (@(posedge clk) disable iff (!rst_n)
    slicing_release == release_bound[oldest] && slicing_arrivals == arrival_any[oldest] && slicing_lates == late_any[oldest]);
  // a window that can pop holds its second figure, and the staged list is read only while the window is empty
  assert property (@(posedge clk) disable iff (!rst_n) take_arrival & ~arrival_second_valid |-> arrival_first_link == arrival_first_slot);
  assert property (@(posedge clk) disable iff (!rst_n) pop_remainder & ~remainder_second_valid |-> remainder_first_link == remainder_first_slot);
  assert property (@(posedge clk) disable iff (!rst_n) fill_second |-> !arrival_window_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    remainder_emptied |-> lone_push == push && !(push && (lone_slot != taken_slot || lone_top != taken_top)));
  // no pending array write hits an entry that a port reads for a window
  logic arrival_port_used;
  logic remainder_port_used;

  assign arrival_port_used = fill_first | (fill_second & staged_two) | (take_arrival & (arrival_first_link != arrival_first_slot))
                           | ((side_first | side_second) & side_on_arrival);
  assign remainder_port_used = (pop_remainder & (remainder_first_link != remainder_first_slot))
                             | ((side_first | side_second) & ~side_on_arrival);

  assert property (@(posedge clk) disable iff (!rst_n)
    arrival_port_used & relink_write |-> arrival_read_address != relink_write_slot);
  assert property (@(posedge clk) disable iff (!rst_n)
    remainder_port_used & relink_write |-> remainder_read_address != relink_write_slot);
  // keys that the merge may compare are read and compared only after their last update
  function automatic logic key_pending(input logic [6:0] slot);
    return (read_valid && read_continues && read_slot == slot) || (calc_valid && calc_continues && calc_slot == slot)
           || (rekey_write && rekey_write_slot == slot);
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) arrival_port_used |-> !key_pending(arrival_read_address));
  assert property (@(posedge clk) disable iff (!rst_n)
    remainder_port_used & arrival_window_valid |-> !key_pending(remainder_read_address));
  assert property (@(posedge clk) disable iff (!rst_n) (side_first | side_second) |-> !key_pending(idle_address));
  // a port is taken for the staged heads only while its window has no read left to make
  assert property (@(posedge clk) disable iff (!rst_n)
    take_arrival & (arrival_first_link != arrival_first_slot) |-> arrival_read_address == arrival_first_link);
  assert property (@(posedge clk) disable iff (!rst_n)
    pop_remainder & (remainder_first_link != remainder_first_slot) |-> remainder_read_address == remainder_first_link);
  assert property (@(posedge clk) disable iff (!rst_n)
    side_first |-> (side_on_arrival ? arrival_read_address : remainder_read_address) == staged_lead);
  assert property (@(posedge clk) disable iff (!rst_n)
    side_second |-> (side_on_arrival ? arrival_read_address : remainder_read_address) == staged_other);
  // a head read reaches its register in the next cycle, where no one else reads its port
  assert property (@(posedge clk) disable iff (!rst_n)
    (side_first | side_second) & ~side_on_arrival |=> !remainder_second_pending && fix_state != FIX_CHECK);
  assert property (@(posedge clk) disable iff (!rst_n)
    (side_first | side_second) & side_on_arrival |=> !arrival_second_pending && !fill_second);
  assert property (@(posedge clk) disable iff (!rst_n)
    take & arrival_window_valid & remainder_window_valid |->
      !(read_valid && read_continues && read_slot == remainder_first_slot)
      && !(calc_valid && calc_continues && calc_slot == remainder_first_slot));
  assert property (@(posedge clk) disable iff (!rst_n)
    arrival_port_used & arrival_write |->
      arrival_read_address != arrival_write_slot && !(arrival_write_tail && arrival_read_address == arrival_write_tail_slot));
  assert property (@(posedge clk) disable iff (!rst_n)
    remainder_port_used & arrival_write |->
      remainder_read_address != arrival_write_slot && !(arrival_write_tail && remainder_read_address == arrival_write_tail_slot));

  // stack order
  logic band_ordered;

  function automatic logic key_order(input logic descending, input logic signed [16:0] first,
                                     input logic signed [16:0] second);
    return descending ? first >= second : first <= second;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_ordered <= 1'b0;
    end else if (start_band) begin
      band_ordered <= start_staged | checking;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) place_check |-> stack_valid && stack_first_slot == calc_slot);
  assert property (@(posedge clk) disable iff (!rst_n) place_check |-> !fixing);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !placing && !fixing);
  assert property (@(posedge clk) disable iff (!rst_n) fixing |-> !take && !start_band && !rekey);
  assert property (@(posedge clk) disable iff (!rst_n)
    fix_reading |-> !key_pending(walk_candidate) && !(relink_write && relink_write_slot == walk_candidate));
  assert property (@(posedge clk) disable iff (!rst_n)
    start_band & stack_two & ~push & (checking | start_staged) |->
      key_order(start_target[0], stack_first_key_now, stack_second_key_now));
  assert property (@(posedge clk) disable iff (!rst_n)
    pop_remainder & remainder_second_valid & band_ordered |->
      key_order(odd, remainder_first_key, remainder_second_pending ? remainder_read_key : remainder_second_key));

endmodule
