module cf_binner
  import cf_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic clk,
  input logic rst_n,
  input piece_t [LANES-1:0] piece,
  input logic [1:0] piece_count,
  input logic bundle_end,
  input logic [5:0] bundle_slot,
  input logic bundle_valid,
  output logic bundle_ready,
  output logic [LANES-1:0] write_enable,
  output logic write_side,
  output logic [LANES-1:0][7:0] write_address,
  output shot_t [LANES-1:0] write_data,
  output side_info_t close_info,
  output logic close_valid,
  input logic [1:0] side_release,
  output logic retire_empty,
  output logic [5:0] retire_empty_slot
);

  localparam int SIDE_ENTRIES = 256 * LANES;
  localparam int EXPANDED = 2 * LANES;
  localparam int EXPANDED_BITS = $clog2(EXPANDED + 1);
  localparam int BANK_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam logic signed [18:0] WINDOW = 19'(SUBFIELD);
  localparam logic signed [17:0] CENTRE = 18'(SUBFIELD / 2);

  typedef struct packed {
    logic [4:0] dose;
    logic [2:0] shape;
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic [11:0] width;
    logic [11:0] height;
    logic cut;
    logic split;
    logic [11:0] leg;
    logic [11:0] rest;
  } held_t;

  // window split

  held_t [LANES-1:0] arriving;
  logic [EXPANDED_BITS-1:0] arriving_total;

  always_comb begin
    arriving_total = EXPANDED_BITS'(piece_count);
    for (int i = 0; i < LANES; i++) begin
      logic signed [18:0] far_x;
      logic west;
      logic east;
      logic [11:0] kept;
      far_x = 19'(piece[i].x) + signed'({7'd0, piece[i].height});
      west = piece[i].shape[2] && piece[i].x < 18'sd0;
      east = piece[i].shape[2] && far_x > WINDOW;
      kept = west ? 12'(far_x) : 12'(WINDOW - 19'(piece[i].x));
      arriving[i].dose = piece[i].dose;
      arriving[i].shape = piece[i].shape;
      arriving[i].x = west ? -16'(CENTRE) : 16'(piece[i].x - CENTRE);
      arriving[i].y = 16'(signed'({1'b0, piece[i].y}) - CENTRE);
      arriving[i].width = piece[i].width;
      arriving[i].height = piece[i].height;
      arriving[i].cut = west || east;
      // the kept part holds the right angle: a rectangle and a smaller triangle
      arriving[i].split = (west && piece[i].shape[0]) || (east && !piece[i].shape[0]);
      arriving[i].leg = kept;
      arriving[i].rest = piece[i].height - kept;
      if (2'(i) < piece_count && arriving[i].split)
        arriving_total = arriving_total + 1'b1;
    end
  end

  // held bundle

  held_t [LANES-1:0] held;
  logic [1:0] held_count;
  logic [EXPANDED_BITS-1:0] held_total;
  logic held_end;
  logic [5:0] held_slot;
  logic held_valid;
  logic held_done;
  logic [EXPANDED_BITS-1:0] written;

  assign bundle_ready = !held_valid || held_done;

  always_ff @(posedge clk) begin
    if (bundle_ready) begin
      held <= arriving;
      held_count <= piece_count;
      held_total <= arriving_total;
      held_end <= bundle_end;
      held_slot <= bundle_slot;
    end
  end

  // shots of the held bundle in entry order

  shot_t [EXPANDED-1:0] expanded;

  always_comb begin
    int position;
    expanded = '0;
    position = 0;
    for (int i = 0; i < LANES; i++) begin
      shot_t first;
      shot_t second;
      logic lower;
      lower = !held[i].shape[1];
      first.dose = held[i].dose;
      first.shape = held[i].shape;
      first.x = held[i].x;
      first.y = held[i].y;
      first.width = held[i].width;
      first.height = held[i].height;
      second = first;
      if (held[i].cut) begin
        first.width = held[i].leg;
        first.height = held[i].leg;
        if (!lower)
          first.y = held[i].y + signed'({4'd0, held[i].rest});
        second.width = held[i].leg;
        second.height = held[i].leg;
        if (lower)
          second.y = held[i].y + signed'({4'd0, held[i].rest});
      end
      if (held[i].split) begin
        first.shape = SHAPE_RECT;
        first.height = held[i].rest;
        first.y = held[i].y;
        if (!lower)
          first.y = held[i].y + signed'({4'd0, held[i].leg});
      end
      if (2'(i) < held_count) begin
        expanded[position] = first;
        position = position + 1;
        if (held[i].split) begin
          expanded[position] = second;
          position = position + 1;
        end
      end
    end
  end

  // side state

  logic side;
  logic side_open;
  logic side_starts;
  logic [9:0] side_count;
  logic [7:0] side_row;
  logic [BANK_BITS-1:0] side_bank;
  logic subfield_written;
  logic [1:0] side_free;

  logic [EXPANDED_BITS-1:0] remaining;
  logic [EXPANDED_BITS-1:0] writable;
  logic [9:0] room;
  logic [9:0] count_after;
  logic [EXPANDED_BITS-1:0] remaining_after;
  logic side_full;
  logic free_now;
  logic more_coming;
  logic write_now;
  logic close_now;
  logic close_last;
  logic retire_now;

  always_comb begin
    remaining = held_total - written;
    room = 10'(SIDE_ENTRIES) - side_count;
    writable = remaining;
    if (writable > EXPANDED_BITS'(LANES))
      writable = EXPANDED_BITS'(LANES);
    if (10'(writable) > room)
      writable = EXPANDED_BITS'(room);
    count_after = side_count + 10'(writable);
    remaining_after = remaining - writable;
    side_full = side_open && side_count == 10'(SIDE_ENTRIES);
    free_now = side_free[side] || side_release[side];
    // the next bundle is loaded in the cycle that this one is done
    more_coming = bundle_valid && piece_count != 2'd0;

    write_now = 1'b0;
    close_now = 1'b0;
    close_last = 1'b0;
    retire_now = 1'b0;
    held_done = 1'b0;
    if (held_valid) begin
      if (remaining != '0) begin
        if (side_full) begin
          close_now = 1'b1;
        end else if (free_now) begin
          write_now = 1'b1;
          held_done = remaining_after == '0;
          if (count_after == 10'(SIDE_ENTRIES) && (remaining_after != '0 || (!held_end && more_coming))) begin
            close_now = 1'b1;
          end else if (remaining_after == '0 && held_end) begin
            close_now = 1'b1;
            close_last = 1'b1;
          end
        end
      end else begin
        // a bundle without shots carries an end token
        held_done = 1'b1;
        close_now = side_open;
        close_last = side_open;
        retire_now = !side_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      written <= '0;
      side <= 1'b0;
      side_open <= 1'b0;
      side_count <= '0;
      side_row <= '0;
      side_bank <= '0;
      subfield_written <= 1'b0;
      side_free <= 2'b11;
    end else begin
      if (bundle_ready)
        held_valid <= bundle_valid;
      if (held_done)
        written <= '0;
      else if (write_now)
        written <= written + writable;
      if (write_now) begin
        side_open <= 1'b1;
        subfield_written <= 1'b1;
        side_count <= count_after;
        if (int'(side_bank) + int'(writable) >= LANES) begin
          side_row <= side_row + 8'd1;
          side_bank <= BANK_BITS'(int'(side_bank) + int'(writable) - LANES);
        end else begin
          side_bank <= BANK_BITS'(int'(side_bank) + int'(writable));
        end
      end
      if (close_now) begin
        side <= !side;
        side_open <= 1'b0;
        side_count <= '0;
        side_row <= '0;
        side_bank <= '0;
        side_free[side] <= 1'b0;
        if (close_last)
          subfield_written <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (side_release[s])
          side_free[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && !side_open)
      side_starts <= !subfield_written;
  end

  // queue writes, entry e in bank e mod LANES at row e / LANES

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        int offset;
        offset = j >= int'(side_bank) ? j - int'(side_bank) : j + LANES - int'(side_bank);
        write_enable[j] <= write_now && offset < int'(writable);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_side <= side;
    for (int j = 0; j < LANES; j++) begin
      int offset;
      int index;
      offset = j >= int'(side_bank) ? j - int'(side_bank) : j + LANES - int'(side_bank);
      index = int'(written) + offset;
      write_address[j] <= j < int'(side_bank) ? side_row + 8'd1 : side_row;
      for (int s = 0; s < EXPANDED; s++) begin
        if (index == s)
          write_data[j] <= expanded[s];
      end
    end
  end

  // close reaches the drain in the cycle after the side's last write

  side_info_t close_stage;
  logic close_stage_valid;

  always_ff @(posedge clk) begin
    close_stage.side <= side;
    close_stage.count <= write_now ? count_after : side_count;
    close_stage.slot <= held_slot;
    close_stage.starts <= side_open ? side_starts : !subfield_written;
    close_stage.ends <= close_last;
    close_info <= close_stage;
    retire_empty_slot <= held_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_stage_valid <= 1'b0;
      close_valid <= 1'b0;
      retire_empty <= 1'b0;
    end else begin
      close_stage_valid <= close_now;
      close_valid <= close_stage_valid;
      retire_empty <= retire_now;
    end
  end

  assert property (@(posedge clk) !rst_n || !held_valid || held_total != '0 || held_end);

  assert property (@(posedge clk) !rst_n || !held_valid || held_total != '0 || !subfield_written || side_open);

  assert property (@(posedge clk) !rst_n || !close_now || side_open || write_now);

endmodule
