// One sample lane: depth and stencil tests at T, updates at U, forward copies.

module rop_lane
  import rop_pkg::*;
(
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                s2_quad,
  input  logic                t_quad,
  input  logic                u_quad,
  input  logic                d1_quad,

  // operands at S2
  input  logic [SOURCES-1:0]  select,
  input  logic [31:0]         read_word_bank0,
  input  logic [31:0]         read_word_bank1,
  input  logic [23:0]         sample_depth,
  input  logic                covered,
  input  logic                back,

  // render state and clear values
  input  test_state_t         state,
  input  logic [23:0]         clear_depth,
  input  logic [7:0]          clear_stencil,

  output logic                t_pass,
  output logic                t_covered,
  output logic [31:0]         u_word,
  output logic                d2_pass,
  output logic                d2_covered
);

  logic [31:0] operand;
  logic [2:0]  stencil_compare;
  logic [7:0]  read_mask;
  logic [7:0]  stencil_reference;
  logic [7:0]  stencil_stored;
  logic        stencil_pass;
  logic        depth_pass;

  logic [31:0] t_stored;
  logic [23:0] t_sample_depth;
  logic        t_stencil_pass;
  logic        t_depth_pass;
  logic        t_back;

  logic [2:0]  operation;
  logic [7:0]  write_mask;
  logic [7:0]  reference_value;
  logic [7:0]  stencil_result;
  logic        stencil_written;
  logic        depth_written;
  logic [7:0]  stencil_next;
  logic [23:0] depth_next;

  logic        u_pass;
  logic        u_covered;
  logic [31:0] d1_word;
  logic        d1_pass;
  logic        d1_covered;
  logic [31:0] d2_word;

  logic        clock_t;
  logic        clock_u;
  logic        clock_d1;
  logic        clock_d2;

  // T: OPERAND SELECT
  assign operand = ({32{select[SOURCE_U]}} & u_word)
                 | ({32{select[SOURCE_D1]}} & d1_word)
                 | ({32{select[SOURCE_D2]}} & d2_word)
                 | ({32{select[SOURCE_BANK0]}} & read_word_bank0)
                 | ({32{select[SOURCE_BANK1]}} & read_word_bank1)
                 | ({32{select[SOURCE_CLEAR]}} & {clear_stencil, clear_depth});

  // T: TESTS
  assign stencil_compare = back ? state.back.compare : state.front.compare;
  assign read_mask = back ? state.back.read_mask : state.front.read_mask;
  assign stencil_reference = (back ? state.back.reference_value : state.front.reference_value) & read_mask;
  assign stencil_stored = operand[31:24] & read_mask;
  assign stencil_pass = ~state.stencil_enable
                      | compare_passes(stencil_compare, stencil_reference < stencil_stored,
                                       stencil_reference == stencil_stored);
  assign depth_pass = ~state.depth_test_enable
                    | compare_passes(state.depth_compare, sample_depth < operand[23:0],
                                     sample_depth == operand[23:0]);

  rop_clock_gate u_gate_t (
    .clock       (clock),
    .enable      (s2_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_t)
  );

  always_ff @(posedge clock_t) begin
    t_stored <= operand;
    t_sample_depth <= sample_depth;
    t_stencil_pass <= stencil_pass;
    t_depth_pass <= depth_pass;
    t_covered <= covered;
    t_pass <= covered & stencil_pass & depth_pass;
    t_back <= back;
  end

  // U: STENCIL OPERATION AND MERGE
  always_comb begin
    if (!t_stencil_pass) begin
      operation = t_back ? state.back.stencil_fail_op : state.front.stencil_fail_op;
    end else if (!t_depth_pass) begin
      operation = t_back ? state.back.depth_fail_op : state.front.depth_fail_op;
    end else begin
      operation = t_back ? state.back.pass_op : state.front.pass_op;
    end
  end

  assign write_mask = t_back ? state.back.write_mask : state.front.write_mask;
  assign reference_value = t_back ? state.back.reference_value : state.front.reference_value;
  assign stencil_result = stencil_operation(operation, t_stored[31:24], reference_value);
  assign stencil_written = t_covered & state.stencil_enable;
  assign depth_written = t_pass & state.depth_test_enable & state.depth_write_enable;
  assign stencil_next = stencil_written
                      ? ((t_stored[31:24] & ~write_mask) | (stencil_result & write_mask))
                      : t_stored[31:24];
  assign depth_next = depth_written ? t_sample_depth : t_stored[23:0];

  rop_clock_gate u_gate_u (
    .clock       (clock),
    .enable      (t_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_u)
  );

  always_ff @(posedge clock_u) begin
    u_word <= {stencil_next, depth_next};
    u_pass <= t_pass;
    u_covered <= t_covered;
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
    d1_word <= u_word;
    d1_pass <= u_pass;
    d1_covered <= u_covered;
  end

  rop_clock_gate u_gate_d2 (
    .clock       (clock),
    .enable      (d1_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_d2)
  );

  always_ff @(posedge clock_d2) begin
    d2_word <= d1_word;
    d2_pass <= d1_pass;
    d2_covered <= d1_covered;
  end

endmodule
