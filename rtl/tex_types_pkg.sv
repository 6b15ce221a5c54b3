// Shared types and encodings of the texture sampler pipeline.
package tex_types_pkg;

  // SLOT KIND
  localparam logic [1:0] SLOT_BUBBLE = 2'd0;
  localparam logic [1:0] SLOT_NEW_REQUEST = 2'd1;
  localparam logic [1:0] SLOT_REPLAY_HOLE = 2'd2;
  localparam logic [1:0] SLOT_FILL_HOLE = 2'd3;

  // RESULT KIND
  localparam logic [1:0] RESULT_SAMPLE = 2'd0;
  localparam logic [1:0] RESULT_NAN = 2'd1;
  localparam logic [1:0] RESULT_ZERO = 2'd2;

  // REQUEST RECORD
  typedef struct packed {
    logic nan;                // NaN coordinate or volume not usable
    logic [3:0] volume;
    logic [15:0] tag;
    logic [8:0] brick_z;
    logic [8:0] brick_y;
    logic [8:0] brick_x;
    logic [2:0] offset_z;
    logic [2:0] offset_y;
    logic [2:0] offset_x;
    logic [7:0] weight_z;
    logic [7:0] weight_y;
    logic [7:0] weight_x;
  } tex_request_t;

endpackage
