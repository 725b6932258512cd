// Mask assembly over the beats of a quad and the east mask output register.

module rop_mask_out
  import rop_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_first,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 d2_quad,
  input  logic [BEAT_BITS-1:0] d2_beat,
  input  logic [LANES-1:0]     d2_pass,
  input  logic [LANES-1:0]     d2_covered,

  output logic                 mask_valid,
  output logic [31:0]          mask_data
);

  logic        last_beat;
  logic [15:0] final_partial;
  logic [15:0] covered_partial;
  logic [15:0] final_next;
  logic [15:0] covered_next;
  logic        clock_partial;
  logic        clock_out;

  assign last_beat = d2_quad & (d2_beat == BEAT_BITS'(BEATS - 1));

  // ASSEMBLY
  // Bit 4p+s comes from lane 4g+s of the beat that carries pixel p.
  for (genvar i = 0; i < 16; i++) begin : g_bit
    localparam int PIXEL = i / 4;
    localparam int LANE = 4 * pixel_group(PIXEL) + i % 4;

    logic here;

    assign here = d2_beat == pixel_beat(PIXEL);
    assign final_next[i] = here ? d2_pass[LANE] : final_partial[i];
    assign covered_next[i] = here ? d2_covered[LANE] : covered_partial[i];
  end

  rop_clock_gate u_gate_partial (
    .clock       (clock),
    .enable      (d2_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_partial)
  );

  always_ff @(posedge clock_partial) begin
    final_partial <= final_next;
    covered_partial <= covered_next;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clock) begin
    if (reset_first | reset) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= last_beat;
    end
  end

  rop_clock_gate u_gate_out (
    .clock       (clock),
    .enable      (last_beat),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_out)
  );

  always_ff @(posedge clock_out) begin
    mask_data <= {final_next, covered_next};
  end

endmodule
