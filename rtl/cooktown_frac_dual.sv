module cooktown_frac_dual
  import cf_pkg::*;
(
  input logic clk_core,
  input logic clk_ring,
  input logic rst_core_n,
  input logic rst_ring_n,

  input logic [127:0] s_fig_tdata,
  input logic [1:0] s_fig_tuser,
  input logic s_fig_tlast,
  input logic s_fig_tvalid,
  output logic s_fig_tready,

  // even entries of each subfield on lane 0, odd entries on lane 1
  output logic [95:0] m_shot0_data,
  output logic m_shot0_valid,
  input logic m_shot0_ready,

  output logic [95:0] m_shot1_data,
  output logic m_shot1_valid,
  input logic m_shot1_ready,

  input logic ring_di,
  input logic ring_shift,
  input logic ring_update,
  input logic ring_capture,
  output logic ring_do,

  // verilator lint_off UNUSEDSIGNAL
  // the chains are stitched in the layout
  input logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input logic scan_en,
  output logic [7:0] scan_out
);

  localparam int LANES = 2;

  logic core_reset_n;
  logic ring_reset_n;

  band_item_t item;
  logic item_valid;
  logic item_ready;

  logic coeff_write_valid;
  logic coeff_write_ready;
  logic [5:0] coeff_write_slot;
  logic [255:0] coeff_write_data;
  logic [63:0] slot_written;

  logic retire_empty;
  logic [5:0] retire_empty_slot;
  logic retire_drained;
  logic [5:0] retire_drained_slot;

  slice_t slice;
  logic slice_valid;
  logic slice_ready;

  logic [11:0] limit_w;
  logic [11:0] limit_h;
  logic [383:0] settle_table;
  logic [383:0] exposure_table;
  logic [95:0] main_table;
  logic double_bands;
  status_t status;

  piece_t [LANES-1:0] piece;
  logic [1:0] piece_count;
  logic bundle_end;
  logic [5:0] bundle_slot;
  logic bundle_valid;
  logic bundle_ready;

  logic [LANES-1:0] write_enable;
  logic write_side;
  logic [LANES-1:0][7:0] write_address;
  shot_t [LANES-1:0] write_data;
  side_info_t close_info;
  logic close_valid;
  logic [1:0] side_release;

  logic read_enable;
  logic read_side;
  logic [7:0] read_address;
  logic read_select;
  shot_t [LANES-1:0] read_data;

  logic stall;
  logic [LANES-1:0] row_valid;
  shot_t [LANES-1:0] row_shot;
  logic [LANES-1:0] row_first;
  logic [LANES-1:0] row_last;
  logic [2:0] row_tag;
  logic row_bank;
  logic set_load;
  logic set_bank;
  logic [127:0] set_terms;
  logic [15:0] set_index;

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][19:0] lane_x_code;
  logic [LANES-1:0][19:0] lane_y_code;
  logic [LANES-1:0][11:0] lane_width;
  logic [LANES-1:0][11:0] lane_height;
  logic [LANES-1:0][2:0] lane_shape;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0][2:0] lane_tag;
  logic [LANES-1:0][11:0] settle_time;
  logic [LANES-1:0][11:0] exposure_time;

  logic [LANES-1:0][95:0] shot_data;
  logic [LANES-1:0] shot_valid;
  logic [LANES-1:0] shot_ready;

  // resets
  cf_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst_sync_n(core_reset_n)
  );

  cf_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .rst_sync_n(ring_reset_n)
  );

  // figure path
  cf_intake u_intake (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .s_fig_tdata(s_fig_tdata),
    .s_fig_tuser(s_fig_tuser),
    .s_fig_tlast(s_fig_tlast),
    .s_fig_tvalid(s_fig_tvalid),
    .s_fig_tready(s_fig_tready),
    .double_bands(double_bands),
    .item(item),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .coeff_write_valid(coeff_write_valid),
    .coeff_write_ready(coeff_write_ready),
    .coeff_write_slot(coeff_write_slot),
    .coeff_write_data(coeff_write_data),
    .slot_written(slot_written),
    .retire_empty(retire_empty),
    .retire_empty_slot(retire_empty_slot),
    .retire_drained(retire_drained),
    .retire_drained_slot(retire_drained_slot),
    .record_errors(status.record_errors),
    .dropped_records(status.dropped_records),
    .subfields_done(status.subfields_done)
  );

  cf_band u_band (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .item(item),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .slice(slice),
    .slice_valid(slice_valid),
    .slice_ready(slice_ready),
    .extra_sweeps(status.extra_sweeps)
  );

  cf_fracture #(
    .LANES(LANES)
  ) u_fracture (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .slice(slice),
    .slice_valid(slice_valid),
    .slice_ready(slice_ready),
    .limit_w(limit_w),
    .limit_h(limit_h),
    .piece(piece),
    .piece_count(piece_count),
    .bundle_end(bundle_end),
    .bundle_slot(bundle_slot),
    .bundle_valid(bundle_valid),
    .bundle_ready(bundle_ready)
  );

  cf_binner #(
    .LANES(LANES)
  ) u_binner (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .piece(piece),
    .piece_count(piece_count),
    .bundle_end(bundle_end),
    .bundle_slot(bundle_slot),
    .bundle_valid(bundle_valid),
    .bundle_ready(bundle_ready),
    .write_enable(write_enable),
    .write_side(write_side),
    .write_address(write_address),
    .write_data(write_data),
    .close_info(close_info),
    .close_valid(close_valid),
    .side_release(side_release),
    .retire_empty(retire_empty),
    .retire_empty_slot(retire_empty_slot)
  );

  // queue and drain
  cf_queue #(
    .LANES(LANES)
  ) u_queue (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_side(write_side),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_side(read_side),
    .read_address(read_address),
    .read_select(read_select),
    .read_data(read_data)
  );

  cf_drain #(
    .LANES(LANES)
  ) u_drain (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .close_info(close_info),
    .close_valid(close_valid),
    .side_release(side_release),
    .coeff_write_valid(coeff_write_valid),
    .coeff_write_ready(coeff_write_ready),
    .coeff_write_slot(coeff_write_slot),
    .coeff_write_data(coeff_write_data),
    .slot_written(slot_written),
    .retire_drained(retire_drained),
    .retire_drained_slot(retire_drained_slot),
    .stall(stall),
    .read_enable(read_enable),
    .read_side(read_side),
    .read_address(read_address),
    .read_select(read_select),
    .read_data(read_data),
    .row_valid(row_valid),
    .row_shot(row_shot),
    .row_first(row_first),
    .row_last(row_last),
    .row_tag(row_tag),
    .row_bank(row_bank),
    .set_load(set_load),
    .set_bank(set_bank),
    .set_terms(set_terms),
    .set_index(set_index)
  );

  // correction lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    cf_lane u_lane (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .stall(stall),
      .in_valid(row_valid[j]),
      .in_shot(row_shot[j]),
      .in_first(row_first[j]),
      .in_last(row_last[j]),
      .in_tag(row_tag),
      .in_bank(row_bank),
      .set_load(set_load),
      .set_bank(set_bank),
      .set_terms(set_terms),
      .out_valid(lane_valid[j]),
      .out_x_code(lane_x_code[j]),
      .out_y_code(lane_y_code[j]),
      .out_width(lane_width[j]),
      .out_height(lane_height[j]),
      .out_shape(lane_shape[j]),
      .out_first(lane_first[j]),
      .out_last(lane_last[j]),
      .out_tag(lane_tag[j])
    );
  end

  // settle and output
  cf_settle #(
    .LANES(LANES)
  ) u_settle (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .stall(stall),
    .row_valid(row_valid),
    .row_shot(row_shot),
    .row_first(row_first[0]),
    .row_bank(row_bank),
    .set_load(set_load),
    .set_bank(set_bank),
    .set_index(set_index),
    .settle_table(settle_table),
    .exposure_table(exposure_table),
    .main_table(main_table),
    .settle_time(settle_time),
    .exposure_time(exposure_time)
  );

  cf_out #(
    .LANES(LANES)
  ) u_out (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .stall(stall),
    .lane_valid(lane_valid),
    .lane_x_code(lane_x_code),
    .lane_y_code(lane_y_code),
    .lane_width(lane_width),
    .lane_height(lane_height),
    .lane_shape(lane_shape),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_tag(lane_tag),
    .settle_time(settle_time),
    .exposure_time(exposure_time),
    .shot_data(shot_data),
    .shot_valid(shot_valid),
    .shot_ready(shot_ready)
  );

  // register ring
  cf_ring u_ring (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .clk_ring(clk_ring),
    .rst_ring_n(ring_reset_n),
    .ring_di(ring_di),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_do(ring_do),
    .limit_w(limit_w),
    .limit_h(limit_h),
    .settle_table(settle_table),
    .exposure_table(exposure_table),
    .main_table(main_table),
    .double_bands(double_bands),
    .status(status)
  );

  // shot ports
  assign m_shot0_data = shot_data[0];
  assign m_shot0_valid = shot_valid[0];
  assign shot_ready[0] = m_shot0_ready;

  assign m_shot1_data = shot_data[1];
  assign m_shot1_valid = shot_valid[1];
  assign shot_ready[1] = m_shot1_ready;

  assign scan_out = '0;

endmodule
