// Sample coverage of each beat: raster, shader mask and alpha to coverage.

module rop_coverage
  import rop_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   issue_quad,
  input  logic                   s1_quad,
  input  logic                   state_load,
  input  logic                   alpha_to_coverage_bit,
  input  logic                   dither_bit,

  input  logic [15:0]            raster,
  input  logic [15:0]            shader,
  input  logic [31:0]            alpha,
  input  logic [GROUPS-1:0][1:0] in_pixel,

  output logic [LANES-1:0]       covered
);

  logic                   alpha_to_coverage;
  logic                   dither;
  logic [LANES-1:0]       covered_next;
  logic [LANES-1:0]       s1_covered;
  logic                   clock_state;
  logic                   clock_s1;
  logic                   clock_s2;

  // STATE COPY
  rop_clock_gate u_gate_state (
    .clock       (clock),
    .enable      (state_load),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_state)
  );

  always_ff @(posedge clock_state) begin
    if (reset) begin
      alpha_to_coverage <= 1'b0;
      dither <= 1'b0;
    end else begin
      alpha_to_coverage <= alpha_to_coverage_bit;
      dither <= dither_bit;
    end
  end

  // COVERAGE PER PIXEL
  for (genvar g = 0; g < GROUPS; g++) begin : g_pixel
    logic [1:0]  pixel;
    logic [7:0]  pixel_alpha;
    logic [7:0]  threshold;
    logic [2:0]  samples;
    logic [3:0]  alpha_mask;

    assign pixel = in_pixel[g];
    assign pixel_alpha = alpha[{pixel, 3'b000} +: 8];

    // Dither thresholds by pixel: (0,0) 32, (1,0) 160, (0,1) 224, (1,1) 96
    always_comb begin
      if (!dither) begin
        threshold = 8'd128;
      end else begin
        case (pixel)
          2'd0: threshold = 8'd32;
          2'd1: threshold = 8'd160;
          2'd2: threshold = 8'd224;
          default: threshold = 8'd96;
        endcase
      end
    end

    assign samples = 3'((11'(pixel_alpha) * 11'd4 + 11'(threshold)) >> 8);

    always_comb begin
      if (!alpha_to_coverage) begin
        alpha_mask = 4'b1111;
      end else begin
        alpha_mask[0] = samples >= 3'd1;
        alpha_mask[1] = samples >= 3'd2;
        alpha_mask[2] = samples >= 3'd3;
        alpha_mask[3] = samples >= 3'd4;
      end
    end

    assign covered_next[4 * g +: 4] = raster[{pixel, 2'b00} +: 4] & shader[{pixel, 2'b00} +: 4] & alpha_mask;
  end

  // S1 AND S2 REGISTERS
  rop_clock_gate u_gate_s1 (
    .clock       (clock),
    .enable      (issue_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_s1)
  );

  always_ff @(posedge clock_s1) begin
    s1_covered <= covered_next;
  end

  rop_clock_gate u_gate_s2 (
    .clock       (clock),
    .enable      (s1_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_s2)
  );

  always_ff @(posedge clock_s2) begin
    covered <= s1_covered;
  end

endmodule
