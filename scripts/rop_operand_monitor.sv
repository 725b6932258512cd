// Macro reads and writes whose data the pipeline already holds or discards, with eight lanes.

module rop_operand_monitor
  import rop_pkg::*;
(
  input  logic                           clock,

  // beat operands at S2 and tests at T
  input  logic                           s2_quad,
  input  logic                           t_quad,
  input  logic [1:0][SOURCES-1:0]        writer_select,
  input  logic [1:0][1:0]                t_tag,
  input  logic [7:0]                     t_covered,
  input  logic [7:0]                     t_pass,
  input  logic                           color_write_enable,

  // resolve sweep
  input  logic                           sweep_issue,
  input  logic [1:0]                     beat_read,
  input  logic                           filter_valid,
  input  logic [1:0][1:0]                filter_tag,

  // color writes at U, by bank and half
  input  logic [1:0][1:0]                color_write,
  input  logic [1:0][1:0]                u_tag,
  input  logic [1:0][3:0]                u_color_slot,
  input  logic [1:0][3:0][31:0]          u_slot_data
);

  // BEAT READS, BY BANK
  // Depth/stencil reads go to both halves of the bank, color reads to half 0.
  longint beats [2];
  longint forwarded [2];
  longint cleared [2];
  longint uncovered [2];
  longint half_uncovered [2][2];
  longint color_expanded [2];
  longint color_unused [2];

  // SWEEP READS, BY BANK
  longint sweep_reads [2];
  longint sweep_cleared [2];
  longint sweep_single [2];
  longint overlap = 0;

  // COLOR WRITES, BY BANK AND HALF
  longint color_writes [2][2];
  longint single_writes [2][2];

  logic [1:0][SOURCES-1:0] t_select;
  logic                    t_select_valid = 1'b0;
  logic [3:0]              covered;
  logic [3:0]              color_mask;

  initial begin
    if (GROUPS != 2) begin
      $fatal(1, "rop_operand_monitor: written for eight lanes, the design has %0d", LANES);
    end
    for (int b = 0; b < 2; b++) begin
      beats[b] = 0;
      forwarded[b] = 0;
      cleared[b] = 0;
      uncovered[b] = 0;
      color_expanded[b] = 0;
      color_unused[b] = 0;
      sweep_reads[b] = 0;
      sweep_cleared[b] = 0;
      sweep_single[b] = 0;
      for (int h = 0; h < 2; h++) begin
        half_uncovered[b][h] = 0;
        color_writes[b][h] = 0;
        single_writes[b][h] = 0;
      end
    end
  end

  always @(posedge clock) begin
    // Beat at T: the select it took at S2, its coverage, test results and tag
    if (t_quad === 1'b1) begin
      if (!t_select_valid) begin
        $error("rop_operand_monitor: a beat at T without a select at S2");
      end
      for (int b = 0; b < 2; b++) begin
        covered = t_covered[4 * b +: 4];
        color_mask = t_pass[4 * b +: 4] & {4{color_write_enable}};
        beats[b]++;
        if (t_select[b][SOURCE_U] | t_select[b][SOURCE_D1] | t_select[b][SOURCE_D2]) begin
          forwarded[b]++;
        end else if (t_select[b][SOURCE_CLEAR]) begin
          cleared[b]++;
        end else if (covered == 4'b0000) begin
          uncovered[b]++;
        end else begin
          for (int h = 0; h < 2; h++) begin
            if (covered[2 * h +: 2] == 2'b00) begin
              half_uncovered[b][h]++;
            end
          end
          // The single color fills only the slots outside a partial mask of a single pixel.
          if (t_tag[b] == TAG_EXPANDED) begin
            color_expanded[b]++;
          end else if ((color_mask == 4'b0000) | (color_mask == 4'b1111)) begin
            color_unused[b]++;
          end
        end
      end
    end
    if (s2_quad === 1'b1) begin
      t_select = writer_select;
      t_select_valid = 1'b1;
    end else if (t_quad === 1'b1) begin
      t_select_valid = 1'b0;
    end

    // Sweep read two edges after its issue, with its tags
    if ((sweep_issue === 1'b1) && (beat_read !== 2'b00)) begin
      overlap++;
    end
    if (filter_valid === 1'b1) begin
      for (int b = 0; b < 2; b++) begin
        sweep_reads[b]++;
        if (filter_tag[b] == TAG_CLEARED) begin
          sweep_cleared[b]++;
        end else if (filter_tag[b] == TAG_SINGLE) begin
          sweep_single[b]++;
        end
      end
    end

    // Color writes and the new tag of their pixel
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        if (color_write[b][h] === 1'b1) begin
          color_writes[b][h]++;
          if ((u_tag[b] == TAG_SINGLE) && (u_color_slot[b] == 4'b1111)) begin
            single_writes[b][h]++;
            if ((u_slot_data[b][1] != u_slot_data[b][0]) || (u_slot_data[b][2] != u_slot_data[b][0])
                || (u_slot_data[b][3] != u_slot_data[b][0])) begin
              $error("rop_operand_monitor: a single pixel of bank %0d written with more than one color", b);
            end
          end
        end
      end
    end
  end

  final begin
    for (int b = 0; b < 2; b++) begin
      $display("OPERAND bank %0d beats %0d forwarded %0d cleared %0d uncovered %0d half0_uncovered %0d half1_uncovered %0d color_expanded %0d color_unused %0d",
               b, beats[b], forwarded[b], cleared[b], uncovered[b], half_uncovered[b][0], half_uncovered[b][1],
               color_expanded[b], color_unused[b]);
      $display("SWEEP bank %0d reads %0d cleared %0d single %0d", b, sweep_reads[b], sweep_cleared[b], sweep_single[b]);
      for (int h = 0; h < 2; h++) begin
        $display("COLOR_WRITE bank %0d half %0d writes %0d single %0d", b, h, color_writes[b][h], single_writes[b][h]);
      end
    end
    $display("SWEEP overlap %0d", overlap);
  end

endmodule

bind rop rop_operand_monitor u_operand_monitor (
  .clock              (clk),
  .s2_quad            (s2_quad),
  .t_quad             (t_quad),
  .writer_select      (writer_select),
  .t_tag              ({g_writer[1].u_writer.t_tag, g_writer[0].u_writer.t_tag}),
  .t_covered          (t_covered),
  .t_pass             (t_pass),
  .color_write_enable (color_write_enable),
  .sweep_issue        (u_resolve.issue),
  .beat_read          (beat_read),
  .filter_valid       (u_resolve.filter_valid),
  .filter_tag         (u_resolve.filter_tag),
  .color_write        ({color_write[1][1], color_write[0][0]}),
  .u_tag              (tag_value),
  .u_color_slot       ({g_writer[1].u_writer.u_color_slot, g_writer[0].u_writer.u_color_slot}),
  .u_slot_data        ({g_writer[1].u_writer.u_slot_data, g_writer[0].u_writer.u_slot_data})
);
