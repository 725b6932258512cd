`timescale 1ns/1ps

package rop_tb_pkg;

  // PACKET KINDS
  localparam bit [2:0] KIND_QUAD        = 3'd1;
  localparam bit [2:0] KIND_STATE       = 3'd2;
  localparam bit [2:0] KIND_CLEAR       = 3'd3;
  localparam bit [2:0] KIND_RESOLVE     = 3'd4;
  localparam bit [2:0] KIND_QUERY_BEGIN = 3'd5;
  localparam bit [2:0] KIND_QUERY_END   = 3'd6;

  // COMPARE FUNCTIONS
  localparam bit [2:0] FUNC_NEVER    = 3'd0;
  localparam bit [2:0] FUNC_LESS     = 3'd1;
  localparam bit [2:0] FUNC_EQUAL    = 3'd2;
  localparam bit [2:0] FUNC_LEQUAL   = 3'd3;
  localparam bit [2:0] FUNC_GREATER  = 3'd4;
  localparam bit [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam bit [2:0] FUNC_GEQUAL   = 3'd6;
  localparam bit [2:0] FUNC_ALWAYS   = 3'd7;

  // STENCIL OPERATIONS
  localparam bit [2:0] OP_KEEP      = 3'd0;
  localparam bit [2:0] OP_ZERO      = 3'd1;
  localparam bit [2:0] OP_REPLACE   = 3'd2;
  localparam bit [2:0] OP_INCR_SAT  = 3'd3;
  localparam bit [2:0] OP_DECR_SAT  = 3'd4;
  localparam bit [2:0] OP_INVERT    = 3'd5;
  localparam bit [2:0] OP_INCR_WRAP = 3'd6;
  localparam bit [2:0] OP_DECR_WRAP = 3'd7;

  typedef bit [351:0] packet_t;
  typedef bit [71:0] pair_t;

  typedef struct packed {
    bit [2:0] func;
    bit [7:0] reference;
    bit [7:0] read_mask;
    bit [7:0] write_mask;
    bit [2:0] fail_op;
    bit [2:0] depth_fail_op;
    bit [2:0] pass_op;
  } face_t;

  typedef struct packed {
    bit depth_test;
    bit [2:0] depth_func;
    bit depth_write;
    bit stencil;
    face_t front;
    face_t back;
    bit [3:0][3:0] offset_x;                // sixteenths of a pixel, signed
    bit [3:0][3:0] offset_y;
    bit alpha_to_coverage;
    bit dither;
    bit color_write;
  } render_state_t;

  typedef struct packed {
    bit [2:0] qx;
    bit [2:0] qy;
    bit back;
    bit [15:0] raster;
    bit [15:0] shader;
    bit [3:0][7:0] alpha;
    bit [3:0][23:0] depth;
    bit [26:0] dzdx;                        // quarter depth steps per pixel, signed
    bit [26:0] dzdy;
    bit [3:0][31:0] color;
  } quad_t;

  // PACKETS
  class packet;

    // RESET STATE
    static function face_t default_face();
      face_t face;
      face.func = FUNC_ALWAYS;
      face.reference = 8'h00;
      face.read_mask = 8'hFF;
      face.write_mask = 8'hFF;
      face.fail_op = OP_KEEP;
      face.depth_fail_op = OP_KEEP;
      face.pass_op = OP_KEEP;
      return face;
    endfunction

    static function render_state_t default_state();
      render_state_t state;
      state.depth_test = 1'b0;
      state.depth_func = FUNC_ALWAYS;
      state.depth_write = 1'b0;
      state.stencil = 1'b0;
      state.front = default_face();
      state.back = default_face();
      state.offset_x = {4'(2), 4'(-6), 4'(6), 4'(-2)};
      state.offset_y = {4'(6), 4'(2), 4'(-2), 4'(-6)};
      state.alpha_to_coverage = 1'b0;
      state.dither = 1'b0;
      state.color_write = 1'b1;
      return state;
    endfunction

    // PACKET BUILDERS
    static function bit [35:0] face_bits(face_t face);
      return {face.pass_op, face.depth_fail_op, face.fail_op, face.write_mask,
              face.read_mask, face.reference, face.func};
    endfunction

    static function face_t face_of(bit [35:0] bits);
      face_t face;
      face.func = bits[2:0];
      face.reference = bits[10:3];
      face.read_mask = bits[18:11];
      face.write_mask = bits[26:19];
      face.fail_op = bits[29:27];
      face.depth_fail_op = bits[32:30];
      face.pass_op = bits[35:33];
      return face;
    endfunction

    static function packet_t state(render_state_t render, packet_t filler = '0);
      packet_t d = filler;
      d[2:0] = KIND_STATE;
      d[3] = render.depth_test;
      d[6:4] = render.depth_func;
      d[7] = render.depth_write;
      d[8] = render.stencil;
      d[44:9] = face_bits(render.front);
      d[80:45] = face_bits(render.back);
      for (int s = 0; s < 4; s++)
        d[81 + 8 * s +: 8] = {render.offset_y[s], render.offset_x[s]};
      d[113] = render.alpha_to_coverage;
      d[114] = render.dither;
      d[115] = render.color_write;
      return d;
    endfunction

    static function render_state_t state_of(packet_t d);
      render_state_t state;
      state.depth_test = d[3];
      state.depth_func = d[6:4];
      state.depth_write = d[7];
      state.stencil = d[8];
      state.front = face_of(d[44:9]);
      state.back = face_of(d[80:45]);
      for (int s = 0; s < 4; s++) begin
        state.offset_x[s] = d[81 + 8 * s +: 4];
        state.offset_y[s] = d[85 + 8 * s +: 4];
      end
      state.alpha_to_coverage = d[113];
      state.dither = d[114];
      state.color_write = d[115];
      return state;
    endfunction

    static function packet_t quad(quad_t q);
      packet_t d;
      d[2:0] = KIND_QUAD;
      d[5:3] = q.qx;
      d[8:6] = q.qy;
      d[9] = q.back;
      d[25:10] = q.raster;
      d[41:26] = q.shader;
      for (int p = 0; p < 4; p++) begin
        d[42 + 8 * p +: 8] = q.alpha[p];
        d[74 + 24 * p +: 24] = q.depth[p];
        d[224 + 32 * p +: 32] = q.color[p];
      end
      d[196:170] = q.dzdx;
      d[223:197] = q.dzdy;
      return d;
    endfunction

    static function packet_t clear(bit [23:0] depth, bit [7:0] stencil, bit [31:0] color,
                                   packet_t filler = '0);
      packet_t d = filler;
      d[2:0] = KIND_CLEAR;
      d[26:3] = depth;
      d[34:27] = stencil;
      d[66:35] = color;
      return d;
    endfunction

    static function packet_t simple(bit [2:0] kind, bit [3:0] id = 4'h0, packet_t filler = '0);
      packet_t d = filler;
      d[2:0] = kind;
      d[6:3] = id;
      return d;
    endfunction

    // a quad at one depth, fully covered, with one color per pixel
    static function quad_t flat_quad(int qx, int qy, bit [23:0] depth, bit [31:0] color);
      quad_t q;
      q.qx = 3'(qx);
      q.qy = 3'(qy);
      q.back = 1'b0;
      q.raster = 16'hFFFF;
      q.shader = 16'hFFFF;
      q.dzdx = '0;
      q.dzdy = '0;
      for (int p = 0; p < 4; p++) begin
        q.alpha[p] = 8'hFF;
        q.depth[p] = depth;
        q.color[p] = color + 32'(p);
      end
      return q;
    endfunction

  endclass

  // SAMPLE ARITHMETIC
  class sample;

    static function bit compare(bit [2:0] func, int unsigned a, int unsigned b);
      case (func)
        FUNC_NEVER:    return 1'b0;
        FUNC_LESS:     return a < b;
        FUNC_EQUAL:    return a == b;
        FUNC_LEQUAL:   return a <= b;
        FUNC_GREATER:  return a > b;
        FUNC_NOTEQUAL: return a != b;
        FUNC_GEQUAL:   return a >= b;
        default:       return 1'b1;
      endcase
    endfunction

    static function bit [7:0] stencil_op(bit [2:0] op, bit [7:0] old, bit [7:0] reference);
      case (op)
        OP_KEEP:      return old;
        OP_ZERO:      return 8'h00;
        OP_REPLACE:   return reference;
        OP_INCR_SAT:  return (old == 8'hFF) ? old : old + 8'd1;
        OP_DECR_SAT:  return (old == 8'h00) ? old : old - 8'd1;
        OP_INVERT:    return ~old;
        OP_INCR_WRAP: return old + 8'd1;
        default:      return old - 8'd1;
      endcase
    endfunction

    static function bit [23:0] depth_at(bit [23:0] z, bit [26:0] dzdx, bit [26:0] dzdy,
                                         bit [3:0] ox, bit [3:0] oy);
      longint slope_x = {{37{dzdx[26]}}, dzdx};
      longint slope_y = {{37{dzdy[26]}}, dzdy};
      longint offset_x = {{60{ox[3]}}, ox};
      longint offset_y = {{60{oy[3]}}, oy};
      longint delta = (slope_x * offset_x + slope_y * offset_y) >>> 6;
      longint value = longint'(z) + delta;
      if (value < 0)
        return 24'h000000;
      if (value > 64'sh00FFFFFF)
        return 24'hFFFFFF;
      return value[23:0];
    endfunction

    static function bit [3:0] alpha_mask(bit [7:0] alpha, bit dither, int p);
      int threshold = 128;
      int count;
      if (dither)
        case (p)
          0: threshold = 32;
          1: threshold = 160;
          2: threshold = 224;
          default: threshold = 96;
        endcase
      count = (4 * int'(alpha) + threshold) >> 8;
      case (count)
        0: return 4'b0000;
        1: return 4'b0001;
        2: return 4'b0011;
        3: return 4'b0111;
        default: return 4'b1111;
      endcase
    endfunction

    static function bit [31:0] mean4(bit [31:0] c0, bit [31:0] c1, bit [31:0] c2, bit [31:0] c3);
      bit [31:0] result;
      for (int channel = 0; channel < 4; channel++) begin
        int sum = int'(c0[8 * channel +: 8]) + int'(c1[8 * channel +: 8])
                + int'(c2[8 * channel +: 8]) + int'(c3[8 * channel +: 8]) + 2;
        result[8 * channel +: 8] = 8'(sum >> 2);
      end
      return result;
    endfunction

    static function int ones16(bit [15:0] value);
      int count = 0;
      for (int i = 0; i < 16; i++)
        count += int'(value[i]);
      return count;
    endfunction
  endclass

  // RANDOM STIMULUS
  // An own generator keeps every run repeatable whatever seeds the simulator.
  // Two draws never share an argument list or an expression, because their
  // order is left to the simulator. A draw in an argument is made before those
  // of the callee, so nesting is safe. Keep wide draws out of ?: and out of an
  // if-else that only assigns one variable, which a simulator may turn into ?:
  // and then evaluate in both branches.
  class stimulus;
    bit [63:0] value;

    function new(int seed);
      value = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
      if (value == 0)
        value = 64'h1;
    endfunction

    function bit [31:0] word();
      value ^= value << 13;
      value ^= value >> 7;
      value ^= value << 17;
      return value[63:32] ^ value[31:0];
    endfunction

    function int below(int n);
      return int'(word() % 32'(n));
    endfunction

    function packet_t packet();
      packet_t d;
      for (int i = 0; i < 11; i++)
        d[32 * i +: 32] = word();
      return d;
    endfunction

    function quad_t quad(int qx, int qy);
      quad_t q;
      q.qx = 3'(qx);
      q.qy = 3'(qy);
      q.back = below(4) == 0;
      case (below(4))
        0: q.raster = 16'(word());
        1: q.raster = 16'hFFFF ^ (16'h1 << below(16));
        default: q.raster = 16'hFFFF;
      endcase
      q.shader = 16'hFFFF;
      if (below(6) == 0)
        q.shader = 16'(word());
      for (int p = 0; p < 4; p++) begin
        q.alpha[p] = 8'hFF;
        if (below(3) != 0)
          q.alpha[p] = 8'(word());
        if (below(8) == 0)
          q.depth[p] = 24'(word());
        else
          q.depth[p] = 24'h800000 + 24'(below(64)) - 24'd32;
        q.color[p] = word();
      end
      case (below(4))
        0: begin
          q.dzdx = 27'(word());
          q.dzdy = 27'(word());
        end
        1: begin
          q.dzdx = '0;
          q.dzdy = '0;
        end
        default: begin
          q.dzdx = 27'(below(2048)) - 27'd1024;
          q.dzdy = 27'(below(2048)) - 27'd1024;
        end
      endcase
      return q;
    endfunction

    function quad_t quad_within(int size);
      int qx = below(size);
      int qy = below(size);
      return quad(qx, qy);
    endfunction

    // a quad column or row, half the time 0 or 1 so that quads meet often
    function int position();
      if (below(2) == 0)
        return below(2);
      return below(8);
    endfunction

    // below(n) once in one_in calls, otherwise the given value
    function int below_or(int one_in, int n, int otherwise);
      if (below(one_in) != 0)
        return otherwise;
      return below(n);
    endfunction

    function face_t face();
      face_t result;
      result.func = 3'(below(8));
      if (below(2) == 0)
        result.reference = 8'(below(4));
      else
        result.reference = 8'(word());
      result.read_mask = 8'hFF;
      if (below(2) != 0)
        result.read_mask = 8'(word());
      result.write_mask = 8'hFF;
      if (below(2) != 0)
        result.write_mask = 8'(word());
      result.fail_op = 3'(below(8));
      result.depth_fail_op = 3'(below(8));
      result.pass_op = 3'(below(8));
      return result;
    endfunction

    function render_state_t state();
      render_state_t result = packet::default_state();
      result.depth_test = below(4) != 0;
      result.depth_func = 3'(below(8));
      result.depth_write = below(4) != 0;
      result.stencil = below(2) == 0;
      result.front = face();
      result.back = face();
      if (below(3) == 0)
        for (int s = 0; s < 4; s++) begin
          result.offset_x[s] = 4'(word());
          result.offset_y[s] = 4'(word());
        end
      result.alpha_to_coverage = below(4) == 0;
      result.dither = below(2) == 0;
      result.color_write = below(5) != 0;
      return result;
    endfunction
  endclass

  // TILE MODEL
  // The visible state of a pixel is the depth, stencil and color of each
  // sample. The tag decides only how the block stores them, so it is not kept.
  class rop_model;
    bit [23:0] depth [16][16][4];
    bit [7:0] stencil [16][16][4];
    bit [31:0] color [16][16][4];
    render_state_t state;
    bit [23:0] clear_depth;
    bit [7:0] clear_stencil;
    bit [31:0] clear_color;
    bit [31:0] counter;

    function new();
      reset();
    endfunction

    function void reset();
      state = packet::default_state();
      clear_depth = 24'hFFFFFF;
      clear_stencil = 8'h00;
      clear_color = 32'h00000000;
      counter = 32'h0;
      fill();
    endfunction

    function void fill();
      for (int x = 0; x < 16; x++)
        for (int y = 0; y < 16; y++)
          for (int s = 0; s < 4; s++) begin
            depth[x][y][s] = clear_depth;
            stencil[x][y][s] = clear_stencil;
            color[x][y][s] = clear_color;
          end
    endfunction

    function void clear(packet_t d);
      clear_depth = d[26:3];
      clear_stencil = d[34:27];
      clear_color = d[66:35];
      fill();
    endfunction

    function void load_state(packet_t d);
      state = packet::state_of(d);
    endfunction

    function void query_begin();
      counter = 32'h0;
    endfunction

    // {final mask, covered mask}
    function bit [31:0] quad(packet_t d);
      bit [15:0] covered = '0;
      bit [15:0] passed = '0;
      bit [2:0] qx = d[5:3];
      bit [2:0] qy = d[8:6];
      face_t face = d[9] ? state.back : state.front;
      bit [26:0] dzdx = d[196:170];
      bit [26:0] dzdy = d[223:197];
      for (int p = 0; p < 4; p++) begin
        int x = 2 * int'(qx) + (p & 1);
        int y = 2 * int'(qy) + (p >> 1);
        bit [3:0] a2c = state.alpha_to_coverage ? sample::alpha_mask(d[42 + 8 * p +: 8], state.dither, p) : 4'hF;
        bit [3:0] pixel_covered = d[10 + 4 * p +: 4] & d[26 + 4 * p +: 4] & a2c;
        bit [23:0] z = d[74 + 24 * p +: 24];
        bit [31:0] c = d[224 + 32 * p +: 32];
        for (int s = 0; s < 4; s++) begin
          bit [23:0] zs;
          bit [7:0] old_stencil;
          bit stencil_ok;
          bit depth_ok;
          if (!pixel_covered[s])
            continue;
          zs = sample::depth_at(z, dzdx, dzdy, state.offset_x[s], state.offset_y[s]);
          old_stencil = stencil[x][y][s];
          stencil_ok = !state.stencil
                    || sample::compare(face.func, face.reference & face.read_mask, old_stencil & face.read_mask);
          depth_ok = !state.depth_test || sample::compare(state.depth_func, zs, depth[x][y][s]);
          if (state.stencil) begin
            bit [2:0] op = !stencil_ok ? face.fail_op : (!depth_ok ? face.depth_fail_op : face.pass_op);
            stencil[x][y][s] = (old_stencil & ~face.write_mask)
                             | (sample::stencil_op(op, old_stencil, face.reference) & face.write_mask);
          end
          if (stencil_ok && depth_ok) begin
            passed[4 * p + s] = 1'b1;
            if (state.depth_test && state.depth_write)
              depth[x][y][s] = zs;
            if (state.color_write)
              color[x][y][s] = c;
          end
        end
        covered[4 * p +: 4] = pixel_covered;
      end
      counter += 32'(sample::ones16(passed));
      return {passed, covered};
    endfunction

    function bit [31:0] pixel(int x, int y);
      return sample::mean4(color[x][y][0], color[x][y][1], color[x][y][2], color[x][y][3]);
    endfunction

    function void resolve(ref pair_t pairs [$]);
      for (int a = 0; a < 128; a++) begin
        int x = a & 15;
        int r = a >> 4;
        pairs.push_back({a == 127, 7'(a), pixel(x, 2 * r + 1), pixel(x, 2 * r)});
      end
    endfunction
  endclass

endpackage
