module cf_intake
  import cf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [127:0] s_fig_tdata,
  input  logic [1:0] s_fig_tuser,
  input  logic s_fig_tlast,
  input  logic s_fig_tvalid,
  output logic s_fig_tready,

  input  logic double_bands,

  output band_item_t item,
  output logic item_valid,
  input  logic item_ready,

  output logic coeff_write_valid,
  input  logic coeff_write_ready,
  output logic [5:0] coeff_write_slot,
  output logic [255:0] coeff_write_data,
  output logic [63:0] slot_written,

  input  logic retire_empty,
  input  logic [5:0] retire_empty_slot,
  input  logic retire_drained,
  input  logic [5:0] retire_drained_slot,

  output logic [15:0] record_errors,
  output logic [15:0] dropped_records,
  output logic [15:0] subfields_done
);

  localparam int RECORD_BITS = 131;

  // Input buffer beside the pins. The head entry is a fixed register, so that the decode stage reads
  // it without a pointer. A slot outside the count is free, so the entries load whenever the stream
  // may transfer, and only the count follows s_fig_tvalid.
  logic [RECORD_BITS-1:0] head;
  logic [95:0] head_measured;
  logic [RECORD_BITS-1:0] spare;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic ready_q;
  logic buffer_push;
  logic buffer_pop;
  logic [RECORD_BITS-1:0] incoming;

  // The synchronized reset masks the ready at once, as it asserts, because the register only clears
  // at the next edge and would otherwise take a record at that edge.
  assign s_fig_tready = ready_q & rst_n;
  assign buffer_push = s_fig_tvalid & s_fig_tready;
  assign incoming = {s_fig_tlast, s_fig_tuser, s_fig_tdata};

  // the coordinates have a second copy at the head, which only the first stage's subtractors read
  always_ff @(posedge clk) begin
    if (buffer_pop & (buffer_count == 2'd2)) begin
      head <= spare;
      head_measured <= spare[95:0];
    end else if (ready_q & ((buffer_count == 2'd0) | buffer_pop)) begin
      head <= incoming;
      head_measured <= incoming[95:0];
    end
    if (ready_q) begin
      spare <= incoming;
    end
  end

  always_comb begin
    buffer_count_next = buffer_count;
    if (buffer_push & ~buffer_pop) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (buffer_pop & ~buffer_push) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      ready_q <= buffer_count_next != 2'd2;
    end
  end

  // record fields at the buffer head
  logic [127:0] head_data;
  logic [1:0] head_kind;
  logic head_last;
  logic [23:0] head_y_bottom;
  logic [23:0] head_y_top;
  logic [23:0] head_x_left;
  logic [23:0] head_x_right;

  assign head_data = head[127:0];
  assign head_kind = head[129:128];
  assign head_last = head[130];
  assign head_y_bottom = head_measured[23:0];
  assign head_y_top = head_measured[47:24];
  assign head_x_left = head_measured[71:48];
  assign head_x_right = head_measured[95:72];

  // record sequence
  logic subfield_open;
  logic header_pending;
  logic [7:0] pending_index_x;
  logic [7:0] pending_index_y;
  logic [14:0] window_x_high;
  logic [14:0] window_y_high;

  logic head_is_trapezoid;
  logic head_is_header;
  logic head_is_coeff;
  logic head_is_reserved;
  logic head_pair;
  logic [1:0] head_errors;
  logic head_open_after;
  logic head_close_after;

  assign head_is_trapezoid = head_kind == KIND_TRAPEZOID;
  assign head_is_header = head_kind == KIND_HEADER;
  assign head_is_coeff = head_kind == KIND_COEFF;
  assign head_is_reserved = head_kind == KIND_RESERVED;
  assign head_pair = header_pending & head_is_coeff;
  assign head_errors = {1'b0, header_pending & ~head_is_coeff} + {1'b0, head_is_coeff & ~header_pending} + {1'b0, head_is_reserved};
  assign head_open_after = head_pair | (subfield_open & ~head_is_header);
  assign head_close_after = head_last & (head_is_trapezoid | head_is_coeff) & head_open_after;

  // window-relative measures of a trapezoid
  logic signed [24:0] head_height;
  logic signed [24:0] head_rise;
  logic signed [24:0] head_top_rise;
  logic signed [25:0] head_left;
  logic signed [25:0] head_right;
  logic signed [24:0] head_width;

  assign head_height = $signed({1'b0, head_y_top}) - $signed({1'b0, head_y_bottom});
  assign head_rise = from_window(head_y_bottom, window_y_high);
  assign head_top_rise = from_window(head_y_top, window_y_high);
  assign head_left = 26'(from_window(head_x_left, window_x_high));
  assign head_right = 26'(from_window(head_x_right, window_x_high));
  assign head_width = $signed({1'b0, head_x_right}) - $signed({1'b0, head_x_left});

  // change of the width from bottom to top, in heights, decoded before the first stage so that its
  // sum only picks an operand
  logic signed [2:0] head_widening;

  always_comb begin
    case ({head_data[99:98], head_data[97:96]})
      {SIDE_EAST, SIDE_VERTICAL}, {SIDE_VERTICAL, SIDE_WEST}: head_widening = 3'sd1;
      {SIDE_WEST, SIDE_VERTICAL}, {SIDE_VERTICAL, SIDE_EAST}: head_widening = -3'sd1;
      {SIDE_EAST, SIDE_WEST}: head_widening = 3'sd2;
      {SIDE_WEST, SIDE_EAST}: head_widening = -3'sd2;
      default: head_widening = 3'sd0;
    endcase
  end

  // a window origin is a multiple of 64,000 = 125 * 512, so only the bits above 9 are subtracted
  function automatic logic signed [24:0] from_window(input logic [23:0] value, input logic [14:0] origin_high);
    logic [15:0] high;
    high = {1'b0, value[23:9]} - {1'b0, origin_high};
    return {high, value[8:0]};
  endfunction

  // first stage
  logic s1_valid;
  logic s1_advance;
  logic [104:0] s1_data;
  logic s1_figure;
  logic s1_dropped;
  logic s1_close_first;
  logic s1_pair;
  logic s1_close_after;
  logic [1:0] s1_errors;
  logic [5:0] s1_slot;
  logic [7:0] s1_index_x;
  logic [7:0] s1_index_y;
  logic signed [24:0] s1_height;
  logic signed [24:0] s1_rise;
  logic signed [24:0] s1_top_rise;
  logic signed [25:0] s1_left;
  logic signed [25:0] s1_right;
  logic signed [24:0] s1_width;
  logic signed [2:0] s1_widening;

  // second stage
  logic s2_valid;
  logic s2_advance;
  logic [104:0] s2_data;
  logic s2_figure;
  logic s2_dropped;
  logic s2_close_first;
  logic s2_pair;
  logic s2_close_after;
  logic [1:0] s2_errors;
  logic [5:0] s2_slot;
  logic [7:0] s2_index_x;
  logic [7:0] s2_index_y;
  logic signed [25:0] s2_top_left;
  logic signed [25:0] s2_top_right;
  logic signed [25:0] s2_key;
  logic [3:0] s2_band;
  logic s2_sides_valid;
  logic s2_height_positive;
  logic s2_right_below_left;
  logic s2_bottom_zero;
  logic s2_top_negative;
  logic s2_top_zero;
  logic s2_y_inside;
  logic s2_left_inside;
  logic s2_right_inside;
  logic s2_first_done;

  // A header pair waits at the buffer head until its slot is free and the write register is empty.
  // The slot's flag is looked up one cycle early. While the count stands the flag can only clear,
  // which then takes a cycle longer, and after a pair the pending write holds the next one back.
  logic [5:0] header_count;
  logic slot_taken;
  logic pair_allowed;
  logic head_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_taken <= 1'b0;
    end else begin
      slot_taken <= slot_written[header_count];
    end
  end

  assign pair_allowed = ~slot_taken & ~coeff_write_valid;
  assign head_present = buffer_count != 2'd0;
  assign buffer_pop = head_present & (~s1_valid | s1_advance) & (~head_pair | pair_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subfield_open <= 1'b0;
      header_pending <= 1'b0;
    end else if (buffer_pop) begin
      subfield_open <= head_open_after & ~head_close_after;
      header_pending <= head_is_header;
    end
  end

  // The indices and the window load while their record waits at the head, not at its pop. Every
  // record ahead of it has been measured by then, and none behind it can pass it.
  always_ff @(posedge clk) begin
    if (head_present & head_is_header) begin
      pending_index_x <= head_data[7:0];
      pending_index_y <= head_data[15:8];
    end
    if (head_present & head_pair) begin
      window_x_high <= 15'(pending_index_x) * 15'(SUBFIELD / 512);
      window_y_high <= 15'(pending_index_y) * 15'(SUBFIELD / 512);
    end
  end

  // the band height is taken with the header pair and kept for its subfield
  logic subfield_double;

  always_ff @(posedge clk) begin
    if (buffer_pop & head_pair) begin
      subfield_double <= double_bands;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (buffer_pop) begin
      s1_valid <= 1'b1;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  // the first stage loads whenever it is free, and its valid flag says whether a record came
  always_ff @(posedge clk) begin
    if (~s1_valid | s1_advance) begin
      s1_data <= head_data[104:0];
      s1_figure <= head_is_trapezoid & subfield_open;
      s1_dropped <= head_is_trapezoid & ~subfield_open;
      s1_close_first <= head_is_header & subfield_open;
      s1_pair <= head_pair;
      s1_close_after <= head_close_after;
      s1_errors <= head_errors;
      s1_slot <= header_count;
      s1_index_x <= pending_index_x;
      s1_index_y <= pending_index_y;
      s1_height <= head_height;
      s1_rise <= head_rise;
      s1_top_rise <= head_top_rise;
      s1_left <= head_left;
      s1_right <= head_right;
      s1_width <= head_width;
      s1_widening <= head_widening;
    end
  end

  // top corners, key and first band
  logic [1:0] s1_side_left;
  logic [1:0] s1_side_right;
  logic signed [25:0] s1_height_wide;
  logic signed [25:0] s1_rise_wide;
  logic signed [25:0] top_left;
  logic signed [25:0] top_right;
  logic signed [25:0] key_raw;
  logic [15:1] band_reached;
  logic [3:0] first_band;

  assign s1_side_left = s1_data[97:96];
  assign s1_side_right = s1_data[99:98];
  assign s1_height_wide = 26'(s1_height);
  assign s1_rise_wide = 26'(s1_rise);

  always_comb begin
    case (s1_side_left)
      SIDE_EAST: top_left = s1_left + s1_height_wide;
      SIDE_WEST: top_left = s1_left - s1_height_wide;
      default: top_left = s1_left;
    endcase
    case (s1_side_right)
      SIDE_EAST: top_right = s1_right + s1_height_wide;
      SIDE_WEST: top_right = s1_right - s1_height_wide;
      default: top_right = s1_right;
    endcase
  end

  // The shape checks use the widths alone, so that they do not depend on a window. The top width
  // reaches three times the coordinate range, so it takes 27 bits.
  logic signed [26:0] top_width;
  logic signed [26:0] s1_width_top;
  logic signed [26:0] s1_height_top;

  assign s1_width_top = 27'(s1_width);
  assign s1_height_top = 27'(s1_height);

  always_comb begin
    case (s1_widening)
      3'sd1: top_width = s1_width_top + s1_height_top;
      -3'sd1: top_width = s1_width_top - s1_height_top;
      3'sd2: top_width = s1_width_top + (s1_height_top <<< 1);
      -3'sd2: top_width = s1_width_top - (s1_height_top <<< 1);
      default: top_width = s1_width_top;
    endcase
  end

  // a figure that starts below the window is keyed at the window's bottom line
  always_comb begin
    key_raw = s1_left;
    if (s1_rise < 0) begin
      case (s1_side_left)
        SIDE_EAST: key_raw = s1_left - s1_rise_wide;
        SIDE_WEST: key_raw = s1_left + s1_rise_wide;
        default: key_raw = s1_left;
      endcase
    end
  end

  always_comb begin
    for (int k = 1; k < BANDS; k++) begin
      band_reached[k] = s1_rise >= 25'(BAND * k);
    end
  end

  // the flags form a thermometer code, so each bit of the band is an OR of its edges
  always_comb begin
    first_band[3] = band_reached[8];
    first_band[2] = (band_reached[4] & ~band_reached[8]) | band_reached[12];
    first_band[1] = 1'b0;
    for (int k = 2; k < BANDS - 2; k += 4) begin
      first_band[1] = first_band[1] | (band_reached[k] & ~band_reached[k + 2]);
    end
    first_band[1] = first_band[1] | band_reached[14];
    first_band[0] = band_reached[15];
    for (int k = 1; k < BANDS - 1; k += 2) begin
      first_band[0] = first_band[0] | (band_reached[k] & ~band_reached[k + 1]);
    end
  end

  assign s1_advance = s1_valid & (~s2_valid | s2_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (s1_advance) begin
      s2_valid <= 1'b1;
    end else if (s2_advance) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_data <= s1_data;
      s2_figure <= s1_figure;
      s2_dropped <= s1_dropped;
      s2_close_first <= s1_close_first;
      s2_pair <= s1_pair;
      s2_close_after <= s1_close_after;
      s2_errors <= s1_errors;
      s2_slot <= s1_slot;
      s2_index_x <= s1_index_x;
      s2_index_y <= s1_index_y;
      s2_top_left <= top_left;
      s2_top_right <= top_right;
      s2_key <= key_raw;
      s2_band <= subfield_double ? {1'b0, first_band[3:1]} : first_band;
      s2_sides_valid <= (s1_side_left != 2'd3) & (s1_side_right != 2'd3);
      s2_height_positive <= s1_height > 0;
      s2_right_below_left <= s1_width < 0;
      s2_bottom_zero <= s1_width == 0;
      s2_top_negative <= top_width < 0;
      s2_top_zero <= top_width == 0;
      s2_y_inside <= (s1_rise < 25'(SUBFIELD)) & (s1_top_rise > 0);
      s2_left_inside <= s1_left < 26'(SUBFIELD);
      s2_right_inside <= s1_right > 0;
    end
  end

  // checks and item selection
  logic s2_malformed;
  logic s2_x_inside;
  logic s2_accept_figure;
  logic signed [16:0] s2_key_clamped;
  logic s2_first_needed;
  logic item_space;
  logic first_emit;
  logic second_emit;

  assign s2_malformed = ~s2_sides_valid | ~s2_height_positive | s2_right_below_left | s2_top_negative
                      | (s2_bottom_zero & s2_top_zero);
  assign s2_x_inside = (s2_left_inside | (s2_top_left < 26'(SUBFIELD))) & (s2_right_inside | (s2_top_right > 0));
  assign s2_accept_figure = s2_figure & ~s2_malformed & s2_x_inside & s2_y_inside;

  always_comb begin
    if (s2_key < -26'sd1) begin
      s2_key_clamped = -17'sd1;
    end else if (s2_key > 26'(SUBFIELD)) begin
      s2_key_clamped = 17'(SUBFIELD);
    end else begin
      s2_key_clamped = s2_key[16:0];
    end
  end

  assign s2_first_needed = s2_accept_figure | s2_close_first | s2_pair;
  // the open item waits for its set to be written, so that its subfield cannot retire before the write
  assign first_emit = s2_valid & ~s2_first_done & s2_first_needed & item_space & ~(s2_pair & coeff_write_valid);
  assign second_emit = s2_valid & s2_close_after & item_space & (s2_first_done | ~s2_first_needed);
  assign s2_advance = s2_valid & (s2_first_needed | s2_close_after ? (first_emit & ~s2_close_after) | second_emit : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_first_done <= 1'b0;
    end else if (s2_advance) begin
      s2_first_done <= 1'b0;
    end else if (first_emit) begin
      s2_first_done <= 1'b1;
    end
  end

  // Item queue of two entries, the first of them the item register. Its free space is a register,
  // so that the decode stages do not wait for the band sequencer's ready. As in the input buffer,
  // the entries load whenever they may, and only the count follows the emits.
  band_item_t emitted;
  band_item_t item_spare;
  logic [1:0] item_count;
  logic [1:0] item_count_next;
  logic item_push;
  logic item_pop;

  assign item_push = first_emit | second_emit;
  assign item_pop = item_valid & item_ready;

  always_comb begin
    emitted.figure.y_bottom = s2_data[23:0];
    emitted.figure.y_top = s2_data[47:24];
    emitted.figure.x_left = s2_data[71:48];
    emitted.figure.x_right = s2_data[95:72];
    emitted.figure.side_left = s2_data[97:96];
    emitted.figure.side_right = s2_data[99:98];
    emitted.figure.dose = s2_data[104:100];
    emitted.band = s2_band;
    emitted.key = s2_key_clamped;
    emitted.slot = s2_slot;
    emitted.index_x = s2_index_x;
    emitted.index_y = s2_index_y;
    emitted.double_bands = subfield_double;
    if (second_emit) begin
      emitted.kind = ITEM_CLOSE;
    end else if (s2_pair) begin
      emitted.kind = ITEM_OPEN;
    end else if (s2_close_first) begin
      emitted.kind = ITEM_CLOSE;
    end else begin
      emitted.kind = ITEM_FIGURE;
    end
  end

  always_comb begin
    item_count_next = item_count;
    if (item_push & ~item_pop) begin
      item_count_next = item_count + 2'd1;
    end else if (item_pop & ~item_push) begin
      item_count_next = item_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_count <= 2'd0;
      item_valid <= 1'b0;
      item_space <= 1'b1;
    end else begin
      item_count <= item_count_next;
      item_valid <= item_count_next != 2'd0;
      item_space <= item_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (item_pop & (item_count == 2'd2)) begin
      item <= item_spare;
    end else if ((item_count == 2'd0) | item_pop) begin
      item <= emitted;
    end
    if (item_space) begin
      item_spare <= emitted;
    end
  end

  // coefficient write
  logic pair_accept;
  logic [143:0] coeff_word;
  logic coeff_write_done;

  assign pair_accept = buffer_pop & head_pair;
  assign coeff_write_done = coeff_write_valid & coeff_write_ready;
  assign coeff_write_data = {112'd0, coeff_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_write_valid <= 1'b0;
    end else if (pair_accept) begin
      coeff_write_valid <= 1'b1;
    end else if (coeff_write_ready) begin
      coeff_write_valid <= 1'b0;
    end
  end

  // the word follows the head while no write is pending, so it holds the pair's record once it is taken
  always_ff @(posedge clk) begin
    if (!coeff_write_valid) begin
      coeff_write_slot <= header_count;
      coeff_word <= {pending_index_y, pending_index_x, head_data};
    end
  end

  // header count and written flags
  logic [1:0] retired;

  assign retired = {1'b0, retire_empty} + {1'b0, retire_drained};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= 6'd0;
      slot_written <= 64'd0;
    end else begin
      if (pair_accept) begin
        header_count <= header_count + 6'd1;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (coeff_write_done && coeff_write_slot == 6'(i)) begin
          slot_written[i] <= 1'b1;
        end else if ((retire_empty && retire_empty_slot == 6'(i)) || (retire_drained && retire_drained_slot == 6'(i))) begin
          slot_written[i] <= 1'b0;
        end
      end
    end
  end

  // status counters, one cycle behind the records that they count
  logic [1:0] errors_counted;
  logic dropped_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_counted <= 2'd0;
      dropped_counted <= 1'b0;
    end else begin
      errors_counted <= s2_advance ? s2_errors + {1'b0, (s2_figure | s2_dropped) & s2_malformed} : 2'd0;
      dropped_counted <= s2_advance & s2_dropped & ~s2_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_errors <= 16'd0;
      dropped_records <= 16'd0;
      subfields_done <= 16'd0;
    end else begin
      record_errors <= saturate(record_errors, errors_counted);
      dropped_records <= saturate(dropped_records, 2'(dropped_counted));
      subfields_done <= saturate(subfields_done, retired);
    end
  end

  // the overflow test looks at the low bits only, so that it need not wait for the carry
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] step);
    return (&count[15:2] && {1'b0, count[1:0]} + {1'b0, step} > 3'd3) ? 16'hffff : count + 16'(step);
  endfunction

  // the ready register is empty when the reset releases, so that edge never reaches the port
  assert property (@(posedge clk) !rst_n |=> !ready_q);

  // a retire names a written slot, and no written slot is written again
  assert property (@(posedge clk) disable iff (!rst_n) retire_empty |-> slot_written[retire_empty_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) retire_drained |-> slot_written[retire_drained_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) coeff_write_done |-> !slot_written[coeff_write_slot]);

endmodule
