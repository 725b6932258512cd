// Color compose, tag next state and macro write data for one pixel of a beat.

module rop_writer
  import rop_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    issue_quad,
  input  logic                    s1_quad,
  input  logic                    s2_quad,
  input  logic                    t_quad,
  input  logic                    u_quad,
  input  logic                    d1_quad,

  // pixel color of the issuing beat
  input  logic [1:0]              in_pixel,
  input  logic [127:0]            colors,

  // operands at S2
  input  logic [SOURCES-1:0]      select,
  input  logic [1:0]              s2_tag,
  input  logic [31:0]             read_color_bank0,
  input  logic [31:0]             read_color_bank1,
  input  logic [31:0]             clear_color,

  // test results at T
  input  logic                    color_write_enable,
  input  logic                    t_bank,
  input  logic [3:0]              t_pass,
  input  logic [3:0]              t_covered,

  // U register: macro writes and tag update
  output logic [1:0][1:0]         zs_write,
  output logic [1:0][63:0]        zs_write_mask,
  output logic [1:0][1:0]         color_write,
  output logic [1:0][63:0]        color_write_mask,
  output logic [1:0][63:0]        color_write_data,
  output logic                    tag_write,
  output logic [1:0]              u_tag
);

  logic [31:0]      s1_color;
  logic [31:0]      s2_color;

  logic [1:0]       tag_operand;
  logic [31:0]      single_operand;
  logic [31:0]      t_color;
  logic [1:0]       t_tag;
  logic [31:0]      t_single;

  logic [3:0]       color_mask;
  logic             touched;
  logic             was_cleared;
  logic             was_expanded;
  logic             write_all;
  logic [3:0]       color_slot;
  logic [3:0]       zs_slot;
  logic [1:0]       tag_next;
  logic [3:0][31:0] slot_data;

  logic [3:0][31:0] u_slot_data;
  logic [3:0]       u_color_slot;
  logic [3:0]       u_zs_slot;
  logic [1:0]       d1_tag;
  logic [31:0]      d1_single;
  logic [1:0]       d2_tag;
  logic [31:0]      d2_single;

  logic             clock_s1;
  logic             clock_s2;
  logic             clock_t;
  logic             clock_u;
  logic             clock_d1;
  logic             clock_d2;

  // S1 AND S2: PIXEL COLOR
  rop_clock_gate u_gate_s1 (
    .clock       (clock),
    .enable      (issue_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_s1)
  );

  always_ff @(posedge clock_s1) begin
    s1_color <= colors[{in_pixel, 5'b00000} +: 32];
  end

  rop_clock_gate u_gate_s2 (
    .clock       (clock),
    .enable      (s1_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_s2)
  );

  always_ff @(posedge clock_s2) begin
    s2_color <= s1_color;
  end

  // T: TAG AND SINGLE COLOR SELECT
  // Without a hit the tag is the one read at S1. The single color of a cleared
  // pixel is the clear color, which then fills the samples outside the mask.
  assign tag_operand = ({2{select[SOURCE_U]}} & u_tag)
                     | ({2{select[SOURCE_D1]}} & d1_tag)
                     | ({2{select[SOURCE_D2]}} & d2_tag)
                     | ({2{select[SOURCE_BANK0] | select[SOURCE_BANK1] | select[SOURCE_CLEAR]}} & s2_tag);

  assign single_operand = ({32{select[SOURCE_U]}} & u_slot_data[0])
                        | ({32{select[SOURCE_D1]}} & d1_single)
                        | ({32{select[SOURCE_D2]}} & d2_single)
                        | ({32{select[SOURCE_BANK0]}} & read_color_bank0)
                        | ({32{select[SOURCE_BANK1]}} & read_color_bank1)
                        | ({32{select[SOURCE_CLEAR]}} & clear_color);

  rop_clock_gate u_gate_t (
    .clock       (clock),
    .enable      (s2_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_t)
  );

  always_ff @(posedge clock_t) begin
    t_color <= s2_color;
    t_tag <= tag_operand;
    t_single <= single_operand;
  end

  // U: COLOR COMPOSE AND TAG NEXT STATE
  assign color_mask = t_pass & {4{color_write_enable}};
  assign touched = |t_covered;
  assign was_cleared = t_tag == TAG_CLEARED;
  assign was_expanded = t_tag == TAG_EXPANDED;

  // A cleared or single pixel that is touched stores all four colors, except a
  // single pixel with an empty color mask, which keeps its one color.
  assign write_all = touched & ~was_expanded & ((|color_mask) | was_cleared);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign color_slot[s] = color_mask[s] | write_all;
    assign zs_slot[s] = touched & (t_covered[s] | was_cleared);
    assign slot_data[s] = color_mask[s] ? t_color : t_single;
  end

  always_comb begin
    if (!touched) begin
      tag_next = t_tag;
    end else if (&color_mask) begin
      tag_next = TAG_SINGLE;
    end else if (|color_mask) begin
      tag_next = TAG_EXPANDED;
    end else if (was_cleared) begin
      tag_next = TAG_SINGLE;
    end else begin
      tag_next = t_tag;
    end
  end

  // U REGISTER
  rop_clock_gate u_gate_u (
    .clock       (clock),
    .enable      (t_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_u)
  );

  always_ff @(posedge clock_u) begin
    u_slot_data <= slot_data;
    u_color_slot <= color_slot;
    u_zs_slot <= zs_slot;
    u_tag <= tag_next;
  end

  // Write enables are registered every cycle, so that they fall after the beat.
  always_ff @(posedge clock) begin
    if (reset) begin
      zs_write <= '0;
      color_write <= '0;
      tag_write <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int h = 0; h < 2; h++) begin
          zs_write[b][h] <= t_quad & (t_bank == 1'(b)) & (zs_slot[2 * h] | zs_slot[2 * h + 1]);
          color_write[b][h] <= t_quad & (t_bank == 1'(b)) & (color_slot[2 * h] | color_slot[2 * h + 1]);
        end
      end
      tag_write <= t_quad & touched;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign zs_write_mask[h] = {{32{u_zs_slot[2 * h + 1]}}, {32{u_zs_slot[2 * h]}}};
    assign color_write_mask[h] = {{32{u_color_slot[2 * h + 1]}}, {32{u_color_slot[2 * h]}}};
    assign color_write_data[h] = {u_slot_data[2 * h + 1], u_slot_data[2 * h]};
  end

  // DELAY REGISTERS
  rop_clock_gate u_gate_d1 (
    .clock       (clock),
    .enable      (u_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_d1)
  );

  always_ff @(posedge clock_d1) begin
    d1_tag <= u_tag;
    d1_single <= u_slot_data[0];
  end

  rop_clock_gate u_gate_d2 (
    .clock       (clock),
    .enable      (d1_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_d2)
  );

  always_ff @(posedge clock_d2) begin
    d2_tag <= d1_tag;
    d2_single <= d1_single;
  end

endmodule
