// Plane setup and per-sample depth from the pixel depth and the slopes.

module rop_plane
  import rop_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         issue_quad,
  input  logic                         s1_quad,
  input  logic                         state_load,
  input  logic [31:0]                  positions_bits,

  input  logic [SLOPE_BITS-1:0]        slope_x,
  input  logic [SLOPE_BITS-1:0]        slope_y,
  input  logic [95:0]                  pixel_depths,
  input  logic [GROUPS-1:0][1:0]       in_pixel,

  output logic [LANES-1:0][23:0]       sample_depth
);

  logic [31:0]                positions;
  logic [3:0][25:0]           offset_next;
  logic [3:0][25:0]           s1_offset;
  logic [GROUPS-1:0][23:0]    s1_depth;
  logic [LANES-1:0][23:0]     depth_next;
  logic                       clock_state;
  logic                       clock_s1;
  logic                       clock_s2;

  // SAMPLE POSITIONS
  rop_clock_gate u_gate_state (
    .clock       (clock),
    .enable      (state_load),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_state)
  );

  always_ff @(posedge clock_state) begin
    if (reset) begin
      positions <= POSITIONS_DEFAULT;
    end else begin
      positions <= positions_bits;
    end
  end

  // PLANE SETUP
  // The offset of sample s is floor((dzdx*ox + dzdy*oy) / 64), the same for
  // every pixel of the quad.
  for (genvar s = 0; s < 4; s++) begin : g_offset
    logic signed [3:0]  position_x;
    logic signed [3:0]  position_y;
    logic signed [30:0] step_x;
    logic signed [30:0] step_y;
    logic signed [31:0] step;

    assign position_x = signed'(positions[8 * s +: 4]);
    assign position_y = signed'(positions[8 * s + 4 +: 4]);
    assign step_x = signed'(slope_x) * position_x;
    assign step_y = signed'(slope_y) * position_y;
    assign step = 32'(step_x) + 32'(step_y);
    assign offset_next[s] = 26'(step >>> 6);
  end

  rop_clock_gate u_gate_s1 (
    .clock       (clock),
    .enable      (issue_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_s1)
  );

  always_ff @(posedge clock_s1) begin
    s1_offset <= offset_next;
    for (int g = 0; g < GROUPS; g++) begin
      s1_depth[g] <= pixel_depths[24 * in_pixel[g] +: 24];
    end
  end

  // SAMPLE DEPTH
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [26:0] total;

    assign total = signed'({3'b000, s1_depth[l / 4]}) + 27'(signed'(s1_offset[l % 4]));

    always_comb begin
      if (total[26]) begin
        depth_next[l] = 24'h00_0000;
      end else if (total[25:24] != 2'b00) begin
        depth_next[l] = 24'hff_ffff;
      end else begin
        depth_next[l] = total[23:0];
      end
    end
  end

  rop_clock_gate u_gate_s2 (
    .clock       (clock),
    .enable      (s1_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_s2)
  );

  always_ff @(posedge clock_s2) begin
    sample_depth <= depth_next;
  end

endmodule
