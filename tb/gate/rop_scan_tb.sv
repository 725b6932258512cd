`timescale 1ns/1ps

module rop_scan_tb;

  // The chain count, the longest chain and the task write_flops come from the chain file.
  `include "scan_chains.svh"

  localparam int SNAPSHOTS = 16;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic w_quad_ready;
  logic e_mask_valid;
  logic [31:0] e_mask_data;
  logic e_pix_valid;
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
    .w_quad_valid (1'b0),
    .w_quad_ready (w_quad_ready),
    .w_quad_data  (352'd0),
    .e_mask_valid (e_mask_valid),
    .e_mask_data  (e_mask_data),
    .e_pix_valid  (e_pix_valid),
    .e_pix_ready  (1'b0),
    .e_pix_data   (e_pix_data),
    .n_occl_valid (n_occl_valid),
    .n_occl_id    (n_occl_id),
    .n_occl_count (n_occl_count)
  );

  // SHIFT CLOCK
  real period_ns = 10.0;
  string dump_name = "scan_shift.txt";
  int dump;
  int edge_count = 0;

  // one generator state per chain, so that no two chains carry the same stream
  bit [31:0] state [16];

  function automatic bit next_bit(int chain);
    bit [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // Each line holds the scan_out seen after edge n and the scan_in that edge n+1 takes.
  task automatic shift(int edges, int mode, int snapshot_from);
    for (int i = 0; i < edges; i++) begin
      logic [15:0] next_in;
      for (int chain = 0; chain < 16; chain++)
        next_in[chain] = (mode == 2) ? next_bit(chain) : mode[0];
      $fdisplay(dump, "S %0d %b %b", edge_count, scan_out, next_in);
      if (edge_count >= snapshot_from)
        write_flops(dump, edge_count);
      scan_in = next_in;
      @(posedge clk);
      edge_count++;
      @(negedge clk);
    end
  endtask


  initial begin
    int flush;
    int fill;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("dump=%s", dump_name));
    for (int chain = 0; chain < 16; chain++)
      state[chain] = 32'h9E3779B9 * (chain + 1);
    dump = $fopen(dump_name, "w");
    if (dump == 0) begin
      $display("SCAN FAIL cannot write %s", dump_name);
      $fatal(1);
    end
    $fdisplay(dump, "C %0d %0d %0d", CHAIN_COUNT, LONGEST, SNAPSHOTS);

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    // FLUSH AND PATTERN
    // Zeros, then ones, each long enough to fill the longest chain, then a random stream whose last
    // edges are also read flop by flop.
    flush = LONGEST + 4;
    fill = LONGEST + SNAPSHOTS + 4;
    shift(flush, 0, 1 << 30);
    shift(flush, 1, 1 << 30);
    shift(fill, 2, edge_count + fill - SNAPSHOTS);
    $fdisplay(dump, "S %0d %b %b", edge_count, scan_out, scan_in);
    $fdisplay(dump, "E %0d", edge_count);
    $fclose(dump);
    $display("rop_scan_tb: %0d shift edges written to %s", edge_count, dump_name);
    $finish;
  end

endmodule
