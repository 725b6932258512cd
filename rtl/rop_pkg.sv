// Sizes, packet fields, encodings and beat map of the render output block.

`ifndef ROP_LANES
`define ROP_LANES 8
`endif

package rop_pkg;

  // SIZES
  localparam int LANES = `ROP_LANES;
  localparam int GROUPS = LANES / 4;             // pixels per beat
  localparam int BEATS = 16 / LANES;
  localparam int BEAT_BITS = (BEATS > 2) ? 2 : 1;
  localparam int MASK_LATENCY = 6 + BEATS;
  localparam int PACKET_BITS = 352;
  localparam int ADDRESS_BITS = 7;
  localparam int WORDS = 128;
  localparam int PIXEL_QUEUE = 4;                // read latency of the sweep plus two

  // A beat that entered S1 on the accepting edge of a CLEAR or RESOLVE has left
  // D2 six edges later, so the drain waits that long before acting.
  localparam int DRAIN_CYCLES = 6;

  // PACKET KINDS
  localparam logic [2:0] KIND_QUAD = 3'd1;
  localparam logic [2:0] KIND_STATE = 3'd2;
  localparam logic [2:0] KIND_CLEAR = 3'd3;
  localparam logic [2:0] KIND_RESOLVE = 3'd4;
  localparam logic [2:0] KIND_QUERY_BEGIN = 3'd5;
  localparam logic [2:0] KIND_QUERY_END = 3'd6;

  // QUAD FIELDS
  localparam int QUAD_QX = 3;
  localparam int QUAD_QY = 6;
  localparam int QUAD_BACK = 9;
  localparam int QUAD_RASTER = 10;
  localparam int QUAD_SHADER = 26;
  localparam int QUAD_ALPHA = 42;
  localparam int QUAD_DEPTH = 74;
  localparam int QUAD_DZDX = 170;
  localparam int QUAD_DZDY = 197;
  localparam int QUAD_COLOR = 224;
  localparam int SLOPE_BITS = 27;

  // STATE FIELDS
  localparam int STATE_TEST = 3;
  localparam int STATE_POSITIONS = 81;
  localparam int STATE_ALPHA_TO_COVERAGE = 113;
  localparam int STATE_DITHER = 114;
  localparam int STATE_COLOR_WRITE = 115;

  // CLEAR AND QUERY FIELDS
  localparam int CLEAR_DEPTH = 3;
  localparam int CLEAR_STENCIL = 27;
  localparam int CLEAR_COLOR = 35;
  localparam int QUERY_ID = 3;

  // PIXEL TAGS
  localparam logic [1:0] TAG_CLEARED = 2'b00;
  localparam logic [1:0] TAG_SINGLE = 2'b01;
  localparam logic [1:0] TAG_EXPANDED = 2'b10;

  // OPERAND SOURCES AT T, ONE-HOT
  localparam int SOURCES = 6;
  localparam int SOURCE_U = 0;
  localparam int SOURCE_D1 = 1;
  localparam int SOURCE_D2 = 2;
  localparam int SOURCE_BANK0 = 3;
  localparam int SOURCE_BANK1 = 4;
  localparam int SOURCE_CLEAR = 5;

  // STENCIL OPERATIONS
  localparam logic [2:0] OP_KEEP = 3'd0;
  localparam logic [2:0] OP_ZERO = 3'd1;
  localparam logic [2:0] OP_REPLACE = 3'd2;
  localparam logic [2:0] OP_INCREMENT_SATURATE = 3'd3;
  localparam logic [2:0] OP_DECREMENT_SATURATE = 3'd4;
  localparam logic [2:0] OP_INVERT = 3'd5;
  localparam logic [2:0] OP_INCREMENT_WRAP = 3'd6;

  // RENDER STATE
  typedef struct packed {
    logic [2:0] pass_op;
    logic [2:0] depth_fail_op;
    logic [2:0] stencil_fail_op;
    logic [7:0] write_mask;
    logic [7:0] read_mask;
    logic [7:0] reference_value;
    logic [2:0] compare;
  } face_t;

  // Same order as STATE packet bits [80:3]
  typedef struct packed {
    face_t      back;
    face_t      front;
    logic       stencil_enable;
    logic       depth_write_enable;
    logic [2:0] depth_compare;
    logic       depth_test_enable;
  } test_state_t;

  localparam int TEST_STATE_BITS = 78;

  localparam face_t FACE_DEFAULT = '{
    pass_op: OP_KEEP,
    depth_fail_op: OP_KEEP,
    stencil_fail_op: OP_KEEP,
    write_mask: 8'hff,
    read_mask: 8'hff,
    reference_value: 8'h00,
    compare: 3'd7
  };

  localparam test_state_t TEST_STATE_DEFAULT = '{
    back: FACE_DEFAULT,
    front: FACE_DEFAULT,
    stencil_enable: 1'b0,
    depth_write_enable: 1'b0,
    depth_compare: 3'd7,
    depth_test_enable: 1'b0
  };

  // {oy, ox} per sample, sample 3 first: (2, 6), (-6, 2), (6, -2), (-2, -6)
  localparam logic [31:0] POSITIONS_DEFAULT = 32'h62_2a_e6_ae;

  localparam logic [23:0] CLEAR_DEPTH_DEFAULT = 24'hff_ffff;
  localparam logic [7:0] CLEAR_STENCIL_DEFAULT = 8'h00;
  localparam logic [31:0] CLEAR_COLOR_DEFAULT = 32'h0000_0000;

  // BEAT IDENTITY CARRIED DOWN THE PIPELINE
  typedef struct packed {
    logic [2:0]           kind;
    logic [BEAT_BITS-1:0] beat;
    logic [3:0]           id;
  } order_t;

  // BEAT MAP
  // Eight lanes: beat k takes column 2qx+k in both banks. Four lanes: beats take
  // (0,0), (0,1), (1,0), (1,1) as (dx, dy), one pixel each.
  function automatic logic beat_column(input logic [BEAT_BITS-1:0] beat);
    return beat[BEAT_BITS-1];
  endfunction

  function automatic logic beat_row(input logic beat_low, input logic group);
    if (GROUPS == 2) begin
      return group;
    end
    return beat_low;
  endfunction

  function automatic logic [1:0] beat_pixel(input logic [BEAT_BITS-1:0] beat, input logic group);
    return {beat_row(beat[0], group), beat_column(beat)};
  endfunction

  function automatic logic [BEAT_BITS-1:0] pixel_beat(input int pixel);
    if (GROUPS == 2) begin
      return BEAT_BITS'(pixel % 2);
    end
    return BEAT_BITS'((pixel % 2) * 2 + pixel / 2);
  endfunction

  function automatic int pixel_group(input int pixel);
    if (GROUPS == 2) begin
      return pixel / 2;
    end
    return 0;
  endfunction

  // TESTS
  // Compare code bits: 0 less, 1 equal, 2 greater
  function automatic logic compare_passes(input logic [2:0] compare, input logic less, input logic equal);
    return (compare[0] & less) | (compare[1] & equal) | (compare[2] & ~less & ~equal);
  endfunction

  function automatic logic [7:0] stencil_operation(input logic [2:0] operation, input logic [7:0] value,
                                                   input logic [7:0] reference_value);
    case (operation)
      OP_KEEP: return value;
      OP_ZERO: return 8'h00;
      OP_REPLACE: return reference_value;
      OP_INCREMENT_SATURATE: return (value == 8'hff) ? value : value + 8'd1;
      OP_DECREMENT_SATURATE: return (value == 8'h00) ? value : value - 8'd1;
      OP_INVERT: return ~value;
      OP_INCREMENT_WRAP: return value + 8'd1;
      default: return value - 8'd1;
    endcase
  endfunction

endpackage
