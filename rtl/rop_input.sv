// Input register, beat slots, render state, clear values and tile drain.

module rop_input
  import rop_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_first,
  input  logic                         reset,
  input  logic                         scan_en,

  // west link
  input  logic                         quad_valid,
  output logic                         quad_ready,
  input  logic [PACKET_BITS-1:0]       quad_data,

  // issuing beat
  output logic [PACKET_BITS-1:0]       in_data,
  output logic [GROUPS-1:0][1:0]       in_pixel,
  output logic                         issue_quad,
  output logic                         state_load,
  output logic [ADDRESS_BITS-1:0]      read_address,
  output logic [1:0]                   read_bank,

  // S1 slot
  output logic                         s1_valid,
  output logic                         s1_quad,
  output order_t                       s1_order,
  output logic [ADDRESS_BITS-1:0]      s1_address,
  output logic [GROUPS-1:0]            s1_bank,
  output logic                         s1_back,

  // render state of T and U, clear values
  output test_state_t                  test_state,
  output logic                         color_write_enable,
  output logic [23:0]                  clear_depth,
  output logic [7:0]                   clear_stencil,
  output logic [31:0]                  clear_color,

  // tile start and end
  output logic                         tag_clear,
  output logic                         sweep_start,
  input  logic                         sweep_active
);

  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_beat;
  logic [2:0]           in_kind;
  logic                 accept;
  logic                 drain_kind;
  logic                 issue;
  logic                 issue_last;
  logic                 issue_before_last;
  logic [2:0]           drain_count;
  logic                 drained;
  logic                 clear_now;
  logic                 resolve_now;
  logic                 sweep_requested;
  logic                 sweep_done;
  logic                 state_in_s1;
  logic                 state_in_s2;
  test_state_t          staged_state;
  logic                 staged_color_write;
  logic                 clock_in;
  logic                 clock_stage;
  logic                 clock_state;
  logic                 clock_clear;

  // HANDSHAKE AND SLOT
  assign in_kind = in_data[2:0];
  assign accept = quad_valid & quad_ready;
  assign drain_kind = (in_kind == KIND_CLEAR) | (in_kind == KIND_RESOLVE);
  assign issue = in_valid & ~drain_kind;
  assign issue_quad = issue & (in_kind == KIND_QUAD);
  assign issue_last = issue & (in_beat == BEAT_BITS'(BEATS - 1));
  assign issue_before_last = issue & (in_beat == BEAT_BITS'(BEATS - 2));

  rop_clock_gate u_gate_in (
    .clock       (clock),
    .enable      (accept),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_in)
  );

  always_ff @(posedge clock_in) begin
    in_data <= quad_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_beat <= '0;
    end else begin
      if (accept) begin
        in_valid <= 1'b1;
      end else if (issue_last | clear_now | sweep_done) begin
        in_valid <= 1'b0;
      end
      if (accept) begin
        in_beat <= '0;
      end else if (issue) begin
        in_beat <= in_beat + 1'b1;
      end
    end
  end

  // Ready rises for the cycle that issues the last beat, so that a packet can
  // be taken every BEATS cycles. The first reset register clears it too.
  always_ff @(posedge clock) begin
    if (reset_first | reset) begin
      quad_ready <= 1'b0;
    end else if (accept) begin
      quad_ready <= 1'b0;
    end else if (~in_valid | issue_before_last) begin
      quad_ready <= 1'b1;
    end
  end

  // DRAIN FOR CLEAR AND RESOLVE
  assign drained = in_valid & drain_kind & (drain_count == 3'd0);
  assign clear_now = drained & (in_kind == KIND_CLEAR);
  assign resolve_now = drained & (in_kind == KIND_RESOLVE) & ~sweep_requested;
  assign sweep_done = sweep_requested & ~sweep_start & ~sweep_active;

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_count <= 3'd0;
      sweep_requested <= 1'b0;
      sweep_start <= 1'b0;
      tag_clear <= 1'b0;
    end else begin
      if (accept) begin
        drain_count <= 3'(DRAIN_CYCLES);
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      if (resolve_now) begin
        sweep_requested <= 1'b1;
      end else if (sweep_done) begin
        sweep_requested <= 1'b0;
      end
      sweep_start <= resolve_now;
      tag_clear <= clear_now;
    end
  end

  // READ REQUEST OF THE ISSUING BEAT
  assign read_address = {in_data[QUAD_QY +: 3], in_data[QUAD_QX +: 3], beat_column(in_beat)};

  for (genvar b = 0; b < 2; b++) begin : g_read_bank
    assign read_bank[b] = issue_quad & ((GROUPS == 2) | (beat_row(in_beat[0], 1'b0) == 1'(b)));
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_pixel
    assign in_pixel[g] = beat_pixel(in_beat, 1'(g));
  end

  // S1 SLOT
  always_ff @(posedge clock) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_quad <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_quad <= issue_quad;
    end
  end

  always_ff @(posedge clock) begin
    s1_order.kind <= in_kind;
    s1_order.beat <= in_beat;
    s1_order.id <= in_data[QUERY_ID +: 4];
    s1_address <= read_address;
    s1_back <= in_data[QUAD_BACK];
    for (int g = 0; g < GROUPS; g++) begin
      s1_bank[g] <= beat_row(in_beat[0], 1'(g));
    end
  end

  // RENDER STATE
  // The S1 copy loads while a STATE enters S1. T and U share one copy, which
  // loads from it as the STATE enters T. The beat ahead is then in its U cycle
  // and still sees the old copy, and the STATE slot keeps the next quad out of T.
  assign state_load = issue & (in_kind == KIND_STATE);

  rop_clock_gate u_gate_stage (
    .clock       (clock),
    .enable      (state_load),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_stage)
  );

  always_ff @(posedge clock_stage) begin
    if (reset) begin
      staged_state <= TEST_STATE_DEFAULT;
      staged_color_write <= 1'b1;
    end else begin
      staged_state <= in_data[STATE_TEST +: TEST_STATE_BITS];
      staged_color_write <= in_data[STATE_COLOR_WRITE];
    end
  end

  assign state_in_s1 = s1_valid & (s1_order.kind == KIND_STATE);

  always_ff @(posedge clock) begin
    if (reset) begin
      state_in_s2 <= 1'b0;
    end else begin
      state_in_s2 <= state_in_s1;
    end
  end

  rop_clock_gate u_gate_state (
    .clock       (clock),
    .enable      (state_in_s2),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_state)
  );

  always_ff @(posedge clock_state) begin
    if (reset) begin
      test_state <= TEST_STATE_DEFAULT;
      color_write_enable <= 1'b1;
    end else begin
      test_state <= staged_state;
      color_write_enable <= staged_color_write;
    end
  end

  // CLEAR VALUES
  rop_clock_gate u_gate_clear (
    .clock       (clock),
    .enable      (clear_now),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_clear)
  );

  always_ff @(posedge clock_clear) begin
    if (reset) begin
      clear_depth <= CLEAR_DEPTH_DEFAULT;
      clear_stencil <= CLEAR_STENCIL_DEFAULT;
      clear_color <= CLEAR_COLOR_DEFAULT;
    end else begin
      clear_depth <= in_data[CLEAR_DEPTH +: 24];
      clear_stencil <= in_data[CLEAR_STENCIL +: 8];
      clear_color <= in_data[CLEAR_COLOR +: 32];
    end
  end

endmodule
