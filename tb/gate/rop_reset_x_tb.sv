`timescale 1ns/1ps

module rop_reset_x_tb;
  import rop_tb_pkg::*;

  localparam int RESET_EDGES = 4;           // the specified minimum
  localparam int MAX_ERRORS_SHOWN = 20;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic w_quad_valid = 1'b0;
  logic w_quad_ready;
  logic [351:0] w_quad_data = '0;
  logic e_mask_valid;
  logic [31:0] e_mask_data;
  logic e_pix_valid;
  logic e_pix_ready = 1'b0;
  logic [71:0] e_pix_data;
  logic n_occl_valid;
  logic [3:0] n_occl_id;
  logic [31:0] n_occl_count;

  rop dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .w_quad_valid (w_quad_valid),
    .w_quad_ready (w_quad_ready),
    .w_quad_data  (w_quad_data),
    .e_mask_valid (e_mask_valid),
    .e_mask_data  (e_mask_data),
    .e_pix_valid  (e_pix_valid),
    .e_pix_ready  (e_pix_ready),
    .e_pix_data   (e_pix_data),
    .n_occl_valid (n_occl_valid),
    .n_occl_id    (n_occl_id),
    .n_occl_count (n_occl_count)
  );

  // CLOCK
  real period_ns = 0.943;
  int cycles = 400;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // STIMULUS
  // Edge R is the first rising edge and H = R + RESET_EDGES. The first packet is offered in the
  // cycle from H+3, so that it is transferred at H+4, the first edge the specification allows.
  localparam int EDGE_R = 1;
  localparam int EDGE_H = EDGE_R + RESET_EDGES;

  packet_t packets [$];
  int quads_sent = 0;
  int queries_sent = 0;

  function automatic void add(packet_t d);
    packets.push_back(d);
    if (d[2:0] == KIND_QUAD)
      quads_sent++;
    if (d[2:0] == KIND_QUERY_END)
      queries_sent++;
  endfunction

  function automatic void build_packets();
    render_state_t state = packet::default_state();
    quad_t q;

    // single pixels, then partial coverage that expands one of them
    add(packet::quad(packet::flat_quad(0, 0, 24'h400000, 32'h11223344)));
    q = packet::flat_quad(0, 0, 24'h300000, 32'h55667788);
    q.raster = 16'h0F35;
    add(packet::quad(q));

    // depth test against the clear depth, and a query around it
    state.depth_test = 1'b1;
    state.depth_func = FUNC_LESS;
    state.depth_write = 1'b1;
    add(packet::state(state));
    add(packet::simple(KIND_QUERY_BEGIN, 4'h3));
    add(packet::quad(packet::flat_quad(3, 5, 24'h200000, 32'hA0B0C0D0)));
    add(packet::quad(packet::flat_quad(3, 5, 24'h600000, 32'h01020304)));
    add(packet::simple(KIND_QUERY_END, 4'h9));

    // resolve with a stalling receiver, then a new tile
    add(packet::simple(KIND_RESOLVE));
    add(packet::clear(24'hABCDEF, 8'h5A, 32'h80808080));
    add(packet::quad(packet::flat_quad(7, 7, 24'h100000, 32'hDEADBEEF)));
    add(packet::simple(KIND_QUERY_END, 4'hC));
  endfunction

  // CHECKS
  int edge_count = 0;
  int errors = 0;
  int checks = 0;
  int masks_seen = 0;
  int pairs_taken = 0;
  int lasts_taken = 0;
  int queries_seen = 0;
  bit transfer_pending = 1'b0;
  bit pair_pending = 1'b0;
  bit pair_last = 1'b0;
  bit [31:0] noise = 32'h2545F491;

  function automatic string edge_name(int edge_number);
    if (edge_number < EDGE_H)
      return $sformatf("R+%0d", edge_number - EDGE_R);
    return $sformatf("H+%0d", edge_number - EDGE_H);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("RESET-X ERROR cycle from edge %s (%0d): %s", edge_name(edge_count), edge_count, text);
  endfunction

  function automatic void expect_value(string name, logic value, logic expected);
    checks++;
    if (value !== expected)
      fail($sformatf("%s is %b, the reset table gives %b", name, value, expected));
  endfunction

  function automatic void expect_known(string name, logic [71:0] value, int width = 1);
    checks++;
    if (width == 1 && $isunknown(value[0]))
      fail($sformatf("%s is unknown (%b)", name, value[0]));
    else if (width > 1 && $isunknown(value))
      fail($sformatf("%s is unknown (%0d bits: %h)", name, width, value));
  endfunction

  function automatic void check_cycle();
    if (edge_count == EDGE_R)
      return;
    if (edge_count <= EDGE_H + 3) begin
      expect_value("w_quad_ready", w_quad_ready, edge_count == EDGE_H + 3);
      expect_value("e_mask_valid", e_mask_valid, 1'b0);
      expect_value("e_pix_valid", e_pix_valid, 1'b0);
      expect_value("n_occl_valid", n_occl_valid, 1'b0);
      return;
    end
    expect_known("w_quad_ready", 72'(w_quad_ready));
    expect_known("e_mask_valid", 72'(e_mask_valid));
    expect_known("e_pix_valid", 72'(e_pix_valid));
    expect_known("n_occl_valid", 72'(n_occl_valid));
    if (e_mask_valid === 1'b1) begin
      masks_seen++;
      expect_known("e_mask_data", 72'(e_mask_data), 32);
    end
    if (e_pix_valid === 1'b1)
      expect_known("e_pix_data", e_pix_data, 72);
    if (n_occl_valid === 1'b1) begin
      queries_seen++;
      expect_known("n_occl_id and n_occl_count", 72'({n_occl_id, n_occl_count}), 36);
    end
  endfunction

  // ONE CYCLE
  // Outputs change only at rising edges and inputs only at falling edges, so each falling edge
  // first checks the cycle from the edge before it, then sets the inputs for that cycle.
  always @(posedge clk)
    edge_count++;

  always @(negedge clk) begin
    if (transfer_pending)
      void'(packets.pop_front());
    if (pair_pending) begin
      pairs_taken++;
      lasts_taken += pair_last;
    end

    check_cycle();

    rst_n = edge_count >= EDGE_R + RESET_EDGES - 1;
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    e_pix_ready = edge_count >= EDGE_H + 3 && noise[0];
    w_quad_valid = edge_count >= EDGE_H + 3 && packets.size() > 0;
    w_quad_data = w_quad_valid ? packets[0] : '0;

    transfer_pending = w_quad_valid && w_quad_ready === 1'b1;
    pair_pending = e_pix_valid === 1'b1 && e_pix_ready;
    pair_last = e_pix_data[71] === 1'b1;
  end

  // MAIN
  initial begin
    build_packets();
    $display("rop_reset_x_tb: rst_n low for %0d edges, %0d cycles, %0d packets", RESET_EDGES, cycles,
             packets.size());

    // The run must start from unknown flops, or it proves nothing.
    #(period_ns / 4.0);
    checks++;
    if (!$isunknown({w_quad_ready, e_mask_valid, e_pix_valid, n_occl_valid}))
      fail("the control outputs are known before the first edge, so the flops did not start unknown");

    wait (edge_count == cycles);
    @(negedge clk);

    checks++;
    if (packets.size() != 0)
      fail($sformatf("%0d packets never transferred", packets.size()));
    if (masks_seen != quads_sent || queries_seen != queries_sent || pairs_taken != 128 || lasts_taken != 1)
      fail($sformatf("%0d masks, %0d query results, %0d pairs and %0d last flags seen; expected %0d, %0d, 128, 1",
                     masks_seen, queries_seen, pairs_taken, lasts_taken, quads_sent, queries_sent));

    $display("rop_reset_x_tb: %0d cycles, %0d checks, %0d errors, %0d masks, %0d pairs, %0d query results",
             edge_count, checks, errors, masks_seen, pairs_taken, queries_seen);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL");
      $error("%0d reset checks failed", errors);
    end
    $finish;
  end

endmodule
