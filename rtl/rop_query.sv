// Occlusion sample counter and the north query result register.

module rop_query
  import rop_pkg::*;
(
  input  logic             clock,
  input  logic             reset_first,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             d2_valid,
  input  logic             d2_quad,
  input  order_t           d2_order,
  input  logic [LANES-1:0] d2_pass,

  output logic             occl_valid,
  output logic [3:0]       occl_id,
  output logic [31:0]      occl_count
);

  logic        last_beat;
  logic        query_begin;
  logic        query_end;
  logic [3:0]  passed;
  logic [31:0] counter;
  logic        clock_counter;
  logic        clock_result;

  assign last_beat = d2_valid & (d2_order.beat == BEAT_BITS'(BEATS - 1));
  assign query_begin = last_beat & (d2_order.kind == KIND_QUERY_BEGIN);
  assign query_end = last_beat & (d2_order.kind == KIND_QUERY_END);

  always_comb begin
    passed = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      passed = passed + 4'(d2_pass[l]);
    end
  end

  // COUNTER
  rop_clock_gate u_gate_counter (
    .clock       (clock),
    .enable      (d2_quad | query_begin),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_counter)
  );

  always_ff @(posedge clock_counter) begin
    if (reset | query_begin) begin
      counter <= 32'd0;
    end else begin
      counter <= counter + 32'(passed);
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clock) begin
    if (reset_first | reset) begin
      occl_valid <= 1'b0;
    end else begin
      occl_valid <= query_end;
    end
  end

  rop_clock_gate u_gate_result (
    .clock       (clock),
    .enable      (query_end),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_result)
  );

  always_ff @(posedge clock_result) begin
    occl_id <= d2_order.id;
    occl_count <= counter;
  end

endmodule
