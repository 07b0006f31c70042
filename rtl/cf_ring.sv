module cf_ring
  import cf_pkg::*;
(
  input logic clk_core,
  input logic rst_core_n,
  input logic clk_ring,
  input logic rst_ring_n,

  input logic ring_di,
  input logic ring_shift,
  input logic ring_update,
  input logic ring_capture,
  output logic ring_do,

  output logic [11:0] limit_w,
  output logic [11:0] limit_h,
  output logic [383:0] settle_table,
  output logic [383:0] exposure_table,
  output logic [95:0] main_table,
  output logic double_bands,

  input status_t status
);

  localparam int WRITE_BITS = RING_BITS - STATUS_BITS;
  localparam int SETTLE_BASE = 0;
  localparam int EXPOSURE_BASE = 384;
  localparam int MAIN_BASE = 768;
  localparam int LIMIT_W_BASE = 864;
  localparam int LIMIT_H_BASE = 876;
  localparam int DOUBLE_BANDS_BIT = 888;
  localparam logic [11:0] LIMIT_RESET = 12'(MAX_SHOT);

  logic [RING_BITS-1:0] chain;
  logic update_last;
  logic capture_last;
  logic update_request;
  logic capture_request;
  logic update_ack_ring;
  logic capture_ack_ring;
  logic shift_refused;
  logic pending;
  logic start_update;
  logic start_capture;
  logic shift_taken;
  logic capture_load;
  logic status_held_ring;
  logic [STATUS_BITS-1:0] status_word;

  logic update_request_core;
  logic capture_request_core;
  logic update_ack;
  logic capture_ack;
  logic capture_armed;
  logic capture_done;
  logic status_held;
  logic update_act;
  logic capture_act;
  logic limit_clamped;
  logic [11:0] limit_w_next;
  logic [11:0] limit_h_next;
  logic limit_w_clamps;
  logic limit_h_clamps;
  status_t status_hold;
  logic status_clamped;

  // ring domain
  // both handshakes count as pending until the acknowledge is seen low, also
  // after a ring reset, so a late acknowledge is never taken for a new request
  assign pending = update_request || capture_request || update_ack_ring || capture_ack_ring;
  assign start_update = rst_ring_n && ring_update && !update_last && !pending;
  assign start_capture = rst_ring_n && ring_capture && !capture_last && !pending;
  assign shift_taken = rst_ring_n && ring_shift && !pending;
  assign capture_load = rst_ring_n && capture_request && capture_ack_ring;

  // request edges
  // the last samples reset high, so a level held across a ring reset starts nothing
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      update_last <= 1'b1;
      capture_last <= 1'b1;
    end else begin
      update_last <= ring_update;
      capture_last <= ring_capture;
    end
  end

  // requests
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      update_request <= 1'b0;
    end else if (start_update) begin
      update_request <= 1'b1;
    end else if (update_ack_ring) begin
      update_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      capture_request <= 1'b0;
    end else if (start_capture) begin
      capture_request <= 1'b1;
    end else if (capture_ack_ring) begin
      capture_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      shift_refused <= 1'b0;
    end else if (ring_shift && pending) begin
      shift_refused <= 1'b1;
    end
  end

  // chain
  // a holding register not written since the core reset gives the cleared status
  assign status_word = status_held_ring ? {5'b0, shift_refused, status_clamped, status_hold}
                                        : {5'b0, shift_refused, 1'b0, {$bits(status_t){1'b0}}};

  always_ff @(posedge clk_ring) begin
    if (shift_taken) begin
      chain <= {chain[RING_BITS-2:0], ring_di};
    end else if (capture_load) begin
      chain[RING_BITS-1:WRITE_BITS] <= status_word;
    end
  end

  assign ring_do = chain[RING_BITS-1];

  // crossings
  cf_sync u_update_request_sync (
    .clk(clk_core),
    .d(update_request),
    .q(update_request_core)
  );

  cf_sync u_capture_request_sync (
    .clk(clk_core),
    .d(capture_request),
    .q(capture_request_core)
  );

  cf_sync u_update_ack_sync (
    .clk(clk_ring),
    .d(update_ack),
    .q(update_ack_ring)
  );

  cf_sync u_capture_ack_sync (
    .clk(clk_ring),
    .d(capture_ack),
    .q(capture_ack_ring)
  );

  cf_sync u_status_held_sync (
    .clk(clk_ring),
    .d(status_held),
    .q(status_held_ring)
  );

  // core domain
  // An update still pending from before a core reset copies the same chain
  // again, but a capture must be seen low after the reset before it
  // snapshots. The snapshot and its flag come one cycle ahead of the
  // acknowledge, so that the ring side never sees the acknowledge first.
  assign update_act = update_request_core && !update_ack;
  assign capture_act = capture_request_core && capture_armed && !capture_done;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      update_ack <= 1'b0;
      capture_ack <= 1'b0;
      capture_armed <= 1'b0;
      capture_done <= 1'b0;
      status_held <= 1'b0;
    end else begin
      update_ack <= update_request_core;
      capture_ack <= capture_request_core && (capture_done || !capture_armed);
      capture_armed <= capture_armed || !capture_request_core;
      capture_done <= capture_request_core && (capture_done || capture_act);
      status_held <= status_held || capture_act;
    end
  end

  // tables and limits
  function automatic logic [11:0] clamp_limit(input logic [11:0] value);
    if (value == 12'd0) begin
      return 12'd1;
    end else if (value > LIMIT_RESET) begin
      return LIMIT_RESET;
    end else begin
      return value;
    end
  endfunction

  assign limit_w_next = clamp_limit(chain[LIMIT_W_BASE +: 12]);
  assign limit_h_next = clamp_limit(chain[LIMIT_H_BASE +: 12]);
  assign limit_w_clamps = limit_w_next != chain[LIMIT_W_BASE +: 12];
  assign limit_h_clamps = limit_h_next != chain[LIMIT_H_BASE +: 12];

  always_ff @(posedge clk_core) begin
    if (update_act) begin
      settle_table <= chain[SETTLE_BASE +: 384];
      exposure_table <= chain[EXPOSURE_BASE +: 384];
      main_table <= chain[MAIN_BASE +: 96];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      limit_w <= LIMIT_RESET;
      limit_h <= LIMIT_RESET;
      double_bands <= 1'b0;
    end else if (update_act) begin
      limit_w <= limit_w_next;
      limit_h <= limit_h_next;
      double_bands <= chain[DOUBLE_BANDS_BIT];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      limit_clamped <= 1'b0;
    end else if (update_act && (limit_w_clamps || limit_h_clamps)) begin
      limit_clamped <= 1'b1;
    end
  end

  // status snapshot
  always_ff @(posedge clk_core) begin
    if (capture_act) begin
      status_hold <= status;
      status_clamped <= limit_clamped;
    end
  end

  // the holding register stays still while the ring side sees the acknowledge
  assert property (@(posedge clk_ring) disable iff (!rst_ring_n)
    capture_ack_ring && $past(capture_ack_ring) |-> $stable({status_hold, status_clamped}));

endmodule
