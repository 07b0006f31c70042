module cf_drain
  import cf_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input side_info_t close_info,
  input logic close_valid,
  output logic [1:0] side_release,

  input logic coeff_write_valid,
  output logic coeff_write_ready,
  input logic [5:0] coeff_write_slot,
  input logic [255:0] coeff_write_data,
  input logic [63:0] slot_written,
  output logic retire_drained,
  output logic [5:0] retire_drained_slot,

  input logic stall,

  output logic read_enable,
  output logic read_side,
  output logic [7:0] read_address,
  output logic read_select,
  input shot_t [LANES-1:0] read_data,

  output logic [LANES-1:0] row_valid,
  output shot_t [LANES-1:0] row_shot,
  output logic [LANES-1:0] row_first,
  output logic [LANES-1:0] row_last,
  output logic [2:0] row_tag,
  output logic row_bank,

  output logic set_load,
  output logic set_bank,
  output logic [127:0] set_terms,
  output logic [15:0] set_index
);

  localparam logic [9:0] ROW_ENTRIES = 10'(LANES);
  localparam logic [9:0] TWO_ROW_ENTRIES = 10'(2 * LANES);

  // closed sides waiting for the drain, the older at the head
  typedef struct packed {
    side_info_t info;
    logic one_row;
    logic two_rows;
  } closed_t;

  closed_t closed;
  closed_t head;
  closed_t tail;
  logic head_valid;
  logic tail_valid;
  logic take_head;

  // row counts are decided when a side closes, so that a start only selects them
  assign closed.info = close_info;
  assign closed.one_row = close_info.count <= ROW_ENTRIES;
  assign closed.two_rows = close_info.count > ROW_ENTRIES && close_info.count <= TWO_ROW_ENTRIES;

  logic candidate_valid;
  closed_t candidate_entry;
  side_info_t candidate;

  assign candidate_valid = head_valid || close_valid;
  assign candidate_entry = head_valid ? head : closed;
  assign candidate = candidate_entry.info;

  // coefficient set state
  logic [5:0] next_slot;
  logic written_next;
  logic next_wrong;
  logic fetch_start;
  logic fetch_request;
  logic fetch_read;
  logic fetch_busy;
  logic fetch_lost;
  logic fetch_kept;
  logic [5:0] fetch_slot;
  logic spare_loaded;
  logic active_bank;
  logic spare_in_use;
  logic set_free;
  logic head_go;
  logic close_go;
  // verilator lint_off UNUSEDSIGNAL
  // the set word is zero above the subfield index
  logic [255:0] coeff_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic coeff_write;

  // read state
  logic active;
  logic current_side;
  logic current_ends;
  logic [5:0] current_slot;
  logic [7:0] row_address;
  logic [9:0] remaining;

  logic start;
  logic start_subfield;
  logic read_now;
  logic [9:0] row_remaining;
  logic row_is_last;
  logic row_two_rows;
  logic row_side;
  logic row_ends;
  logic [5:0] row_slot;
  logic row_bank_now;
  logic [LANES-1:0] row_lane_valid;
  logic [LANES-1:0] row_lane_last;

  // read pipeline, stage 1 at the bank outputs and stage 2 the transport
  logic drain_clk;
  logic drain_enable;
  logic [LANES-1:0] stage1_valid;
  logic stage1_first;
  logic [LANES-1:0] stage1_last;
  logic [2:0] stage1_tag;
  logic stage1_bank;
  logic stage1_side;
  logic stage1_held;
  shot_t [LANES-1:0] held_data;
  logic [LANES-1:0] stage2_valid;
  logic stage2_first;
  logic [LANES-1:0] stage2_last;
  logic [2:0] stage2_tag;
  logic stage2_bank;
  shot_t [LANES-1:0] stage2_shot;

  // side start
  // the queue's chip enable, side and address follow the start, so its
  // terms come from registers and from the close alone
  assign set_free = spare_loaded && !fetch_busy;
  assign head_go = !head.info.starts || (set_free && head.info.slot == fetch_slot);
  assign close_go = !close_info.starts || (set_free && close_info.slot == fetch_slot);
  assign start = !active && !stall && (head_valid ? head_go : close_valid && close_go);
  assign start_subfield = start && candidate.starts;
  assign read_now = start || (active && !stall);

  assign row_remaining = start ? candidate.count : remaining;
  assign row_is_last = start ? candidate_entry.one_row : remaining <= ROW_ENTRIES;
  assign row_two_rows = start ? candidate_entry.two_rows
                              : remaining > ROW_ENTRIES && remaining <= TWO_ROW_ENTRIES;
  assign row_side = start ? candidate.side : current_side;
  assign row_ends = start ? candidate.ends : current_ends;
  assign row_slot = start ? candidate.slot : current_slot;
  assign row_bank_now = start_subfield ? !active_bank : active_bank;

  for (genvar j = 0; j < LANES; j++) begin : g_row
    assign row_lane_valid[j] = row_remaining > 10'(j);
    assign row_lane_last[j] = row_ends && row_remaining == 10'(j + 1);
    if (j == 0) begin : g_first
      assign row_first[j] = stage2_first && stage2_valid[j];
    end else begin : g_later
      assign row_first[j] = 1'b0;
    end
  end

  assign read_enable = read_now;
  assign read_side = row_side;
  assign read_address = start ? 8'd0 : row_address;

  // The binner writes a released side in the next cycle. The release of a
  // side's last row is therefore decided one row ahead and registered, and
  // only a side of one row, started in this cycle, is released from the
  // start logic.
  logic [1:0] last_row_ahead;
  logic [1:0] single_row_start;

  assign single_row_start[0] = start && candidate_entry.one_row && !candidate.side;
  assign single_row_start[1] = start && candidate_entry.one_row && candidate.side;
  assign side_release = (stall ? 2'b00 : last_row_ahead) | single_row_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      last_row_ahead <= 2'b00;
    end else if (read_now) begin
      active <= !row_is_last;
      last_row_ahead[0] <= row_two_rows && !row_side;
      last_row_ahead[1] <= row_two_rows && row_side;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      current_side <= row_side;
      current_ends <= row_ends;
      current_slot <= row_slot;
      row_address <= read_address + 8'd1;
      remaining <= row_remaining - ROW_ENTRIES;
    end
  end

  // close bookkeeping, a close that starts at once is not queued
  assign take_head = start && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (take_head) begin
      head_valid <= tail_valid || close_valid;
      tail_valid <= 1'b0;
    end else if (close_valid && !start) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head) begin
      head <= tail_valid ? tail : closed;
    end else if (close_valid && !head_valid) begin
      head <= closed;
    end
    if (close_valid) begin
      tail <= closed;
    end
  end

  // retire after the last read of a subfield
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_drained <= 1'b0;
    end else begin
      retire_drained <= read_now && row_is_last && row_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now && row_is_last) begin
      retire_drained_slot <= row_slot;
    end
  end

  // prefetch of the next subfield's set
  // The binner names a side's slot only when it closes the side, so the
  // drain fetches the slot after the subfield that it started last and
  // corrects that guess when a close names another slot. A fetched set
  // counts only while its slot's written flag stays set, because an empty
  // subfield retires its slot, which may later be written anew.
  assign written_next = slot_written[next_slot];
  assign fetch_lost = !slot_written[fetch_slot];
  assign next_wrong = candidate_valid && candidate.starts && candidate.slot != next_slot;

  // rows of the previous subfield in stages 1 and 2 have yet to read the
  // spare bank in the lanes and the settle scheduler
  assign spare_in_use = (|stage1_valid && stage1_bank != active_bank)
                     || (|stage2_valid && stage2_bank != active_bank);
  assign fetch_busy = fetch_request || fetch_read || set_load;
  assign fetch_start = !fetch_busy
                    && !(spare_loaded && fetch_slot == next_slot)
                    && written_next
                    && !next_wrong
                    && !spare_in_use
                    && !start_subfield;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 6'd0;
    end else if (start_subfield) begin
      next_slot <= candidate.slot + 6'd1;
    end else if (next_wrong) begin
      next_slot <= candidate.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_read <= 1'b0;
      set_load <= 1'b0;
      fetch_slot <= 6'd0;
      fetch_kept <= 1'b0;
      spare_loaded <= 1'b0;
      active_bank <= 1'b0;
    end else begin
      fetch_request <= fetch_start;
      fetch_read <= fetch_request;
      if (fetch_read) begin
        set_load <= 1'b1;
      end else if (!stall) begin
        set_load <= 1'b0;
      end
      if (fetch_start) begin
        fetch_slot <= next_slot;
      end
      if (fetch_start) begin
        fetch_kept <= 1'b1;
      end else if (fetch_lost) begin
        fetch_kept <= 1'b0;
      end
      if (start_subfield || fetch_start || fetch_lost) begin
        spare_loaded <= 1'b0;
      end else if (set_load && !stall && fetch_kept) begin
        spare_loaded <= 1'b1;
      end
      if (start_subfield) begin
        active_bank <= !active_bank;
      end
    end
  end

  // the set is taken from the macro at the edge after its read, since an
  // intake write may follow at that edge
  always_ff @(posedge clk) begin
    if (fetch_read) begin
      set_terms <= coeff_read_data[127:0];
      set_index <= coeff_read_data[143:128];
    end
  end

  assign set_bank = !active_bank;

  // coefficient memory, the drain's read first
  assign coeff_write_ready = rst_n && !fetch_request;
  assign coeff_write = coeff_write_valid && coeff_write_ready;

  cf_sram_1rw_64x256 u_coeff (
    .clk(clk),
    .chip_enable(fetch_request || coeff_write),
    .write_enable(coeff_write),
    .address(fetch_request ? fetch_slot : coeff_write_slot),
    .write_data(coeff_write_data),
    .read_data(coeff_read_data)
  );

  // read pipeline
  // The gate opens for any side that may start, not only for a read, so
  // that its enable does not wait for the start decision.
  assign drain_enable = !rst_n || (!stall && (active || candidate_valid || |stage1_valid || |stage2_valid));

  cf_clock_gate u_gate (
    .clk(clk),
    .enable(drain_enable),
    .scan_en(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
    end else begin
      stage1_valid <= read_now ? row_lane_valid : '0;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge drain_clk) begin
    if (read_now) begin
      stage1_first <= start_subfield;
      stage1_last <= row_lane_last;
      stage1_tag <= row_slot[2:0];
      stage1_bank <= row_bank_now;
      stage1_side <= row_side;
    end
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_tag <= stage1_tag;
    stage2_bank <= stage1_bank;
    stage2_shot <= stage1_held ? held_data : read_data;
  end

  // Once a side's last row is read the binner may write that side at the
  // next edge, which changes the bank outputs. A row that a stall keeps in
  // stage 1 is therefore copied out of the banks at the first stalled edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_held <= 1'b0;
    end else if (!stall) begin
      stage1_held <= 1'b0;
    end else if (|stage1_valid) begin
      stage1_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stall && |stage1_valid && !stage1_held) begin
      held_data <= read_data;
    end
  end

  assign read_select = stage1_side;
  assign row_valid = stage2_valid;
  assign row_shot = stage2_shot;
  assign row_last = stage2_last & stage2_valid;
  assign row_tag = stage2_tag;
  assign row_bank = stage2_bank;

  assert property (@(posedge clk) disable iff (!rst_n)
    !close_valid || (!tail_valid && !(head_valid && head.info.side == close_info.side)
                     && !(active && current_side == close_info.side)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !tail_valid || tail.info.side != head.info.side);
  assert property (@(posedge clk) disable iff (!rst_n)
    !close_valid || (close_info.count != 10'd0 && close_info.count <= 10'(256 * LANES)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(fetch_start && start_subfield));
  assert property (@(posedge clk) disable iff (!rst_n)
    side_release == {read_now && row_is_last && row_side, read_now && row_is_last && !row_side});

endmodule
