package cf_pkg;

  localparam int SUBFIELD = 64000;
  localparam int BAND = 4000;
  localparam int BANDS = 16;
  localparam int FIGURES = 128;
  localparam int SLOTS = 64;
  localparam int RING_BITS = 960;
  localparam int STATUS_BITS = 71;
  localparam int MAX_SHOT = 4000;

  // record kinds on s_fig_tuser
  localparam logic [1:0] KIND_TRAPEZOID = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_COEFF = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // side codes
  localparam logic [1:0] SIDE_VERTICAL = 2'd0;
  localparam logic [1:0] SIDE_EAST = 2'd1;
  localparam logic [1:0] SIDE_WEST = 2'd2;

  // shape codes
  localparam logic [2:0] SHAPE_RECT = 3'd0;
  localparam logic [2:0] SHAPE_LOWER_LEFT = 3'd4;
  localparam logic [2:0] SHAPE_LOWER_RIGHT = 3'd5;
  localparam logic [2:0] SHAPE_UPPER_LEFT = 3'd6;
  localparam logic [2:0] SHAPE_UPPER_RIGHT = 3'd7;

  // intake to band sequencer
  localparam logic [1:0] ITEM_FIGURE = 2'd0;
  localparam logic [1:0] ITEM_OPEN = 2'd1;
  localparam logic [1:0] ITEM_CLOSE = 2'd2;

  typedef struct packed {
    logic [23:0] y_bottom;
    logic [23:0] y_top;
    logic [23:0] x_left;
    logic [23:0] x_right;
    logic [1:0] side_left;
    logic [1:0] side_right;
    logic [4:0] dose;
  } figure_t;

  typedef struct packed {
    logic [1:0] kind;
    figure_t figure;
    logic [3:0] band;
    logic signed [16:0] key;
    logic [5:0] slot;
    logic [7:0] index_x;
    logic [7:0] index_y;
    logic double_bands;
  } band_item_t;

  // band sequencer to fracturer; end_after closes the subfield with the slice, and end_token is an
  // end without a slice
  typedef struct packed {
    logic end_token;
    logic end_after;
    logic [5:0] slot;
    logic odd;
    logic descending;
    logic [16:0] y;
    logic [12:0] height;
    logic signed [25:0] x_left;
    logic signed [25:0] x_right;
    logic [1:0] side_left;
    logic [1:0] side_right;
    logic [4:0] dose;
  } slice_t;

  // fracturer to binner, window-relative box
  typedef struct packed {
    logic signed [17:0] x;
    logic [16:0] y;
    logic [11:0] width;
    logic [11:0] height;
    logic [2:0] shape;
    logic [4:0] dose;
  } piece_t;

  // queued shot, relative to the subfield centre
  typedef struct packed {
    logic [4:0] dose;
    logic [2:0] shape;
    logic [11:0] height;
    logic [11:0] width;
    logic signed [15:0] y;
    logic signed [15:0] x;
  } shot_t;

  // side descriptor from binner to drain
  typedef struct packed {
    logic side;
    logic [9:0] count;
    logic [5:0] slot;
    logic starts;
    logic ends;
  } side_info_t;

  // coefficient memory word
  typedef struct packed {
    logic [111:0] zero;
    logic [7:0] index_y;
    logic [7:0] index_x;
    logic signed [15:0] ay3;
    logic signed [15:0] ay2;
    logic signed [15:0] ay1;
    logic signed [15:0] ay0;
    logic signed [15:0] ax3;
    logic signed [15:0] ax2;
    logic signed [15:0] ax1;
    logic signed [15:0] ax0;
  } coeff_word_t;

  // output shot
  typedef struct packed {
    logic [2:0] tag;
    logic last;
    logic first;
    logic [11:0] exposure;
    logic [11:0] settle;
    logic [2:0] shape;
    logic [11:0] height;
    logic [11:0] width;
    logic signed [19:0] y_code;
    logic signed [19:0] x_code;
  } out_shot_t;

  // status snapshot for the ring
  typedef struct packed {
    logic [15:0] subfields_done;
    logic [15:0] extra_sweeps;
    logic [15:0] dropped_records;
    logic [15:0] record_errors;
  } status_t;

endpackage
