module cf_fracture
  import cf_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic clk,
  input logic rst_n,
  input slice_t slice,
  input logic slice_valid,
  output logic slice_ready,
  input logic [11:0] limit_w,
  input logic [11:0] limit_h,
  output piece_t [LANES-1:0] piece,
  output logic [1:0] piece_count,
  output logic bundle_end,
  output logic [5:0] bundle_slot,
  output logic bundle_valid,
  input logic bundle_ready
);

  // a row gives up to 2 LANES - 1 shots a cycle, so that a row of LANES or more
  // shots never leaves the output short, whatever its length
  localparam int ROW_SHOTS = 2 * LANES - 1;
  // the queue holds a row's shots beyond two cycles of bundles, as a row
  // waits for room by the count alone
  localparam int QUEUE = 2 * ROW_SHOTS + LANES;
  localparam int QUEUE_BITS = $clog2(QUEUE);
  localparam int COUNT_BITS = $clog2(QUEUE + 1);
  localparam int PIECE_BITS = $clog2(ROW_SHOTS + 1);
  // rows waiting for the shot stage: they absorb the cycle that each end token
  // and each gap of the band sequencer costs upstream
  localparam int ROWS = 4;
  localparam int ROW_BITS = 2;
  // the current row keeps limit multiples up to twice the shots of one cycle,
  // from which the piece flags of its next cycle are set
  localparam int MULTIPLES = 2 * ROW_SHOTS;
  localparam int MULTIPLE_BITS = $clog2(MULTIPLES * MAX_SHOT + 1);
  localparam logic [COUNT_BITS-1:0] GENERATE_LIMIT = COUNT_BITS'(QUEUE - ROW_SHOTS);

  // an edge more than 8,000 units outside the window stays outside by more
  // than a shot, so edges are held in 18 bits
  localparam logic signed [25:0] EDGE_LOW = -26'sd16000;
  localparam logic signed [25:0] EDGE_HIGH = 26'sd80000;
  localparam logic signed [17:0] WINDOW = 18'(SUBFIELD);

  typedef struct packed {
    logic end_token;
    logic end_after;
    logic [5:0] slot;
    logic odd;
    logic [16:0] y;
    logic [11:0] height;
    logic signed [17:0] left;
    logic signed [17:0] right;
    logic [1:0] side_left;
    logic [1:0] side_right;
    logic [4:0] dose;
    logic [11:0] limit_w;
    logic [11:0] row_limit;
  } sliced_t;

  typedef struct packed {
    sliced_t base;
    logic [11:0] width;
    logic parallel;
  } measured_t;

  typedef struct packed {
    logic end_token;
    logic end_after;
    logic [5:0] slot;
    logic odd;
    logic [16:0] y;
    logic [11:0] height;
    logic signed [17:0] left_bottom;
    logic signed [17:0] left_top;
    logic signed [17:0] right_bottom;
    logic signed [17:0] right_top;
    logic [1:0] side_left;
    logic [1:0] side_right;
    logic [4:0] dose;
    logic [11:0] limit_w;
  } edges_t;

  typedef struct packed {
    logic present;
    logic signed [17:0] x;
    logic upper;
  } triangle_t;

  typedef struct packed {
    logic end_after;
    logic [5:0] slot;
    logic odd;
    logic [16:0] y;
    logic [11:0] height;
    logic [4:0] dose;
    triangle_t left_triangle;
    triangle_t right_triangle;
    logic [16:0] rectangle_left;
    logic [16:0] rectangle_right;
    logic [16:0] width;
    logic [ROW_SHOTS:1][MULTIPLE_BITS-1:0] multiple;
  } row_t;

  typedef struct packed {
    logic end_after;
    logic [5:0] slot;
    logic odd;
    logic [16:0] y;
    logic [11:0] height;
    logic [4:0] dose;
    triangle_t first_triangle;
    triangle_t last_triangle;
    logic [16:0] position;
    logic [16:0] remaining;
    logic [16:0] rectangle_left;
    logic [ROW_SHOTS:0] exists;
    logic [MULTIPLES:1][MULTIPLE_BITS-1:0] multiple;
  } current_t;

  typedef struct packed {
    logic shot;
    logic end_after;
    logic [5:0] slot;
    piece_t piece;
  } queued_t;

  function automatic logic signed [17:0] clamp_edge(input logic signed [25:0] edge_x);
    logic signed [17:0] result;
    result = edge_x[17:0];
    if (edge_x < EDGE_LOW)
      result = EDGE_LOW[17:0];
    if (edge_x > EDGE_HIGH)
      result = EDGE_HIGH[17:0];
    return result;
  endfunction

  function automatic logic signed [17:0] slope_step(input logic [1:0] side, input logic [11:0] length);
    logic signed [17:0] extended;
    logic signed [17:0] result;
    extended = signed'({6'd0, length});
    case (side)
      SIDE_EAST: result = extended;
      SIDE_WEST: result = -extended;
      default: result = '0;
    endcase
    return result;
  endfunction

  function automatic logic [QUEUE_BITS-1:0] queue_index(input logic [QUEUE_BITS-1:0] base,
                                                       input logic [QUEUE_BITS:0] offset);
    logic [QUEUE_BITS:0] sum;
    sum = {1'b0, base} + offset;
    if (sum >= (QUEUE_BITS + 1)'(QUEUE))
      sum = sum - (QUEUE_BITS + 1)'(QUEUE);
    return sum[QUEUE_BITS-1:0];
  endfunction

  // slice fifo, limits sampled on acceptance

  measured_t measured_next;
  measured_t [1:0] accepted;
  measured_t accept_head;
  logic accept_write;
  logic accept_read;
  logic [1:0] accept_count;
  logic accept_push;
  logic accept_pop;
  logic signed [25:0] slice_width;

  always_comb begin
    slice_width = slice.x_right - slice.x_left;
    measured_next.base.end_token = slice.end_token;
    measured_next.base.end_after = slice.end_after;
    measured_next.base.slot = slice.slot;
    measured_next.base.odd = slice.odd;
    measured_next.base.y = slice.y;
    measured_next.base.height = slice.height[11:0];
    measured_next.base.left = clamp_edge(slice.x_left);
    measured_next.base.right = clamp_edge(slice.x_right);
    measured_next.base.side_left = slice.side_left;
    measured_next.base.side_right = slice.side_right;
    measured_next.base.dose = slice.dose;
    measured_next.base.limit_w = limit_w;
    measured_next.base.row_limit = limit_h;
    if ((slice.side_left != SIDE_VERTICAL || slice.side_right != SIDE_VERTICAL) && limit_w < limit_h)
      measured_next.base.row_limit = limit_w;
    measured_next.width = slice_width[11:0];
    if (slice_width > 26'sd4095)
      measured_next.width = 12'd4095;
    measured_next.parallel = slice.side_left == slice.side_right && slice.side_left != SIDE_VERTICAL;
  end

  assign slice_ready = accept_count != 2'd2;
  assign accept_push = slice_valid && slice_ready;
  assign accept_head = accepted[accept_read];

  always_ff @(posedge clk) begin
    if (accept_push)
      accepted[accept_write] <= measured_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_write <= 1'b0;
      accept_read <= 1'b0;
      accept_count <= 2'd0;
    end else begin
      if (accept_push)
        accept_write <= !accept_write;
      if (accept_pop)
        accept_read <= !accept_read;
      accept_count <= accept_count + 2'(accept_push) - 2'(accept_pop);
    end
  end

  sliced_t sliced;
  logic sliced_last;

  // the one-row test splits over the two limits, so that it does not wait for their minimum
  always_comb begin
    sliced = accept_head.base;
    if (accept_head.parallel && accept_head.width < accept_head.base.row_limit)
      sliced.row_limit = accept_head.width;
    sliced_last = accept_head.base.height <= accept_head.base.row_limit
                  && (!accept_head.parallel || accept_head.base.height <= accept_head.width);
  end

  // row cutter

  // The height above the current row and whether that row is the last are kept in registers, so
  // that the loop's enables do not wait for a compare.
  sliced_t cut;
  logic [11:0] cut_rest;
  logic cut_valid;
  logic cut_load;
  logic cut_issue;
  logic cut_done;
  logic cut_last;
  logic signed [17:0] left_top;
  logic signed [17:0] right_top;
  edges_t edges;
  edges_t edges_next;
  logic edges_valid;
  logic edges_move;
  logic merge;

  always_comb begin
    left_top = cut.left + slope_step(cut.side_left, cut.row_limit);
    right_top = cut.right + slope_step(cut.side_right, cut.row_limit);
    if (cut_last) begin
      left_top = cut.left + slope_step(cut.side_left, cut.height);
      right_top = cut.right + slope_step(cut.side_right, cut.height);
    end
    edges_next.end_token = cut.end_token;
    edges_next.end_after = cut.end_after && cut_last;
    edges_next.slot = cut.slot;
    edges_next.odd = cut.odd;
    edges_next.y = cut.y;
    edges_next.height = cut_last ? cut.height : cut.row_limit;
    edges_next.left_bottom = cut.left;
    edges_next.left_top = left_top;
    edges_next.right_bottom = cut.right;
    edges_next.right_top = right_top;
    edges_next.side_left = cut.side_left;
    edges_next.side_right = cut.side_right;
    edges_next.dose = cut.dose;
    edges_next.limit_w = cut.limit_w;
  end

  // An end token right behind a row rides on that row, unless the row already ends its own
  // subfield, since the token then belongs to the next one.
  assign merge = edges_move && !edges.end_token && !edges.end_after && cut_valid && cut.end_token;
  assign cut_issue = cut_valid && !merge && (!edges_valid || edges_move);
  assign cut_done = merge || (cut_issue && (cut.end_token || cut_last));
  assign cut_load = !cut_valid || cut_done;
  assign accept_pop = accept_count != 2'd0 && cut_load;

  always_ff @(posedge clk) begin
    if (cut_load) begin
      cut <= sliced;
      cut_rest <= sliced.height - sliced.row_limit;
      cut_last <= sliced_last;
    end else if (cut_issue) begin
      cut.y <= cut.y + 17'(cut.row_limit);
      cut.height <= cut_rest;
      cut.left <= left_top;
      cut.right <= right_top;
      cut_rest <= cut_rest - cut.row_limit;
      cut_last <= cut_rest <= cut.row_limit;
    end
    if (!edges_valid || edges_move)
      edges <= edges_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
      edges_valid <= 1'b0;
    end else begin
      if (cut_load)
        cut_valid <= accept_count != 2'd0;
      if (!edges_valid || edges_move)
        edges_valid <= cut_issue;
    end
  end

  // row shapes and x clipping

  row_t row_next;
  logic signed [17:0] rectangle_left;
  logic signed [17:0] rectangle_right;
  logic row_rectangle;
  logic signed [17:0] left_low;
  logic signed [17:0] left_high;
  logic signed [17:0] right_low;
  logic signed [17:0] right_high;
  logic row_has_shots;

  always_comb begin
    rectangle_left = edges.side_left == SIDE_EAST ? edges.left_top : edges.left_bottom;
    rectangle_right = edges.side_right == SIDE_WEST ? edges.right_top : edges.right_bottom;
    if (rectangle_left < 18'sd0)
      rectangle_left = 18'sd0;
    if (rectangle_right > WINDOW)
      rectangle_right = WINDOW;
    left_low = edges.side_left == SIDE_EAST ? edges.left_bottom : edges.left_top;
    left_high = edges.side_left == SIDE_EAST ? edges.left_top : edges.left_bottom;
    right_low = edges.side_right == SIDE_EAST ? edges.right_bottom : edges.right_top;
    right_high = edges.side_right == SIDE_EAST ? edges.right_top : edges.right_bottom;

    row_next.end_after = edges.end_token || edges.end_after || merge;
    row_next.slot = edges.slot;
    row_next.odd = edges.odd;
    row_next.y = edges.y;
    row_next.height = edges.height;
    row_next.dose = edges.dose;
    row_next.left_triangle.present = !edges.end_token && edges.side_left != SIDE_VERTICAL
                                     && left_high > 18'sd0 && left_low < WINDOW;
    row_next.left_triangle.x = left_low;
    row_next.left_triangle.upper = edges.side_left == SIDE_WEST;
    row_next.right_triangle.present = !edges.end_token && edges.side_right != SIDE_VERTICAL
                                      && right_high > 18'sd0 && right_low < WINDOW;
    row_next.right_triangle.x = right_low;
    row_next.right_triangle.upper = edges.side_right == SIDE_EAST;
    row_rectangle = !edges.end_token && rectangle_right > rectangle_left;
    row_next.rectangle_left = rectangle_left[16:0];
    row_next.rectangle_right = rectangle_right[16:0];
    row_next.width = row_rectangle ? 17'(rectangle_right - rectangle_left) : 17'd0;
    for (int k = 1; k <= ROW_SHOTS; k++)
      row_next.multiple[k] = MULTIPLE_BITS'(edges.limit_w) * MULTIPLE_BITS'(k);
    row_has_shots = row_rectangle || row_next.left_triangle.present || row_next.right_triangle.present;
  end

  // row fifo, rows outside the window are dropped

  row_t [ROWS-1:0] rows;
  logic [ROW_BITS-1:0] row_write;
  logic [ROW_BITS-1:0] row_read;
  logic [ROW_BITS:0] row_count;
  logic row_push;
  logic row_pop;

  assign edges_move = edges_valid && row_count != (ROW_BITS + 1)'(ROWS);
  assign row_push = edges_move && (row_has_shots || row_next.end_after);

  // the free entry is written by every row, and only a kept row moves the pointer
  always_ff @(posedge clk) begin
    if (edges_move)
      rows[row_write] <= row_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= '0;
      row_read <= '0;
      row_count <= '0;
    end else begin
      if (row_push)
        row_write <= row_write + 1'b1;
      if (row_pop)
        row_read <= row_read + 1'b1;
      row_count <= row_count + (ROW_BITS + 1)'(row_push) - (ROW_BITS + 1)'(row_pop);
    end
  end

  // next row, with the flags of the pieces that its width holds

  row_t row_head;
  logic [ROW_SHOTS:0] head_exists;
  logic head_valid;
  logic head_load;
  logic current_load;

  assign head_load = !head_valid || current_load;
  assign row_pop = head_load && row_count != '0;

  always_ff @(posedge clk) begin
    if (head_load) begin
      row_head <= rows[row_read];
      head_exists[0] <= rows[row_read].width != 17'd0;
      for (int k = 1; k <= ROW_SHOTS; k++)
        head_exists[k] <= rows[row_read].width > 17'(rows[row_read].multiple[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= row_count != '0;
    end
  end

  // current row

  current_t current;
  current_t loaded;
  logic current_valid;

  always_comb begin
    loaded.end_after = row_head.end_after;
    loaded.slot = row_head.slot;
    loaded.odd = row_head.odd;
    loaded.y = row_head.y;
    loaded.height = row_head.height;
    loaded.dose = row_head.dose;
    loaded.first_triangle = row_head.odd ? row_head.right_triangle : row_head.left_triangle;
    loaded.last_triangle = row_head.odd ? row_head.left_triangle : row_head.right_triangle;
    loaded.position = row_head.odd ? row_head.rectangle_right : row_head.rectangle_left;
    loaded.rectangle_left = row_head.rectangle_left;
    loaded.remaining = row_head.width;
    loaded.exists = head_exists;
    for (int j = 1; j <= MULTIPLES; j++) begin
      if (j <= ROW_SHOTS)
        loaded.multiple[j] = row_head.multiple[j];
      else
        loaded.multiple[j] = row_head.multiple[ROW_SHOTS] + row_head.multiple[j - ROW_SHOTS];
    end
  end

  // shots of the current row

  logic [ROW_SHOTS:0][MULTIPLE_BITS-1:0] step;
  logic [ROW_SHOTS:0][17:0] difference;
  logic [ROW_SHOTS:0] exists;
  logic [MULTIPLES:0] beyond;
  logic [ROW_SHOTS:0] reached;
  logic [ROW_SHOTS:0][16:0] forward;
  logic [ROW_SHOTS:0][16:0] backward;
  piece_t [ROW_SHOTS-1:0] rectangle_piece;
  piece_t first_piece;
  piece_t last_piece;
  logic [ROW_SHOTS:0] take_first;
  logic [ROW_SHOTS:0] take_piece;
  logic [ROW_SHOTS:0] take_last;
  logic [ROW_SHOTS:0] take;
  piece_t [ROW_SHOTS-1:0] generated;
  logic [QUEUE_BITS:0] shots_now;
  logic [PIECE_BITS-1:0] pieces_now;
  logic row_done;
  logic generate_now;
  logic [QUEUE_BITS:0] pushed;

  always_comb begin
    step[0] = '0;
    for (int j = 1; j <= ROW_SHOTS; j++)
      step[j] = current.multiple[j];
    for (int j = 0; j <= ROW_SHOTS; j++) begin
      difference[j] = signed'({1'b0, current.remaining}) - signed'(18'(step[j]));
      forward[j] = current.position + 17'(step[j]);
      backward[j] = current.position - 17'(step[j]);
    end
    exists = current.exists;
    reached = {exists[ROW_SHOTS-1:0], 1'b1};

    // the piece flags of the next cycle, when j pieces are taken in this one, are beyond[j + k]
    beyond[0] = current.remaining != 17'd0;
    for (int m = 1; m <= MULTIPLES; m++)
      beyond[m] = current.remaining > 17'(current.multiple[m]);

    for (int j = 0; j < ROW_SHOTS; j++) begin
      rectangle_piece[j].x = signed'({1'b0, forward[j]});
      if (current.odd)
        rectangle_piece[j].x = signed'({1'b0, exists[j+1] ? backward[j+1] : current.rectangle_left});
      rectangle_piece[j].y = current.y;
      rectangle_piece[j].width = exists[j+1] ? current.multiple[1][11:0] : difference[j][11:0];
      rectangle_piece[j].height = current.height;
      rectangle_piece[j].shape = SHAPE_RECT;
      rectangle_piece[j].dose = current.dose;
    end
    first_piece.x = current.first_triangle.x;
    first_piece.y = current.y;
    first_piece.width = current.height;
    first_piece.height = current.height;
    // bit 0 of a triangle's shape is a right angle on the right, as on a left edge
    first_piece.shape = {1'b1, current.first_triangle.upper, !current.odd};
    first_piece.dose = current.dose;
    last_piece = first_piece;
    last_piece.x = current.last_triangle.x;
    last_piece.shape = {1'b1, current.last_triangle.upper, current.odd};

    // order: first triangle, pieces, last triangle
    take_first = '0;
    take_first[0] = current.first_triangle.present;
    take_piece[0] = !current.first_triangle.present && exists[0];
    take_last[0] = !current.first_triangle.present && !exists[0] && current.last_triangle.present;
    for (int k = 1; k <= ROW_SHOTS; k++) begin
      if (current.first_triangle.present) begin
        take_piece[k] = exists[k-1];
        take_last[k] = current.last_triangle.present && !exists[k-1] && reached[k-1];
      end else begin
        take_piece[k] = exists[k];
        take_last[k] = current.last_triangle.present && !exists[k] && reached[k];
      end
    end
    take = take_first | take_piece | take_last;

    generated[0] = take_first[0] ? first_piece : take_piece[0] ? rectangle_piece[0] : last_piece;
    for (int k = 1; k < ROW_SHOTS; k++) begin
      generated[k] = current.first_triangle.present ? rectangle_piece[k-1] : rectangle_piece[k];
      if (take_last[k])
        generated[k] = last_piece;
    end

    shots_now = '0;
    pieces_now = '0;
    for (int k = 0; k < ROW_SHOTS; k++) begin
      shots_now = shots_now + (QUEUE_BITS + 1)'(take[k]);
      pieces_now = pieces_now + PIECE_BITS'(take_piece[k]);
    end
    row_done = !take[ROW_SHOTS];
    pushed = shots_now == '0 ? (QUEUE_BITS + 1)'(1) : shots_now;
  end

  // shot queue

  queued_t [QUEUE-1:0] queue;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0] queue_count;
  logic [QUEUE_BITS:0] popped;

  // The room for a row is taken from the count alone, without the entries
  // that leave in this cycle, to keep the pop logic off the row's enables.
  // A row waits only while the queue holds three cycles of bundles.
  assign generate_now = current_valid && queue_count <= GENERATE_LIMIT;
  assign current_load = !current_valid || (generate_now && row_done);

  logic [16:0] position_next;
  logic [16:0] remaining_next;
  logic [ROW_SHOTS:0] exists_next;

  always_comb begin
    position_next = current.position;
    remaining_next = '0;
    exists_next = '0;
    for (int j = 0; j <= ROW_SHOTS; j++) begin
      if (pieces_now == PIECE_BITS'(j)) begin
        position_next = current.odd ? backward[j] : forward[j];
        if (exists[j])
          remaining_next = difference[j][16:0];
        exists_next = beyond[j +: ROW_SHOTS + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_load) begin
      current <= loaded;
    end else if (generate_now) begin
      current.first_triangle.present <= 1'b0;
      current.position <= position_next;
      current.remaining <= remaining_next;
      current.exists <= exists_next;
    end
  end

  // The queue has room for a whole row's shots whenever a row generates, so
  // all of those entries are written, and only the count says which hold a
  // shot. The write does not wait for the count.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      for (int k = 0; k < ROW_SHOTS; k++) begin
        if (generate_now && queue_index(queue_write, (QUEUE_BITS + 1)'(k)) == QUEUE_BITS'(e)) begin
          queue[e].shot <= (QUEUE_BITS + 1)'(k) < shots_now;
          queue[e].end_after <= shots_now == '0
                                || (row_done && current.end_after && (QUEUE_BITS + 1)'(k + 1) == shots_now);
          queue[e].slot <= current.slot;
          queue[e].piece <= generated[k];
        end
      end
    end
  end

  // bundle of up to LANES shots, never across an end token

  queued_t [LANES:0] look;
  logic [1:0] count_next;
  logic end_next;
  logic taking;

  always_comb begin
    for (int i = 0; i <= LANES; i++) begin
      look[i] = queue[0];
      for (int e = 1; e < QUEUE; e++) begin
        if (queue_index(queue_read, (QUEUE_BITS + 1)'(i)) == QUEUE_BITS'(e))
          look[i] = queue[e];
      end
    end
    taking = 1'b1;
    count_next = 2'd0;
    end_next = 1'b0;
    popped = '0;
    for (int i = 0; i < LANES; i++) begin
      if (taking && queue_count > COUNT_BITS'(i)) begin
        popped = popped + 1'b1;
        if (look[i].shot) begin
          count_next = count_next + 2'd1;
          if (look[i].end_after) begin
            end_next = 1'b1;
            taking = 1'b0;
          end
        end else begin
          end_next = 1'b1;
          taking = 1'b0;
        end
      end else begin
        taking = 1'b0;
      end
    end
    if (taking && queue_count > COUNT_BITS'(LANES) && !look[LANES].shot) begin
      end_next = 1'b1;
      popped = popped + 1'b1;
    end
  end

  // the binner's ready comes from a register, so the queue pops on it directly

  typedef struct packed {
    piece_t [LANES-1:0] piece;
    logic [1:0] count;
    logic end_token;
    logic [5:0] slot;
  } bundle_t;

  bundle_t made;
  logic produced;
  logic bundle_load;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      made.piece[i] = look[i].piece;
    made.count = count_next;
    made.end_token = end_next;
    made.slot = look[0].slot;
  end

  assign produced = count_next != 2'd0 || end_next;
  assign bundle_load = !bundle_valid || bundle_ready;

  always_ff @(posedge clk) begin
    if (bundle_load) begin
      piece <= made.piece;
      piece_count <= made.count;
      bundle_end <= made.end_token;
      bundle_slot <= made.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      bundle_valid <= 1'b0;
    end else begin
      if (current_load)
        current_valid <= head_valid;
      if (generate_now)
        queue_write <= queue_index(queue_write, pushed);
      if (bundle_load)
        queue_read <= queue_index(queue_read, popped);
      queue_count <= queue_count + (generate_now ? COUNT_BITS'(pushed) : '0)
                     - (bundle_load ? COUNT_BITS'(popped) : '0);
      if (bundle_load)
        bundle_valid <= produced;
    end
  end

  assert property (@(posedge clk) !rst_n || !current_valid || current.exists == beyond[ROW_SHOTS:0]);

  // a row in the current register always has a shot or an end token left
  assert property (@(posedge clk) !rst_n || !current_valid || take[0] || current.end_after);

  assert property (@(posedge clk) !rst_n || queue_count <= COUNT_BITS'(QUEUE));

  assert property (@(posedge clk) !rst_n || !cut_valid || cut_last == (cut.height <= cut.row_limit));

  assert property (@(posedge clk) !rst_n || !cut_valid || cut_last || cut_rest == cut.height - cut.row_limit);

  // a row height of 0 would never end a slice
  assert property (@(posedge clk) !rst_n || !accept_push || (limit_w != 12'd0 && limit_h != 12'd0));

  assert property (@(posedge clk)
    !rst_n || !accept_push || slice.end_token || !measured_next.parallel || slice_width > 26'sd0);

endmodule
