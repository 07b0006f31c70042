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

  // Bundles wait in a two-entry buffer, so that bundle_ready comes from a
  // register and the queue's side state stays off the fracturer's enables.

  typedef struct packed {
    piece_t [LANES-1:0] piece;
    logic [1:0] count;
    logic end_token;
    logic [5:0] slot;
  } bundle_t;

  bundle_t [1:0] waiting;
  bundle_t next_bundle;
  logic waiting_write;
  logic waiting_read;
  logic [1:0] waiting_count;
  logic waiting_push;
  logic waiting_pop;
  logic held_load;

  assign bundle_ready = waiting_count != 2'd2;
  assign waiting_push = bundle_valid && bundle_ready;
  assign waiting_pop = held_load && waiting_count != 2'd0;
  assign next_bundle = waiting[waiting_read];

  always_ff @(posedge clk) begin
    if (waiting_push)
      waiting[waiting_write] <= '{piece: piece, count: piece_count, end_token: bundle_end, slot: bundle_slot};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_write <= 1'b0;
      waiting_read <= 1'b0;
      waiting_count <= 2'd0;
    end else begin
      if (waiting_push)
        waiting_write <= !waiting_write;
      if (waiting_pop)
        waiting_read <= !waiting_read;
      waiting_count <= waiting_count + 2'(waiting_push) - 2'(waiting_pop);
    end
  end

  // window split

  held_t [LANES-1:0] arriving;
  logic [EXPANDED_BITS-1:0] arriving_total;

  always_comb begin
    arriving_total = EXPANDED_BITS'(next_bundle.count);
    for (int i = 0; i < LANES; i++) begin
      piece_t source;
      logic signed [18:0] far_x;
      logic west;
      logic east;
      logic [11:0] kept;
      source = next_bundle.piece[i];
      far_x = 19'(source.x) + signed'({7'd0, source.height});
      west = source.shape[2] && source.x < 18'sd0;
      east = source.shape[2] && far_x > WINDOW;
      kept = west ? 12'(far_x) : 12'(WINDOW - 19'(source.x));
      arriving[i].dose = source.dose;
      arriving[i].shape = source.shape;
      arriving[i].x = west ? -16'(CENTRE) : 16'(source.x - CENTRE);
      arriving[i].y = 16'(signed'({1'b0, source.y}) - CENTRE);
      arriving[i].width = source.width;
      arriving[i].height = source.height;
      arriving[i].cut = west || east;
      // the kept part holds the right angle: a rectangle and a smaller triangle
      arriving[i].split = (west && source.shape[0]) || (east && !source.shape[0]);
      arriving[i].leg = kept;
      arriving[i].rest = source.height - kept;
      if (2'(i) < next_bundle.count && arriving[i].split)
        arriving_total = arriving_total + 1'b1;
    end
  end

  // held bundle

  held_t [LANES-1:0] held;
  logic [1:0] held_count;
  logic held_end;
  logic [5:0] held_slot;
  logic held_valid;
  logic held_done;
  logic [EXPANDED_BITS-1:0] written;

  assign held_load = !held_valid || held_done;

  always_ff @(posedge clk) begin
    if (held_load) begin
      held <= arriving;
      held_count <= next_bundle.count;
      held_end <= next_bundle.end_token;
      held_slot <= next_bundle.slot;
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

  // Shots left in the held bundle and the open side's room near its end
  // are kept in registers, so that a write is decided on a few bits.
  logic [EXPANDED_BITS-1:0] remaining;
  logic [EXPANDED_BITS-1:0] room_near;
  logic room_small;
  logic [EXPANDED_BITS-1:0] writable;
  logic [9:0] count_after;
  logic [9:0] room_after;
  logic [EXPANDED_BITS-1:0] remaining_after;
  logic side_fills;
  logic side_full;
  logic free_now;
  logic more_coming;
  logic write_now;
  logic close_now;
  logic close_last;
  logic retire_now;

  always_comb begin
    writable = remaining < room_near ? remaining : room_near;
    count_after = side_count + 10'(writable);
    room_after = 10'(SIDE_ENTRIES) - count_after;
    remaining_after = remaining - writable;
    side_fills = room_small && writable == room_near;
    side_full = side_open && room_near == '0;
    free_now = side_free[side] || side_release[side];
    // the next bundle is loaded in the cycle that this one is done
    more_coming = waiting_count != 2'd0 ? next_bundle.count != 2'd0 : bundle_valid && piece_count != 2'd0;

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
          if (side_fills && (remaining_after != '0 || (!held_end && more_coming))) begin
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
      remaining <= '0;
      room_near <= EXPANDED_BITS'(LANES);
      room_small <= 1'b0;
      side <= 1'b0;
      side_open <= 1'b0;
      side_count <= '0;
      side_row <= '0;
      side_bank <= '0;
      subfield_written <= 1'b0;
      side_free <= 2'b11;
    end else begin
      if (held_load)
        held_valid <= waiting_count != 2'd0;
      if (held_done)
        written <= '0;
      else if (write_now)
        written <= written + writable;
      if (held_load)
        remaining <= arriving_total;
      else if (write_now)
        remaining <= remaining_after;
      if (write_now) begin
        side_open <= 1'b1;
        subfield_written <= 1'b1;
        side_count <= count_after;
        room_near <= room_after < 10'(LANES) ? EXPANDED_BITS'(room_after) : EXPANDED_BITS'(LANES);
        room_small <= room_after <= 10'(LANES);
        if (int'(side_bank) + int'(writable) >= LANES) begin
          side_row <= side_row + 8'd1;
          side_bank <= BANK_BITS'(int'(side_bank) + int'(writable) - LANES);
        end else begin
          side_bank <= BANK_BITS'(int'(side_bank) + int'(writable));
        end
      end
      // A side released in the cycle that its first write also closes it
      // holds the new shots, so the close must win over the release.
      for (int s = 0; s < 2; s++) begin
        if (side_release[s])
          side_free[s] <= 1'b1;
      end
      if (close_now) begin
        side <= !side;
        side_open <= 1'b0;
        side_count <= '0;
        room_near <= EXPANDED_BITS'(LANES);
        room_small <= 1'b0;
        side_row <= '0;
        side_bank <= '0;
        side_free[side] <= 1'b0;
        if (close_last)
          subfield_written <= 1'b0;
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

  assert property (@(posedge clk) !rst_n || !held_valid || remaining != '0 || held_end);

  assert property (@(posedge clk) !rst_n || !held_valid || remaining != '0 || !subfield_written || side_open);

  assert property (@(posedge clk) !rst_n || room_near == (10'(SIDE_ENTRIES) - side_count < 10'(LANES)
    ? EXPANDED_BITS'(10'(SIDE_ENTRIES) - side_count) : EXPANDED_BITS'(LANES)));

  assert property (@(posedge clk) !rst_n || room_small == (10'(SIDE_ENTRIES) - side_count <= 10'(LANES)));

  assert property (@(posedge clk) !rst_n || !close_now || side_open || write_now);

endmodule
