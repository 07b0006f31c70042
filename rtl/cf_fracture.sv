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
  // rows waiting for the shot stage, a multiple of LANES: they absorb the cycle
  // that each end token and each gap of the band sequencer costs upstream
  localparam int ROWS = LANES > 2 ? 2 * LANES : 4;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int CUT_BITS = $clog2(LANES + 1);
  // the rest of a slice is compared with up to twice the rows of one cycle
  localparam int SPAN_BITS = $clog2(2 * LANES * MAX_SHOT + 1);
  // the current row keeps limit multiples up to twice the shots of one cycle,
  // from which the piece flags of its next cycle are set
  localparam int MULTIPLES = 2 * ROW_SHOTS;
  localparam int MULTIPLE_BITS = $clog2(MULTIPLES * MAX_SHOT + 1);
  localparam logic [COUNT_BITS-1:0] GENERATE_LIMIT = COUNT_BITS'(QUEUE - ROW_SHOTS);

  // An edge is clamped to 16,000 units outside the window and moves at most 8,000 over a slice,
  // so it stays outside by more than a shot and edges are held in 18 bits.
  localparam logic signed [25:0] EDGE_LOW = -26'sd16000;
  localparam logic signed [25:0] EDGE_HIGH = 26'sd80000;
  localparam logic signed [17:0] WINDOW = 18'(SUBFIELD);

  // y and the edges are taken where the first row starts: the slice's bottom, or its top when
  // the rows go down
  typedef struct packed {
    logic end_token;
    logic end_after;
    logic [5:0] slot;
    logic odd;
    logic descending;
    logic [16:0] y;
    logic [12:0] height;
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

  // rows of a slice still to cut, with y and the edges where the next row starts
  typedef struct packed {
    logic end_after;
    logic [5:0] slot;
    logic odd;
    logic descending;
    logic [16:0] y;
    logic [12:0] rest;
    logic signed [17:0] left;
    logic signed [17:0] right;
    logic [1:0] side_left;
    logic [1:0] side_right;
    logic [4:0] dose;
    logic [11:0] limit_w;
    logic [11:0] row_limit;
  } cursor_t;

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
    logic single;
    logic [5:0] slot;
    logic odd;
    logic [16:0] y;
    logic [11:0] height;
    logic [4:0] dose;
    triangle_t left_triangle;
    triangle_t right_triangle;
    logic [16:0] rectangle_left;
    logic [16:0] width;
    logic [11:0] limit_w;
    logic [ROW_SHOTS:0] exists;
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

  // x of an edge a given height further up the slice, or down it, in one adder with a carry in
  function automatic logic signed [17:0] move_edge(input logic signed [17:0] x, input logic [1:0] side,
                                                   input logic down, input logic [12:0] length);
    logic sloped;
    logic minus;
    logic [17:0] operand;
    sloped = side != SIDE_VERTICAL;
    minus = sloped && ((side == SIDE_WEST) != down);
    operand = sloped ? {5'd0, length} : 18'd0;
    return x + signed'(operand ^ {18{minus}}) + signed'(18'(minus));
  endfunction

  function automatic logic [16:0] move_y(input logic [16:0] y, input logic down, input logic [12:0] length);
    return y + ({4'd0, length} ^ {17{down}}) + 17'(down);
  endfunction

  function automatic logic [ROW_BITS-1:0] row_index(input logic [ROW_BITS-1:0] base,
                                                   input logic [ROW_BITS:0] offset);
    logic [ROW_BITS:0] sum;
    sum = {1'b0, base} + offset;
    if (sum >= (ROW_BITS + 1)'(ROWS))
      sum = sum - (ROW_BITS + 1)'(ROWS);
    return sum[ROW_BITS-1:0];
  endfunction

  function automatic logic [QUEUE_BITS-1:0] queue_index(input logic [QUEUE_BITS-1:0] base,
                                                       input logic [QUEUE_BITS:0] offset);
    logic [QUEUE_BITS:0] sum;
    sum = {1'b0, base} + offset;
    if (sum >= (QUEUE_BITS + 1)'(QUEUE))
      sum = sum - (QUEUE_BITS + 1)'(QUEUE);
    return sum[QUEUE_BITS-1:0];
  endfunction

  // triangles, the clipped rectangle and the pieces that its width holds
  function automatic row_t shape_row(input edges_t edges);
    row_t result;
    logic signed [17:0] rectangle_left;
    logic signed [17:0] rectangle_right;
    logic signed [17:0] left_low;
    logic signed [17:0] left_high;
    logic signed [17:0] right_low;
    logic signed [17:0] right_high;
    logic signed [19:0] excess;
    logic rectangle;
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

    result.end_after = edges.end_token || edges.end_after;
    result.slot = edges.slot;
    result.odd = edges.odd;
    result.y = edges.y;
    result.height = edges.height;
    result.dose = edges.dose;
    result.left_triangle.present = !edges.end_token && edges.side_left != SIDE_VERTICAL
                                   && left_high > 18'sd0 && left_low < WINDOW;
    result.left_triangle.x = left_low;
    result.left_triangle.upper = edges.side_left == SIDE_WEST;
    result.right_triangle.present = !edges.end_token && edges.side_right != SIDE_VERTICAL
                                    && right_high > 18'sd0 && right_low < WINDOW;
    result.right_triangle.x = right_low;
    result.right_triangle.upper = edges.side_right == SIDE_EAST;
    rectangle = !edges.end_token && rectangle_right > rectangle_left;
    result.rectangle_left = rectangle_left[16:0];
    result.width = rectangle ? 17'(rectangle_right - rectangle_left) : 17'd0;
    result.limit_w = edges.limit_w;
    // each flag is one sum of three terms, so that it does not wait for the width
    result.exists[0] = rectangle;
    for (int k = 1; k <= ROW_SHOTS; k++) begin
      excess = 20'(rectangle_right) - 20'(rectangle_left)
               - signed'(20'(MULTIPLE_BITS'(edges.limit_w) * MULTIPLE_BITS'(k)));
      result.exists[k] = !edges.end_token && excess > 20'sd0;
    end
    result.single = 2'(result.left_triangle.present) + 2'(result.right_triangle.present) + 2'(rectangle)
                    == 2'd1 && !result.exists[1];
    return result;
  endfunction

  // the shot of a row that holds exactly one
  function automatic piece_t only_piece(input row_t row);
    piece_t result;
    result.x = signed'({1'b0, row.rectangle_left});
    result.y = row.y;
    result.width = row.width[11:0];
    result.height = row.height;
    result.shape = SHAPE_RECT;
    result.dose = row.dose;
    if (row.left_triangle.present) begin
      result.x = row.left_triangle.x;
      result.width = row.height;
      result.shape = {1'b1, row.left_triangle.upper, 1'b1};
    end
    if (row.right_triangle.present) begin
      result.x = row.right_triangle.x;
      result.width = row.height;
      result.shape = {1'b1, row.right_triangle.upper, 1'b0};
    end
    return result;
  endfunction

  // slice fifo, limits sampled on acceptance

  measured_t measured_next;
  measured_t accept_head;
  measured_t accept_tail;
  logic [1:0] accept_count;
  logic accept_push;
  logic accept_pop;
  // a sloped slice may span up to three coordinate ranges
  logic signed [26:0] slice_width;
  logic signed [17:0] left_bottom;
  logic signed [17:0] right_bottom;

  always_comb begin
    slice_width = 27'(slice.x_right) - 27'(slice.x_left);
    left_bottom = clamp_edge(slice.x_left);
    right_bottom = clamp_edge(slice.x_right);
    measured_next.base.end_token = slice.end_token;
    measured_next.base.end_after = slice.end_after;
    measured_next.base.slot = slice.slot;
    measured_next.base.odd = slice.odd;
    measured_next.base.descending = slice.descending;
    measured_next.base.y = slice.y;
    measured_next.base.height = slice.height;
    measured_next.base.left = left_bottom;
    measured_next.base.right = right_bottom;
    if (slice.descending) begin
      measured_next.base.y = slice.y + 17'(slice.height);
      measured_next.base.left = move_edge(left_bottom, slice.side_left, 1'b0, slice.height);
      measured_next.base.right = move_edge(right_bottom, slice.side_right, 1'b0, slice.height);
    end
    measured_next.base.side_left = slice.side_left;
    measured_next.base.side_right = slice.side_right;
    measured_next.base.dose = slice.dose;
    measured_next.base.limit_w = limit_w;
    measured_next.base.row_limit = limit_h;
    if ((slice.side_left != SIDE_VERTICAL || slice.side_right != SIDE_VERTICAL) && limit_w < limit_h)
      measured_next.base.row_limit = limit_w;
    measured_next.width = slice_width[11:0];
    if (slice_width > 27'sd4095)
      measured_next.width = 12'd4095;
    measured_next.parallel = slice.side_left == slice.side_right && slice.side_left != SIDE_VERTICAL;
  end

  assign slice_ready = accept_count != 2'd2;
  assign accept_push = slice_valid && slice_ready;

  // The oldest slice always stands in the head register, so that the cutter reads it through no
  // select. The register's source is chosen by the count alone, and the late pop only enables it.
  always_ff @(posedge clk) begin
    if (accept_pop || accept_count == 2'd0)
      accept_head <= accept_count == 2'd2 ? accept_tail : measured_next;
    if (accept_push)
      accept_tail <= measured_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      accept_count <= 2'd0;
    else
      accept_count <= accept_count + 2'(accept_push) - 2'(accept_pop);
  end

  // first row of the next slice

  sliced_t sliced;
  logic sliced_last;
  logic [LANES:1] sliced_within;
  logic [11:0] first_height;
  logic [12:0] sliced_rest;
  logic [16:0] first_end_y;
  logic signed [17:0] first_end_left;
  logic signed [17:0] first_end_right;

  // the row tests split over the two limits, so that they do not wait for their minimum
  always_comb begin
    sliced = accept_head.base;
    if (accept_head.parallel && accept_head.width < accept_head.base.row_limit)
      sliced.row_limit = accept_head.width;
    sliced_last = accept_head.base.height <= 13'(accept_head.base.row_limit)
                  && (!accept_head.parallel || accept_head.base.height <= 13'(accept_head.width));
    for (int i = 1; i <= LANES; i++)
      sliced_within[i] = SPAN_BITS'(accept_head.base.height)
                         <= SPAN_BITS'(accept_head.base.row_limit) * SPAN_BITS'(i + 1)
                         && (!accept_head.parallel || SPAN_BITS'(accept_head.base.height)
                             <= SPAN_BITS'(accept_head.width) * SPAN_BITS'(i + 1));
    // both rests are taken beside the compare that picks the row limit
    sliced_rest = accept_head.base.height - 13'(accept_head.base.row_limit);
    if (accept_head.parallel && accept_head.width < accept_head.base.row_limit)
      sliced_rest = accept_head.base.height - 13'(accept_head.width);
    first_height = sliced_last ? sliced.height[11:0] : sliced.row_limit;
    first_end_y = move_y(sliced.y, sliced.descending, 13'(first_height));
    first_end_left = move_edge(sliced.left, sliced.side_left, sliced.descending, 13'(first_height));
    first_end_right = move_edge(sliced.right, sliced.side_right, sliced.descending, 13'(first_height));
  end

  // row cutter

  // The cutter takes up to LANES rows a cycle from the slice in the cursor, and where that slice
  // has fewer left, the first row of the next slice, whose rest then moves into the cursor.
  // Whether the rest fits in i rows is kept in registers, so that the row count waits for no
  // compare.
  cursor_t cut;
  logic [LANES:1] cut_within;
  logic cut_valid;
  logic [CUT_BITS-1:0] cut_count;
  logic room;
  logic next_valid;
  logic take_next;
  logic merge_cut;
  logic merge_edges;
  logic next_row_out;
  logic cutter_free;
  logic [12:0] offset [LANES+1];
  logic [16:0] at_y [LANES+1];
  logic signed [17:0] at_left [LANES+1];
  logic signed [17:0] at_right [LANES+1];
  edges_t [LANES-1:0] cut_row;
  edges_t next_row;
  edges_t [LANES-1:0] edges_next;
  logic open_next;
  edges_t [LANES-1:0] edges;
  logic [CUT_BITS-1:0] edges_count;
  logic edges_open;
  logic edges_move;

  always_comb begin
    cut_count = '0;
    if (cut_valid) begin
      cut_count = CUT_BITS'(1);
      for (int i = 1; i < LANES; i++) begin
        if (!cut_within[i])
          cut_count = CUT_BITS'(i + 1);
      end
    end
    room = cut_count != CUT_BITS'(LANES);
  end

  // An end token right behind a row rides on that row, unless the row already ends its own
  // subfield, since the token then belongs to the next one.
  assign next_valid = accept_count != 2'd0;
  assign cutter_free = edges_count == '0 || edges_move;
  assign take_next = cutter_free && next_valid && room;
  assign merge_cut = take_next && sliced.end_token && cut_count != '0 && !cut.end_after;
  assign merge_edges = next_valid && sliced.end_token && !cut_valid && edges_move && edges_open;
  assign next_row_out = take_next && !merge_cut && !merge_edges;
  assign accept_pop = take_next;

  always_comb begin
    offset[0] = '0;
    at_y[0] = cut.y;
    at_left[0] = cut.left;
    at_right[0] = cut.right;
    for (int i = 1; i <= LANES; i++) begin
      offset[i] = cut_within[i] ? cut.rest : 13'(cut.row_limit * i);
      at_y[i] = move_y(cut.y, cut.descending, offset[i]);
      at_left[i] = move_edge(cut.left, cut.side_left, cut.descending, offset[i]);
      at_right[i] = move_edge(cut.right, cut.side_right, cut.descending, offset[i]);
    end

    for (int i = 0; i < LANES; i++) begin
      cut_row[i].end_token = 1'b0;
      cut_row[i].end_after = cut_within[i+1] && (cut.end_after || (room && next_valid && sliced.end_token));
      cut_row[i].slot = cut.slot;
      cut_row[i].odd = cut.odd;
      cut_row[i].y = cut.descending ? at_y[i+1] : at_y[i];
      cut_row[i].height = cut_within[i+1] ? 12'(cut.rest - 13'(cut.row_limit * i)) : cut.row_limit;
      cut_row[i].left_bottom = cut.descending ? at_left[i+1] : at_left[i];
      cut_row[i].left_top = cut.descending ? at_left[i] : at_left[i+1];
      cut_row[i].right_bottom = cut.descending ? at_right[i+1] : at_right[i];
      cut_row[i].right_top = cut.descending ? at_right[i] : at_right[i+1];
      cut_row[i].side_left = cut.side_left;
      cut_row[i].side_right = cut.side_right;
      cut_row[i].dose = cut.dose;
      cut_row[i].limit_w = cut.limit_w;
    end

    next_row.end_token = sliced.end_token;
    next_row.end_after = sliced.end_after && sliced_last;
    next_row.slot = sliced.slot;
    next_row.odd = sliced.odd;
    next_row.y = sliced.descending ? first_end_y : sliced.y;
    next_row.height = first_height;
    next_row.left_bottom = sliced.descending ? first_end_left : sliced.left;
    next_row.left_top = sliced.descending ? sliced.left : first_end_left;
    next_row.right_bottom = sliced.descending ? first_end_right : sliced.right;
    next_row.right_top = sliced.descending ? sliced.right : first_end_right;
    next_row.side_left = sliced.side_left;
    next_row.side_right = sliced.side_right;
    next_row.dose = sliced.dose;
    next_row.limit_w = sliced.limit_w;

    for (int i = 0; i < LANES; i++)
      edges_next[i] = CUT_BITS'(i) == cut_count ? next_row : cut_row[i];

    // whether a token that comes later can still ride on the last row
    if (next_row_out)
      open_next = !sliced.end_token && !(sliced.end_after && sliced_last);
    else
      open_next = !(cut_within[LANES] && cut.end_after) && !merge_cut;
  end

  always_ff @(posedge clk) begin
    if (cutter_free) begin
      edges <= edges_next;
      edges_open <= open_next;
      if (cut_valid && !cut_within[LANES]) begin
        cut.y <= at_y[LANES];
        cut.rest <= cut.rest - 13'(cut.row_limit * LANES);
        cut.left <= at_left[LANES];
        cut.right <= at_right[LANES];
        for (int i = 1; i <= LANES; i++)
          cut_within[i] <= SPAN_BITS'(cut.rest) <= SPAN_BITS'(cut.row_limit) * SPAN_BITS'(LANES + i);
      end else begin
        cut.end_after <= sliced.end_after;
        cut.slot <= sliced.slot;
        cut.odd <= sliced.odd;
        cut.descending <= sliced.descending;
        cut.y <= first_end_y;
        cut.rest <= sliced_rest;
        cut.left <= first_end_left;
        cut.right <= first_end_right;
        cut.side_left <= sliced.side_left;
        cut.side_right <= sliced.side_right;
        cut.dose <= sliced.dose;
        cut.limit_w <= sliced.limit_w;
        cut.row_limit <= sliced.row_limit;
        cut_within <= sliced_within;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
      edges_count <= '0;
    end else if (cutter_free) begin
      cut_valid <= (cut_valid && !cut_within[LANES]) || (next_row_out && !sliced.end_token && !sliced_last);
      edges_count <= cut_count + CUT_BITS'(next_row_out);
    end
  end

  // row shapes and x clipping

  // A row holds a shot exactly when its x extent meets the window, because its triangles and
  // rectangle tile that extent in a well-formed figure. The test compares the extent with
  // constants only, so that it is ready early for the fifo's write.
  row_t [LANES-1:0] row_next;
  logic [LANES-1:0] kept;
  logic signed [17:0] extent_left;
  logic signed [17:0] extent_right;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      row_next[i] = shape_row(edges[i]);
      if (merge_edges && CUT_BITS'(i + 1) == edges_count)
        row_next[i].end_after = 1'b1;
      extent_left = edges[i].side_left == SIDE_EAST ? edges[i].left_bottom : edges[i].left_top;
      extent_right = edges[i].side_right == SIDE_EAST ? edges[i].right_top : edges[i].right_bottom;
      kept[i] = CUT_BITS'(i) < edges_count
                && (row_next[i].end_after
                    || (!edges[i].end_token && extent_right > 18'sd0 && extent_left < WINDOW));
    end
  end

  // row fifo

  // Rows outside the window behind the last kept row of a cycle are dropped. Those ahead of it are
  // written as well, so that no entry's data waits for the test, and the head register drops them.
  row_t [ROWS-1:0] rows;
  row_t [LANES-1:0] banked;
  logic [CUT_BITS-1:0] written;
  logic [ROW_BITS-1:0] row_write;
  logic [ROW_BITS-1:0] row_read;
  logic [ROW_BITS:0] row_count;
  logic [ROW_BITS:0] row_count_next;
  logic [LANES:1] row_space;
  logic [LANES:0][LANES:1] space_if;
  logic [CUT_BITS-1:0] pushed_rows;
  logic [CUT_BITS-1:0] rows_popped;

  // row_space[k] says that k entries are free. It is kept in registers, found for every count of
  // written rows, so that the move of the edges, and the slice fifo's pop behind it, need no sum.
  always_comb begin
    edges_move = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      if (edges_count == CUT_BITS'(k))
        edges_move = row_space[k];
    end
  end

  always_comb begin
    pushed_rows = edges_move ? written : '0;
    row_count_next = row_count + (ROW_BITS + 1)'(pushed_rows) - (ROW_BITS + 1)'(rows_popped);
    for (int w = 0; w <= LANES; w++) begin
      for (int k = 1; k <= LANES; k++)
        space_if[w][k] = (ROW_BITS + 2)'(row_count) + (ROW_BITS + 2)'(w)
                         <= (ROW_BITS + 2)'(ROWS - k + rows_popped);
    end
  end

  // entry e takes the row of place (e - row_write) mod LANES, so that entries share sources
  always_comb begin
    written = '0;
    for (int i = 0; i < LANES; i++) begin
      if (kept[i])
        written = CUT_BITS'(i + 1);
    end
    for (int b = 0; b < LANES; b++) begin
      banked[b] = row_next[0];
      for (int j = 0; j < LANES; j++) begin
        if ((int'(row_write) + j) % LANES == b)
          banked[b] = row_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROWS; e++) begin
      for (int j = 0; j < LANES; j++) begin
        if (edges_move && CUT_BITS'(j) < edges_count
            && row_index(row_write, (ROW_BITS + 1)'(j)) == ROW_BITS'(e))
          rows[e] <= banked[e % LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= '0;
      row_read <= '0;
      row_count <= '0;
      row_space <= '1;
    end else begin
      if (edges_move)
        row_write <= row_index(row_write, (ROW_BITS + 1)'(written));
      row_read <= row_index(row_read, (ROW_BITS + 1)'(rows_popped));
      row_count <= row_count_next;
      row_space <= space_if[pushed_rows];
    end
  end

  // next row

  // Up to LANES - 1 rows of one shot right behind a head row of one shot follow it into the
  // current row, so that such rows go out LANES a cycle. A follower may open the next subfield.
  logic [LANES-1:0][ROW_BITS-1:0] ahead_index;
  row_t [LANES-1:0] ahead;
  logic [LANES-1:0] follows;
  logic [CUT_BITS-1:0] followers;
  logic chain;
  logic [ROW_BITS-1:0] source_index;
  row_t head_source;
  row_t row_head;
  logic head_valid;
  logic head_live;
  logic head_load;
  logic head_bypass;
  logic current_load;

  // Each fifo entry is selected through an index variable rather than a function call in the
  // select, because the simulator's line-coverage build evaluated such a select of these wide rows
  // with the index of its previous pass.
  always_comb begin
    ahead_index = '0;
    for (int j = 0; j < LANES - 1; j++)
      ahead_index[j] = row_index(row_read, (ROW_BITS + 1)'(j));
  end

  always_comb begin
    ahead = '0;
    for (int j = 0; j < LANES - 1; j++)
      ahead[j] = rows[ahead_index[j]];
    chain = head_live && row_head.single;
    follows = '0;
    followers = '0;
    for (int j = 0; j < LANES - 1; j++) begin
      chain = chain && row_count > (ROW_BITS + 1)'(j) && ahead[j].single;
      follows[j] = chain;
      if (chain)
        followers = CUT_BITS'(j + 1);
    end
  end

  // When the fifo holds no row beyond the followers, the head takes the first row written in the
  // same cycle. An empty head would cost the current row a whole cycle while rows wait behind it,
  // and the fifo, whose room is counted without the next cycle's pops, would then stall the cutter.
  // A fifo that holds fewer than LANES rows always has room for a cycle's rows, so the edges move.
  if (LANES > 1) begin : g_bypass
    assign head_bypass = row_count == (ROW_BITS + 1)'(followers) && written != '0;
  end else begin : g_no_bypass
    assign head_bypass = 1'b0;
  end

  assign source_index = row_index(row_read, (ROW_BITS + 1)'(followers));
  assign head_source = head_bypass ? row_next[0] : rows[source_index];

  assign head_live = head_valid && (row_head.end_after || row_head.exists[0]
                                    || row_head.left_triangle.present || row_head.right_triangle.present);
  assign head_load = !head_live || current_load;
  assign rows_popped = head_load
                       ? followers + CUT_BITS'(row_count > (ROW_BITS + 1)'(followers) || head_bypass) : '0;

  always_ff @(posedge clk) begin
    if (head_load)
      row_head <= head_source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= row_count > (ROW_BITS + 1)'(followers) || head_bypass;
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
    loaded.position = row_head.odd ? row_head.rectangle_left + row_head.width : row_head.rectangle_left;
    loaded.rectangle_left = row_head.rectangle_left;
    loaded.remaining = row_head.width;
    loaded.exists = row_head.exists;
    for (int j = 1; j <= MULTIPLES; j++)
      loaded.multiple[j] = MULTIPLE_BITS'(row_head.limit_w) * MULTIPLE_BITS'(j);
  end

  // followers of the current row, each at a fixed shot place behind the row's one shot

  logic [ROW_SHOTS-1:0] extra;
  logic [ROW_SHOTS-1:0] extra_end;
  logic [ROW_SHOTS-1:0][5:0] extra_slot;
  piece_t [ROW_SHOTS-1:0] extra_piece;

  if (LANES > 1) begin : g_followers
    typedef struct packed {
      logic present;
      logic end_after;
      logic [5:0] slot;
      piece_t piece;
    } follower_t;

    follower_t [LANES-2:0] follower;

    always_ff @(posedge clk) begin
      if (current_load) begin
        for (int j = 0; j < LANES - 1; j++) begin
          follower[j].present <= follows[j];
          follower[j].end_after <= ahead[j].end_after;
          follower[j].slot <= ahead[j].slot;
          follower[j].piece <= only_piece(ahead[j]);
        end
      end
    end

    always_comb begin
      extra = '0;
      extra_end = '0;
      extra_slot = '0;
      extra_piece = '0;
      for (int j = 0; j < LANES - 1; j++) begin
        extra[j+1] = follower[j].present;
        extra_end[j+1] = follower[j].end_after;
        extra_slot[j+1] = follower[j].slot;
        extra_piece[j+1] = follower[j].piece;
      end
    end
  end else begin : g_alone
    assign extra = '0;
    assign extra_end = '0;
    assign extra_slot = '0;
    assign extra_piece = '0;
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
  logic [QUEUE_BITS:0] shots_row;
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

    // order: first triangle, pieces, last triangle, followers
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
      if (extra[k])
        generated[k] = extra_piece[k];
    end

    shots_row = '0;
    pieces_now = '0;
    for (int k = 0; k < ROW_SHOTS; k++) begin
      shots_row = shots_row + (QUEUE_BITS + 1)'(take[k]);
      pieces_now = pieces_now + PIECE_BITS'(take_piece[k]);
    end
    // followers stand only behind a row of one shot, so their count needs no sum with the row's
    shots_now = shots_row;
    if (extra != '0) begin
      shots_now = (QUEUE_BITS + 1)'(1);
      for (int k = 0; k < ROW_SHOTS; k++)
        shots_now = shots_now + (QUEUE_BITS + 1)'(extra[k]);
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
                                || (row_done && current.end_after && (QUEUE_BITS + 1)'(k + 1) == shots_row)
                                || (extra[k] && extra_end[k]);
          queue[e].slot <= extra[k] ? extra_slot[k] : current.slot;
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
        current_valid <= head_live;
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

  // followers stand only behind a row's one shot
  assert property (@(posedge clk) !rst_n || !current_valid || extra == '0 || (shots_row == 1 && row_done));

  assert property (@(posedge clk) !rst_n || queue_count <= COUNT_BITS'(QUEUE));

  assert property (@(posedge clk) !rst_n || row_count <= (ROW_BITS + 1)'(ROWS));

  // the bypassed row is the fifo's tail, and at two lanes or more the head holds a row whenever
  // the fifo does
  assert property (@(posedge clk) !rst_n || !head_bypass || (edges_move && source_index == row_write));

  if (LANES > 1) begin : g_head_kept
    assert property (@(posedge clk) !rst_n || head_valid || row_count == '0);
  end

  for (genvar k = 1; k <= LANES; k++) begin : g_space
    assert property (@(posedge clk) !rst_n || row_space[k] == (row_count <= (ROW_BITS + 1)'(ROWS - k)));
  end

  for (genvar i = 0; i < LANES; i++) begin : g_kept
    assert property (@(posedge clk)
      !rst_n || !edges_move || CUT_BITS'(i) >= edges_count
      || kept[i] == (row_next[i].end_after || row_next[i].exists[0]
                     || row_next[i].left_triangle.present || row_next[i].right_triangle.present));
  end

  // the cursor holds at least one more row, and its row flags match its rest
  assert property (@(posedge clk) !rst_n || !cut_valid || cut.rest != 13'd0);

  for (genvar i = 1; i <= LANES; i++) begin : g_within
    assert property (@(posedge clk)
      !rst_n || !cut_valid
      || cut_within[i] == (SPAN_BITS'(cut.rest) <= SPAN_BITS'(cut.row_limit) * SPAN_BITS'(i)));
  end

  // a row height of 0 would never end a slice
  assert property (@(posedge clk) !rst_n || !accept_push || (limit_w != 12'd0 && limit_h != 12'd0));

  assert property (@(posedge clk)
    !rst_n || !accept_push || slice.end_token || !measured_next.parallel || slice_width > 27'sd0);

  assert property (@(posedge clk) !rst_n || !accept_push || slice.end_token || slice.height != 13'd0);

endmodule
