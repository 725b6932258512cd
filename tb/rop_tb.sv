`timescale 1ns/1ps

module rop_tb;
  import rop_tb_pkg::*;

`ifdef ROP_LANES
  localparam int LANES = `ROP_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int BEATS = (LANES == 4) ? 4 : 2;
  localparam int LATENCY = (LANES == 4) ? 10 : 8;
  localparam int MAX_CYCLES = 60000;
  localparam int MAX_ERRORS_SHOWN = 40;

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
  int cycle = 0;
  real period_ns = 0.943;
  real high_ns;
  real low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    fork
      begin
        #(real'(MAX_CYCLES) * period_ns * 1.25);
        $display("BENCH FAIL watchdog: simulated time ran out at cycle %0d", cycle);
        $finish;
      end
    join_none
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // SCOREBOARD STATE
  stimulus random = new(1);
  stimulus pix_random = new(1);         // e_pix_ready alone, so its draws never interleave with the test's
  rop_model model = new();
  int errors = 0;
  int checks = 0;
  int model_errors = 0;

  bit [31:0] mask_expect [int];
  bit [35:0] query_expect [int];
  pair_t pair_queue [$];
  int quad_edges [$];

  // sweep records: the edge of pair 0 and whether e_pix_ready stayed high
  int sweep_start [$];
  bit sweep_clean [$];
  int resolve_span_max = 0;
  int resolve_spans = 0;

  int ready_low_until = 0;
  bit ready_waiting = 1'b0;
  bit [2:0] waiting_kind = 3'd0;
  int wait_start = 0;
  int wait_pix_low = 0;
  int clear_wait_max = 0;
  int resolve_wait_max = 0;

  int reset_edge = -1;
  int release_edge = -1;
  bit in_reset = 1'b0;
  bit power_on = 1'b1;

  int last_transfer_edge = -1;
  bit [2:0] last_kind = 3'd0;
  bit [31:0] last_quad_result = '0;
  bit [31:0] last_query_count = '0;
  int transfers = 0;
  int quad_gap_sum = 0;
  int quad_gap_count = 0;
  int mask_latency_max = 0;

  // observed streams for the case replay
  bit capture = 1'b0;
  bit [31:0] seen_masks [$];
  pair_t seen_pairs [$];
  bit [35:0] seen_queries [$];

  // values closing the cycle, applied at the next edge
  bit transfer_pending = 1'b0;
  packet_t transfer_data = '0;
  bit pair_taken = 1'b0;
  bit rst_at_edge = 1'b0;
  bit prev_pix_valid = 1'b0;
  pair_t prev_pix_data = '0;

  // output snapshot for the same-cycle check
  logic [143:0] output_snapshot;

  // DRIVER SETTINGS
  typedef enum int {PIX_HIGH, PIX_LOW, PIX_RANDOM} pix_mode_t;
  pix_mode_t pix_mode = PIX_HIGH;
  int pix_percent = 70;
  bit junk = 1'b0;
  int reset_from = 0;                       // rst_n low while reset_from <= cycle < reset_to
  int reset_to = 5;
  string test_name = "workload";

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void hand_check(string what, bit [71:0] model_value, bit [71:0] hand_value);
    checks++;
    if (model_value !== hand_value) begin
      model_errors++;
      fail($sformatf("reference model gives %h for %s, worked by hand %h", model_value, what, hand_value));
    end
  endfunction

  function automatic logic [143:0] outputs_now();
    return {w_quad_ready, e_mask_valid, e_mask_data, e_pix_valid, e_pix_data, n_occl_valid, n_occl_id, n_occl_count};
  endfunction

  // PACKET ACCEPTED AT AN EDGE
  function automatic void accept(packet_t d, int edge_number);
    bit [2:0] kind = d[2:0];
    transfers++;
    case (kind)
      KIND_QUAD: begin
        last_quad_result = model.quad(d);
        mask_expect[edge_number + LATENCY] = last_quad_result;
        quad_edges.push_back(edge_number);
        if (last_kind == KIND_QUAD && last_transfer_edge > 0) begin
          quad_gap_sum += edge_number - last_transfer_edge;
          quad_gap_count++;
        end
      end
      KIND_STATE:
        model.load_state(d);
      KIND_CLEAR:
        model.clear(d);
      KIND_RESOLVE: begin
        model.resolve(pair_queue);
        sweep_clean.push_back(e_pix_ready === 1'b1);
      end
      KIND_QUERY_BEGIN:
        model.query_begin();
      KIND_QUERY_END: begin
        last_query_count = model.counter;
        query_expect[edge_number + LATENCY] = {d[6:3], model.counter};
      end
      default: ;
    endcase
    ready_low_until = edge_number + BEATS - 2;
    ready_waiting = (kind == KIND_CLEAR) || (kind == KIND_RESOLVE);
    waiting_kind = kind;
    wait_start = edge_number;
    wait_pix_low = 0;
    last_transfer_edge = edge_number;
    last_kind = kind;
  endfunction

  function automatic void apply_reset();
    int keys [$];
    foreach (mask_expect[key])
      if (key > reset_edge)
        keys.push_back(key);
    foreach (keys[i])
      mask_expect.delete(keys[i]);
    keys.delete();
    foreach (query_expect[key])
      if (key > reset_edge)
        keys.push_back(key);
    foreach (keys[i])
      query_expect.delete(keys[i]);
    while (quad_edges.size() > 0 && quad_edges[quad_edges.size() - 1] + LATENCY > reset_edge)
      void'(quad_edges.pop_back());
    pair_queue.delete();
    sweep_start.delete();
    sweep_clean.delete();
    model.reset();
    ready_low_until = 0;
    ready_waiting = 1'b0;
    last_kind = 3'd0;
  endfunction

  // PAIR LEAVING AT AN EDGE
  function automatic void take_pair();
    pair_t pair;
    if (pair_queue.size() == 0) begin
      fail("a pixel pair was transferred with no resolve pending");
      return;
    end
    pair = pair_queue.pop_front();
    checks++;
    if (capture)
      seen_pairs.push_back(prev_pix_data);
    if (pair[70:64] == 7'd0)
      sweep_start.push_back(cycle);
    if (pair[71]) begin
      if (sweep_start.size() > 0 && sweep_clean.size() > 0) begin
        int span = cycle - sweep_start.pop_front() + 1;
        if (sweep_clean.pop_front()) begin
          resolve_spans++;
          if (span > resolve_span_max)
            resolve_span_max = span;
          if (span != 128)
            fail($sformatf("with e_pix_ready high the sweep took %0d cycles from first to last pair, not 128", span));
        end
      end
    end
  endfunction

  // CHECKS OF ONE CYCLE
  function automatic void monitor();
    bit window;

    if (!rst_at_edge && !in_reset) begin
      in_reset = 1'b1;
      reset_edge = cycle;
    end else if (rst_at_edge && in_reset) begin
      in_reset = 1'b0;
      release_edge = cycle;
      if (release_edge - reset_edge < 4)
        fail("testbench held rst_n low for fewer than 4 edges");
    end
    window = reset_edge >= 0 && cycle > reset_edge && (in_reset || cycle <= release_edge + 3);

    // transfers at this edge
    if (transfer_pending && !window)
      accept(transfer_data, cycle);
    if (pair_taken && !window)
      take_pair();

    output_snapshot = outputs_now();

    if (window) begin
      bit expect_ready = !in_reset && cycle == release_edge + 3;
      checks++;
      if (w_quad_ready !== expect_ready)
        fail($sformatf("reset at edge %0d: w_quad_ready is %b in the cycle from edge %0d, expected %b",
                       reset_edge, w_quad_ready, cycle, expect_ready));
      if (e_mask_valid !== 1'b0 || e_pix_valid !== 1'b0 || n_occl_valid !== 1'b0)
        fail($sformatf("reset at edge %0d: valids (mask %b, pixel %b, query %b) must be 0 in the cycle from edge %0d",
                       reset_edge, e_mask_valid, e_pix_valid, n_occl_valid, cycle));
      prev_pix_valid = 1'b0;
    end else if (!(power_on && cycle == reset_edge)) begin
      check_ready();
      check_mask();
      check_query();
      check_pixels();
    end

    if (cycle == reset_edge) begin
      apply_reset();
      power_on = 1'b0;
      prev_pix_valid = 1'b0;
    end
  endfunction

  function automatic void check_ready();
    checks++;
    if (cycle <= ready_low_until) begin
      if (w_quad_ready !== 1'b0)
        fail($sformatf("w_quad_ready high %0d cycles after the transfer at edge %0d (B = %0d)",
                       cycle - last_transfer_edge, last_transfer_edge, BEATS));
    end else if (ready_waiting) begin
      if (e_pix_ready !== 1'b1)
        wait_pix_low++;
      if (w_quad_ready === 1'b1) begin
        int waited = cycle - wait_start;
        ready_waiting = 1'b0;
        if (waiting_kind == KIND_CLEAR) begin
          if (waited > clear_wait_max)
            clear_wait_max = waited;
          if (waited > 4 * LATENCY)
            fail($sformatf("w_quad_ready came back %0d cycles after CLEAR", waited));
        end else begin
          if (waited > resolve_wait_max)
            resolve_wait_max = waited;
          if (waited > 128 + 4 * LATENCY + wait_pix_low)
            fail($sformatf("w_quad_ready came back %0d cycles after RESOLVE", waited));
        end
      end else if (cycle - wait_start > 4000) begin
        fail("w_quad_ready never came back after CLEAR or RESOLVE");
        ready_waiting = 1'b0;
      end
    end else if (w_quad_ready !== 1'b1) begin
      fail($sformatf("w_quad_ready low with no transfer, drain or sweep to explain it (last transfer at edge %0d)",
                     last_transfer_edge));
    end
  endfunction

  function automatic void check_mask();
    if (mask_expect.exists(cycle)) begin
      bit [31:0] expected = mask_expect[cycle];
      mask_expect.delete(cycle);
      checks++;
      if (e_mask_valid !== 1'b1)
        fail($sformatf("e_mask_valid low; the quad transferred at edge %0d expects masks %h now",
                       cycle - LATENCY, expected));
      else if (e_mask_data !== expected)
        fail($sformatf("e_mask_data %h for the quad transferred at edge %0d, expected %h (final %h, covered %h)",
                       e_mask_data, cycle - LATENCY, expected, expected[31:16], expected[15:0]));
    end else if (e_mask_valid !== 1'b0) begin
      fail($sformatf("e_mask_valid high with no quad transferred at edge %0d", cycle - LATENCY));
    end
    if (e_mask_valid === 1'b1) begin
      if (capture)
        seen_masks.push_back(e_mask_data);
      if (quad_edges.size() > 0) begin
        int latency = cycle - quad_edges.pop_front();
        if (latency > mask_latency_max)
          mask_latency_max = latency;
      end
    end
  endfunction

  function automatic void check_query();
    if (query_expect.exists(cycle)) begin
      bit [35:0] expected = query_expect[cycle];
      query_expect.delete(cycle);
      checks++;
      if (n_occl_valid !== 1'b1)
        fail($sformatf("n_occl_valid low; the QUERY_END transferred at edge %0d expects id %h count %0d now",
                       cycle - LATENCY, expected[35:32], expected[31:0]));
      else if ({n_occl_id, n_occl_count} !== expected)
        fail($sformatf("query result id %h count %0d, expected id %h count %0d",
                       n_occl_id, n_occl_count, expected[35:32], expected[31:0]));
    end else if (n_occl_valid !== 1'b0) begin
      fail($sformatf("n_occl_valid high with no QUERY_END transferred at edge %0d", cycle - LATENCY));
    end
    if (n_occl_valid === 1'b1 && capture)
      seen_queries.push_back({n_occl_id, n_occl_count});
  endfunction

  function automatic void check_pixels();
    if (e_pix_ready !== 1'b1)
      foreach (sweep_clean[i])
        sweep_clean[i] = 1'b0;
    if (prev_pix_valid && !pair_taken) begin
      checks++;
      if (e_pix_valid !== 1'b1)
        fail("e_pix_valid fell before the pair was taken");
      else if (e_pix_data !== prev_pix_data)
        fail($sformatf("e_pix_data changed from %h to %h before the pair was taken", prev_pix_data, e_pix_data));
    end
    if (e_pix_valid === 1'b1) begin
      checks++;
      if (pair_queue.size() == 0)
        fail($sformatf("e_pix_valid high with no resolve pending (data %h)", e_pix_data));
      else if (e_pix_data !== pair_queue[0])
        fail($sformatf("pixel pair %h, expected %h (index %0d, odd row %h, even row %h)", e_pix_data,
                       pair_queue[0], pair_queue[0][70:64], pair_queue[0][63:32], pair_queue[0][31:0]));
    end
    prev_pix_valid = e_pix_valid === 1'b1;
    prev_pix_data = e_pix_data;
  endfunction

  // ONE CLOCK CYCLE
  // The checks run once per falling edge, then the driver sets the inputs,
  // which hold to the next rising edge. The outputs are read once more a
  // picosecond later, because no output may follow an input within the cycle.
  event checked;

  always @(negedge clk) begin
    cycle++;
    monitor();
    if (cycle >= MAX_CYCLES) begin
      $display("BENCH FAIL watchdog: %0d cycles passed", cycle);
      $finish;
    end
    rst_n = !(cycle >= reset_from && cycle < reset_to);
    case (pix_mode)
      PIX_HIGH: e_pix_ready = 1'b1;
      PIX_LOW: e_pix_ready = 1'b0;
      default: e_pix_ready = pix_random.below(100) < pix_percent;
    endcase
    ->checked;
    #0.001;
    if (outputs_now() !== output_snapshot)
      fail("an output changed within the cycle after the inputs did");
    transfer_pending = w_quad_valid && w_quad_ready;
    transfer_data = w_quad_data;
    pair_taken = e_pix_valid && e_pix_ready;
    rst_at_edge = rst_n;
  end

  task automatic tick();
    @(checked);
  endtask

  // Offer a packet after the given number of idle cycles in which the block
  // was ready. With junk set, valid and data are random while ready is low.
  // With until_reset set, the offer is withdrawn once a reset is due.
  bit send_done = 1'b0;

  task automatic send(packet_t d, int idle = 0, bit until_reset = 1'b0);
    int bubbles = 0;
    bit offered;
    send_done = 1'b0;
    forever begin
      if (until_reset && cycle >= reset_from && cycle < reset_to + 4) begin
        w_quad_valid = 1'b0;
        return;
      end
      offered = w_quad_ready === 1'b1 && bubbles >= idle;
      if (offered) begin
        w_quad_valid = 1'b1;
        w_quad_data = d;
      end else if (w_quad_ready === 1'b1) begin
        bubbles++;
        w_quad_valid = 1'b0;
        // junk overrides d, since an if-else may draw in both branches
        w_quad_data = d;
        if (junk)
          w_quad_data = random.packet();
      end else if (junk) begin
        w_quad_valid = random.below(2) == 1;
        w_quad_data = random.packet();
      end else begin
        w_quad_valid = bubbles >= idle;
        w_quad_data = d;
      end
      tick();
      if (offered)
        break;
    end
    send_done = 1'b1;
    w_quad_valid = 1'b0;
  endtask

  task automatic idle_cycles(int count);
    w_quad_valid = 1'b0;
    repeat (count) tick();
  endtask

  task automatic wait_ready();
    w_quad_valid = 1'b0;
    while (w_quad_ready !== 1'b1)
      tick();
  endtask

  // rst_n is first sampled low at edge R = cycle + delay + 2 and held for
  // the given number of edges
  function automatic void schedule_reset(int delay, int edges);
    reset_from = cycle + 1 + delay;
    reset_to = reset_from + edges;
  endfunction

  task automatic reset_block(int edges);
    schedule_reset(0, edges);
    w_quad_valid = 1'b0;
    while (cycle <= reset_to + 3)
      tick();
  endtask

  task automatic drain(int limit = 3000);
    int count = 0;
    w_quad_valid = 1'b0;
    pix_mode = PIX_HIGH;
    while ((mask_expect.size() > 0 || query_expect.size() > 0 || pair_queue.size() > 0
            || ready_waiting || in_reset) && count < limit) begin
      tick();
      count++;
    end
    repeat (4) tick();
    if (mask_expect.size() > 0 || query_expect.size() > 0)
      fail($sformatf("%0d masks and %0d query results never appeared", mask_expect.size(), query_expect.size()));
    if (pair_queue.size() > 0)
      fail($sformatf("%0d pixel pairs never left, next expected index %0d", pair_queue.size(), pair_queue[0][70:64]));
  endtask

  // a CLEAR with random values
  function automatic packet_t random_clear(packet_t filler = '0);
    bit [23:0] depth = 24'(random.word());
    bit [7:0] stencil = 8'(random.word());
    bit [31:0] color = random.word();
    return packet::clear(depth, stencil, color, filler);
  endfunction

  // WORKLOAD
  // Triangles are rasterized at the sample positions of the render state, so
  // that their edges give partly covered pixels as a real scene does.
  task automatic draw_triangle(render_state_t state, bit alpha_random, ref int drawn);
    int vx [3];
    int vy [3];
    int area;
    int min_x, max_x, min_y, max_y;
    int z0, gx, gy;
    bit [31:0] base_color;
    bit back;
    for (int i = 0; i < 3; i++) begin
      vx[i] = random.below(16 * 20) - 32;
      vy[i] = random.below(16 * 20) - 32;
    end
    if (random.below(3) == 0)
      for (int i = 1; i < 3; i++) begin
        vx[i] = vx[0] + random.below(96) - 48;
        vy[i] = vy[0] + random.below(96) - 48;
      end
    area = (vx[1] - vx[0]) * (vy[2] - vy[0]) - (vy[1] - vy[0]) * (vx[2] - vx[0]);
    if (area == 0)
      return;
    back = area < 0;
    if (back) begin
      int t = vx[1];
      vx[1] = vx[2];
      vx[2] = t;
      t = vy[1];
      vy[1] = vy[2];
      vy[2] = t;
    end
    min_x = vx[0];
    max_x = vx[0];
    min_y = vy[0];
    max_y = vy[0];
    for (int i = 1; i < 3; i++) begin
      if (vx[i] < min_x) min_x = vx[i];
      if (vx[i] > max_x) max_x = vx[i];
      if (vy[i] < min_y) min_y = vy[i];
      if (vy[i] > max_y) max_y = vy[i];
    end
    z0 = 24'h100000 + random.below(24'hC00000);
    gx = random.below(32768) - 16384;
    gy = random.below(32768) - 16384;
    base_color = random.word();

    for (int qy = 0; qy < 8; qy++)
      for (int qx = 0; qx < 8; qx++) begin
        quad_t q;
        if (32 * qx + 32 < min_x || 32 * qx > max_x || 32 * qy + 32 < min_y || 32 * qy > max_y)
          continue;
        q = packet::flat_quad(qx, qy, 24'h0, 32'h0);
        q.back = back;
        q.raster = '0;
        for (int p = 0; p < 4; p++) begin
          int px = 2 * qx + (p & 1);
          int py = 2 * qy + (p >> 1);
          int z = z0 + gx * px + gy * py;
          for (int s = 0; s < 4; s++) begin
            int sx = 16 * px + 8 + int'($signed(state.offset_x[s]));
            int sy = 16 * py + 8 + int'($signed(state.offset_y[s]));
            bit on_triangle = 1'b1;
            for (int e = 0; e < 3; e++) begin
              int a = e;
              int b = (e + 1) % 3;
              if ((vx[b] - vx[a]) * (sy - vy[a]) - (vy[b] - vy[a]) * (sx - vx[a]) < 0)
                on_triangle = 1'b0;
            end
            q.raster[4 * p + s] = on_triangle;
          end
          q.depth[p] = z < 0 ? 24'h0 : (z > 24'hFFFFFF ? 24'hFFFFFF : 24'(z));
          q.color[p] = base_color + {8'(px * 3), 8'(py * 5), 8'(px + py), 8'h00};
          if (alpha_random)
            q.alpha[p] = 8'(random.word());
        end
        if (q.raster == 0)
          continue;
        if (random.below(10) == 0)
          q.shader = 16'(random.word());
        q.dzdx = 27'(4 * gx);
        q.dzdy = 27'(4 * gy);
        send(packet::quad(q));
        drawn++;
      end
  endtask

  task automatic test_workload();
    int tiles = 8;
    junk = 1'b0;
    pix_mode = PIX_HIGH;
    for (int tile = 0; tile < tiles; tile++) begin
      render_state_t state = packet::default_state();
      int drawn = 0;
      send(packet::clear(24'hFFFFFF, 8'h00, random.word()));
      state.depth_test = 1'b1;
      state.depth_func = FUNC_LESS;
      state.depth_write = 1'b1;
      state.alpha_to_coverage = tile == 2;
      state.dither = tile == 2;
      if (tile == 4) begin
        state.stencil = 1'b1;
        state.front.pass_op = OP_INCR_SAT;
        state.back.pass_op = OP_INCR_WRAP;
        state.back.depth_fail_op = OP_DECR_SAT;
      end
      send(packet::state(state));
      send(packet::simple(KIND_QUERY_BEGIN, 4'(tile)));
      while (drawn < 240) begin
        draw_triangle(state, tile == 2, drawn);
        if (random.below(8) == 0) begin
          state.depth_func = random.below(2) == 0 ? FUNC_LESS : FUNC_LEQUAL;
          state.color_write = random.below(4) != 0;
          send(packet::state(state));
        end
      end
      send(packet::simple(KIND_QUERY_END, 4'(tile)));
      send(packet::simple(KIND_RESOLVE));
    end
    drain();
    if (quad_gap_count > 0)
      $display("FIGURE cycles_per_quad %0.2f", real'(quad_gap_sum) / real'(quad_gap_count));
    else
      fail("no sustained quads were measured");
    $display("FIGURE resolve_cycles %0d", resolve_span_max);
    $display("FIGURE mask_latency %0d", mask_latency_max);
    if (resolve_spans != tiles)
      fail($sformatf("%0d of %0d sweeps ran with e_pix_ready high", resolve_spans, tiles));
    if (quad_gap_count > 0 && quad_gap_sum != BEATS * quad_gap_count)
      fail($sformatf("sustained quads took %0d cycles for %0d quads, expected %0d each",
                     quad_gap_sum, quad_gap_count, BEATS));
  endtask

  // QUADS ON ONE PIXEL
  // Positions (3,2) and (4,2) and the quad (3,3) below them give hits 1 to 4
  // slots apart. The depths differ by pixel, so a forward from the wrong bank
  // or column changes the masks.
  task automatic test_same_pixel();
    render_state_t state = packet::default_state();
    quad_t q;
    junk = 1'b0;

    // directed: the two banks of one column hold different depths
    state.depth_test = 1'b1;
    state.depth_func = FUNC_LESS;
    state.depth_write = 1'b1;
    send(packet::state(state));
    for (int idle = 0; idle < 4; idle++) begin
      send(packet::clear(24'hFFFFFF, 8'h00, 32'h10203040));
      q = packet::flat_quad(3, 2, 24'h0, 32'hAABBCC00);
      q.depth = {24'hF00000, 24'h100000, 24'hE00000, 24'h200000};
      send(packet::quad(q), idle);
      hand_check("first quad masks", last_quad_result, 32'hFFFFFFFF);
      q = packet::flat_quad(3, 2, 24'h800000, 32'h11223300);
      send(packet::quad(q), idle);
      hand_check("second quad masks", last_quad_result, 32'hF0F0FFFF);
      q = packet::flat_quad(3, 2, 24'h180000, 32'h55667700);
      send(packet::quad(q), idle);
      hand_check("third quad masks", last_quad_result, 32'hF0FFFFFF);
    end

    // random hits with depth and stencil feedback
    for (int round = 0; round < 8; round++) begin
      int idle = round % 4;
      state = packet::default_state();
      state.depth_test = 1'b1;
      state.depth_func = FUNC_LESS;
      if (round >= 4)
        state.depth_func = 3'(random.below(8));
      state.depth_write = 1'b1;
      state.stencil = round >= 2;
      state.front.func = round[0] ? FUNC_EQUAL : FUNC_GEQUAL;
      state.front.reference = 8'(random.below(3));
      state.front.pass_op = OP_INCR_WRAP;
      state.front.depth_fail_op = OP_DECR_WRAP;
      state.front.fail_op = OP_INCR_SAT;
      state.back = state.front;
      state.back.pass_op = OP_INVERT;
      send(packet::clear(24'h800000, 8'h01, random.word()), idle);
      send(packet::state(state), idle);
      for (int i = 0; i < 40; i++) begin
        int pick = random.below(5);
        int qx = pick == 1 ? 4 : 3;
        int qy = pick == 2 ? 3 : 2;
        q = random.quad(qx, qy);
        send(packet::quad(q), random.below_or(3, 4, idle));
      end
      send(packet::simple(KIND_RESOLVE), idle);
    end
    drain();
  endtask

  // EXPANSION AND DR2
  task automatic test_expand();
    render_state_t state = packet::default_state();
    quad_t q;
    bit [31:0] clear_color = 32'h80402010;
    junk = 1'b0;
    state.depth_test = 1'b1;
    state.depth_func = FUNC_LESS;
    state.depth_write = 1'b1;
    for (int idle = 0; idle < 4; idle++) begin
      send(packet::clear(24'hFFFFFF, 8'h00, clear_color), idle);
      send(packet::state(state), idle);

      // cleared pixel, partial coverage: samples 0 and 1 take the color
      q = packet::flat_quad(0, 0, 24'h700000, 32'h40404040);
      q.raster = 16'h3333;
      send(packet::quad(q), idle);
      hand_check("partial on cleared", last_quad_result, 32'h33333333);
      hand_check("expanded from clear", model.pixel(0, 0), sample::mean4(32'h40404040, 32'h40404040, clear_color, clear_color));

      // single pixel, then partial coverage in the next slot reads the forwarded color
      q = packet::flat_quad(1, 0, 24'h700000, 32'h20000000);
      send(packet::quad(q), idle);
      q = packet::flat_quad(1, 0, 24'h600000, 32'h00000080);
      q.raster = 16'hCCCC;
      send(packet::quad(q), idle);
      hand_check("expansion on a hit", last_quad_result, 32'hCCCCCCCC);
      hand_check("expanded from single", model.pixel(2, 0), sample::mean4(32'h20000000, 32'h20000000, 32'h00000080, 32'h00000080));

      // expanded pixel, then partial again, then full back to single
      q = packet::flat_quad(1, 0, 24'h500000, 32'h0000FF00);
      q.raster = 16'h1111;
      send(packet::quad(q), idle);
      hand_check("expanded twice", model.pixel(2, 0), sample::mean4(32'h0000FF00, 32'h20000000, 32'h00000080, 32'h00000080));
      q = packet::flat_quad(1, 0, 24'h400000, 32'h12345678);
      send(packet::quad(q), idle);
      hand_check("expanded to single", model.pixel(2, 0), 32'h12345678);

      // DR2: single pixel, partial coverage whose covered samples fail the depth test
      q = packet::flat_quad(2, 0, 24'h200000, 32'hC0C0C0C0);
      send(packet::quad(q), idle);
      q = packet::flat_quad(2, 0, 24'h900000, 32'h0F0F0F0F);
      q.raster = 16'h3333;
      send(packet::quad(q), idle);
      hand_check("covered samples failing", last_quad_result, 32'h00003333);
      hand_check("single pixel kept", model.pixel(4, 0), 32'hC0C0C0C0);

      // DR2 with a slope: sample 0 (ox = -2) passes, sample 1 (ox = 6) fails
      q = packet::flat_quad(3, 0, 24'h200000, 32'hA0A0A0A0);
      send(packet::quad(q), idle);
      q = packet::flat_quad(3, 0, 24'h200000, 32'h0A0A0A0A);
      q.raster = 16'h3333;
      q.dzdx = 27'd64;
      send(packet::quad(q), idle);
      hand_check("one of two covered samples passing", last_quad_result, 32'h11113333);
      hand_check("expanded by the pass", model.pixel(6, 0),
                 sample::mean4(32'h0A0A0A0A, 32'hA0A0A0A0, 32'hA0A0A0A0, 32'hA0A0A0A0));

      // random partial quads over few pixels
      for (int i = 0; i < 30; i++) begin
        q = random.quad(random.below(2), 1);
        if (random.below(2) == 0)
          q.raster = 16'(random.word());
        else
          q.raster = 16'hFFFF;
        send(packet::quad(q), random.below_or(3, 4, idle));
      end
      pix_mode = idle[0] ? PIX_RANDOM : PIX_HIGH;
      send(packet::simple(KIND_RESOLVE), idle);
    end
    drain();
  endtask

  // DR1: DEPTH-ONLY PASSES
  task automatic test_depth_only();
    render_state_t prepass = packet::default_state();
    render_state_t color_pass = packet::default_state();
    quad_t q;
    bit [31:0] clear_color = 32'h33221100;
    junk = 1'b0;
    prepass.depth_test = 1'b1;
    prepass.depth_func = FUNC_LESS;
    prepass.depth_write = 1'b1;
    prepass.color_write = 1'b0;
    color_pass = prepass;
    color_pass.depth_func = FUNC_LEQUAL;
    color_pass.depth_write = 1'b0;
    color_pass.color_write = 1'b1;
    for (int idle = 0; idle < 4; idle++) begin
      send(packet::clear(24'hFFFFFF, 8'h00, clear_color), idle);
      send(packet::state(prepass), idle);

      // pre-pass on cleared pixels, full and partial
      q = packet::flat_quad(5, 5, 24'h400000, 32'hDEADBEEF);
      send(packet::quad(q), idle);
      hand_check("pre-pass", last_quad_result, 32'hFFFFFFFF);
      hand_check("pre-pass keeps the clear color", model.pixel(10, 10), clear_color);
      q = packet::flat_quad(6, 5, 24'h400000, 32'hDEADBEEF);
      q.raster = 16'h3333;
      send(packet::quad(q), idle);
      hand_check("partial pre-pass", last_quad_result, 32'h33333333);

      // farther quads with color write on
      send(packet::state(color_pass), idle);
      q = packet::flat_quad(5, 5, 24'h800000, 32'h01010101);
      send(packet::quad(q), idle);
      hand_check("farther quad after pre-pass", last_quad_result, 32'h0000FFFF);
      q = packet::flat_quad(6, 5, 24'h800000, 32'h02020202);
      send(packet::quad(q), idle);
      hand_check("farther quad after partial pre-pass", last_quad_result, 32'hCCCCFFFF);
      hand_check("clear color kept where the pre-pass wrote", model.pixel(12, 10),
                 sample::mean4(clear_color, clear_color, 32'h02020202, 32'h02020202));

      // the equal depth passes and writes color
      q = packet::flat_quad(5, 5, 24'h400000, 32'h0A0B0C0D);
      send(packet::quad(q), idle);
      hand_check("equal depth after pre-pass", last_quad_result, 32'hFFFFFFFF);

      // pre-pass and color pass back to back on other positions
      for (int i = 0; i < 6; i++) begin
        send(packet::state(prepass), idle);
        q = random.quad(i % 3, 6);
        send(packet::quad(q), idle);
        send(packet::state(color_pass), idle);
        q.depth[0] = q.depth[0] + 24'd16;
        q.color[0] = random.word();
        send(packet::quad(q), idle);
      end
      send(packet::simple(KIND_RESOLVE), idle);
    end
    drain();
  endtask

  // DR12: COLOR-ONLY WRITES OVER A PREVIOUS TILE
  // The previous tile leaves depth 000010 and stencil 5A in every macro word.
  task automatic dirty_tile();
    render_state_t state = packet::default_state();
    state.depth_test = 1'b1;
    state.depth_write = 1'b1;
    state.stencil = 1'b1;
    state.front.pass_op = OP_REPLACE;
    state.front.reference = 8'h5A;
    state.back = state.front;
    send(packet::clear(24'hFFFFFF, 8'h00, random.word()));
    send(packet::state(state));
    for (int qy = 0; qy < 8; qy++)
      for (int qx = 0; qx < 8; qx++)
        send(packet::quad(packet::flat_quad(qx, qy, 24'h000010, random.word())));
    send(packet::simple(KIND_RESOLVE));
  endtask

  // First writes with depth write and stencil off take pixels out of the
  // cleared state, and a probe follows each after 0, 10 or 20 idle cycles.
  // From 10 on it reads the macros, not a forward register, so the macros
  // must hold the clear depth and stencil in all four words.
  task automatic test_color_only();
    render_state_t color_only = packet::default_state();
    render_state_t no_color;
    render_state_t depth_probe;
    render_state_t stencil_probe = packet::default_state();
    quad_t first [7];
    bit [31:0] first_masks [7];
    bit [31:0] first_pixels [7];
    bit [31:0] clear_color = 32'h40302010;
    bit [31:0] color = 32'hC0B0A090;
    junk = 1'b0;
    pix_mode = PIX_HIGH;

    color_only.depth_test = 1'b1;
    color_only.depth_func = FUNC_LESS;
    no_color = color_only;
    no_color.color_write = 1'b0;
    depth_probe = no_color;
    stencil_probe.stencil = 1'b1;
    stencil_probe.front.func = FUNC_EQUAL;
    stencil_probe.back = stencil_probe.front;
    stencil_probe.color_write = 1'b0;

    // full; partial coverage; partial pass by slope; both; color off, full and
    // partial; covered with every sample failing
    first[0] = packet::flat_quad(0, 0, 24'h400000, color);
    first[1] = packet::flat_quad(1, 0, 24'h400000, color);
    first[1].raster = 16'h3333;
    first[2] = packet::flat_quad(2, 0, 24'hFFFFFF, color);
    first[2].dzdx = 27'd64;
    first[3] = first[2];
    first[3].qx = 3'd3;
    first[3].raster = 16'h7777;
    first[4] = packet::flat_quad(4, 0, 24'h400000, color);
    first[5] = packet::flat_quad(5, 0, 24'h400000, color);
    first[5].raster = 16'h1248;
    first[6] = packet::flat_quad(6, 0, 24'hFFFFFF, color);
    first_masks = '{32'hFFFFFFFF, 32'h33333333, 32'h5555FFFF, 32'h55557777,
                    32'hFFFFFFFF, 32'h12481248, 32'h0000FFFF};
    first_pixels[0] = color;
    first_pixels[1] = sample::mean4(color, color, clear_color, clear_color);
    first_pixels[2] = sample::mean4(color, clear_color, color, clear_color);
    first_pixels[3] = first_pixels[2];
    for (int i = 4; i < 7; i++)
      first_pixels[i] = clear_color;

    for (int round = 0; round < 3; round++) begin
      int spacing = 10 * round;
      dirty_tile();
      send(packet::clear(24'hFFFFFF, 8'h00, clear_color));
      for (int i = 0; i < 7; i++) begin
        send(packet::state(i == 4 || i == 5 ? no_color : color_only));
        send(packet::quad(first[i]));
        hand_check($sformatf("first write %0d", i), last_quad_result, first_masks[i]);
        send(packet::state(depth_probe), spacing);
        send(packet::quad(packet::flat_quad(i, 0, 24'h300000, random.word())));
        hand_check($sformatf("depth probe %0d after %0d idle cycles", i, spacing), last_quad_result, 32'hFFFFFFFF);
      end
      send(packet::state(stencil_probe));
      for (int i = 0; i < 7; i++) begin
        send(packet::quad(packet::flat_quad(i, 0, 24'h0, random.word())));
        hand_check($sformatf("stencil probe %0d", i), last_quad_result, 32'hFFFFFFFF);
        hand_check($sformatf("color of first write %0d", i), model.pixel(2 * i, 0), first_pixels[i]);
      end
      send(packet::simple(KIND_RESOLVE));
    end

    // random first writes over the whole tile, another clear depth and stencil
    dirty_tile();
    send(packet::clear(24'hE00000, 8'h3C, random.word()));
    for (int i = 0; i < 40; i++) begin
      color_only.color_write = random.below(3) != 0;
      send(packet::state(color_only));
      send(packet::quad(random.quad_within(8)));
    end
    send(packet::state(depth_probe), 12);
    for (int qy = 0; qy < 8; qy++)
      for (int qx = 0; qx < 8; qx++)
        send(packet::quad(packet::flat_quad(qx, qy, 24'h300000, 32'h0)));
    stencil_probe.front.reference = 8'h3C;
    stencil_probe.back = stencil_probe.front;
    send(packet::state(stencil_probe));
    for (int qy = 0; qy < 8; qy++)
      for (int qx = 0; qx < 8; qx++)
        send(packet::quad(packet::flat_quad(qx, qy, 24'h0, 32'h0)));
    send(packet::simple(KIND_RESOLVE));
    drain();
  endtask

  // DR1: STENCIL-ONLY PASSES
  task automatic test_stencil();
    render_state_t state;
    quad_t q;
    bit [31:0] clear_color = 32'h00FF00FF;
    junk = 1'b0;
    for (int idle = 0; idle < 4; idle++) begin
      send(packet::clear(24'hFFFFFF, 8'h00, clear_color), idle);

      // marking with color write off, then EQUAL
      state = packet::default_state();
      state.stencil = 1'b1;
      state.front.pass_op = OP_REPLACE;
      state.front.reference = 8'h05;
      state.color_write = 1'b0;
      send(packet::state(state), idle);
      q = packet::flat_quad(0, 3, 24'h300000, 32'hFFFFFFFF);
      q.raster = 16'hA5A5;
      send(packet::quad(q), idle);
      hand_check("stencil marking", last_quad_result, 32'hA5A5A5A5);
      state.front.func = FUNC_EQUAL;
      state.front.pass_op = OP_KEEP;
      state.color_write = 1'b1;
      send(packet::state(state), idle);
      q = packet::flat_quad(0, 3, 24'h300000, 32'h44444444);
      send(packet::quad(q), idle);
      hand_check("EQUAL after marking", last_quad_result, 32'hA5A5FFFF);

      // NEVER with stencil-fail REPLACE, then EQUAL on the replaced value
      state = packet::default_state();
      state.stencil = 1'b1;
      state.front.func = FUNC_NEVER;
      state.front.fail_op = OP_REPLACE;
      state.front.reference = 8'h07;
      send(packet::state(state), idle);
      q = packet::flat_quad(1, 3, 24'h300000, 32'h99999999);
      q.raster = 16'h0FF0;
      send(packet::quad(q), idle);
      hand_check("NEVER test", last_quad_result, 32'h00000FF0);
      state.front.func = FUNC_EQUAL;
      state.front.fail_op = OP_KEEP;
      send(packet::state(state), idle);
      q = packet::flat_quad(1, 3, 24'h300000, 32'h66666666);
      send(packet::quad(q), idle);
      hand_check("EQUAL after NEVER with REPLACE", last_quad_result, 32'h0FF0FFFF);
      hand_check("NEVER left the clear color", model.pixel(2, 6), clear_color);

      // depth-fail INCR on a single pixel (2,3) and an expanded one (3,3)
      state = packet::default_state();
      state.depth_test = 1'b1;
      state.depth_func = FUNC_LESS;
      state.depth_write = 1'b1;
      send(packet::state(state), idle);
      q = packet::flat_quad(2, 3, 24'h100000, 32'h31313131);
      send(packet::quad(q), idle);
      q = packet::flat_quad(3, 3, 24'h100000, 32'h32323232);
      q.raster = 16'h3333;
      send(packet::quad(q), idle);
      state.stencil = 1'b1;
      state.front.depth_fail_op = OP_INCR_SAT;
      state.back.depth_fail_op = OP_INCR_WRAP;
      state.color_write = 1'b0;
      send(packet::state(state), idle);
      for (int i = 0; i < 2; i++) begin
        q = packet::flat_quad(2, 3, 24'h800000, 32'h77777777);
        q.back = i[0];
        send(packet::quad(q), idle);
        hand_check("depth fail on a single pixel", last_quad_result, 32'h0000FFFF);
        q = packet::flat_quad(3, 3, 24'h800000, 32'h78787878);
        q.raster = 16'h3333;
        q.back = i[0];
        send(packet::quad(q), idle);
        hand_check("depth fail on an expanded pixel", last_quad_result, 32'h00003333);
      end
      state = packet::default_state();
      state.stencil = 1'b1;
      state.front.func = FUNC_EQUAL;
      state.front.reference = 8'h02;
      send(packet::state(state), idle);
      q = packet::flat_quad(2, 3, 24'h800000, 32'h12121212);
      send(packet::quad(q), idle);
      hand_check("stencil 2 after two depth fails", last_quad_result, 32'hFFFFFFFF);
      q = packet::flat_quad(3, 3, 24'h800000, 32'h13131313);
      send(packet::quad(q), idle);
      hand_check("stencil 2 on the expanded pixel", last_quad_result, 32'h3333FFFF);

      // saturation, wrap, invert and masks on front and back faces
      for (int i = 0; i < 24; i++) begin
        state = packet::default_state();
        state.stencil = 1'b1;
        state.front = random.face();
        state.back = random.face();
        state.depth_test = random.below(2) == 0;
        state.depth_func = 3'(random.below(8));
        state.color_write = random.below(2) == 0;
        send(packet::state(state), idle);
        for (int j = 0; j < 3; j++) begin
          q = random.quad(4 + random.below(2), 3);
          send(packet::quad(q), idle);
        end
      end
      send(packet::simple(KIND_RESOLVE), idle);
    end
    drain();
  endtask

  // STATE BETWEEN QUADS
  task automatic test_state();
    quad_t q;
    junk = 1'b0;
    for (int round = 0; round < 4; round++) begin
      send(random_clear(), round);
      for (int i = 0; i < 60; i++) begin
        render_state_t state = random.state();
        send(packet::state(state, random.packet()));
        q = random.quad(random.below(2), 2);
        send(packet::quad(q));
        if (random.below(2) == 0) begin
          q = random.quad(random.below(2), 2);
          send(packet::quad(q));
        end
      end
      send(packet::simple(KIND_RESOLVE, 4'h0, random.packet()));
    end

    // the sample positions and alpha settings at the same pixel, slot after slot
    for (int i = 0; i < 40; i++) begin
      render_state_t state = packet::default_state();
      for (int s = 0; s < 4; s++) begin
        state.offset_x[s] = 4'(random.word());
        state.offset_y[s] = 4'(random.word());
      end
      state.depth_test = 1'b1;
      state.depth_func = FUNC_GEQUAL;
      state.depth_write = 1'b1;
      state.alpha_to_coverage = i[0];
      state.dither = i[1];
      send(packet::state(state));
      q = random.quad(7, 7);
      q.dzdx = 27'(random.word());
      q.dzdy = 27'(random.word());
      for (int p = 0; p < 4; p++)
        q.alpha[p] = 8'(random.word());
      send(packet::quad(q));
    end
    send(packet::simple(KIND_RESOLVE));
    drain();
  endtask

  // CLEAR AND RESOLVE WITH STALLS
  task automatic test_tile();
    quad_t q;
    junk = 1'b1;

    // a cleared tile, then quads with RESOLVE right behind them
    send(packet::clear(24'h123456, 8'h9A, 32'hCAFEF00D, random.packet()));
    pix_mode = PIX_RANDOM;
    pix_percent = 50;
    send(packet::simple(KIND_RESOLVE));
    for (int i = 0; i < 40; i++)
      send(packet::quad(random.quad_within(8)));
    send(packet::simple(KIND_RESOLVE));

    // long stall, then next-tile packets while pairs are still queued
    wait_ready();
    pix_mode = PIX_LOW;
    send(packet::clear(24'hFFFFFF, 8'h00, 32'h01020304));
    for (int i = 0; i < 30; i++)
      send(packet::quad(random.quad_within(8)));
    send(packet::simple(KIND_RESOLVE));
    idle_cycles(200);
    pix_mode = PIX_HIGH;
    wait_ready();
    pix_mode = PIX_LOW;
    send(packet::clear(24'h000000, 8'hFF, 32'hFFFFFFFF));
    for (int i = 0; i < 20; i++)
      send(packet::quad(random.quad_within(8)));
    idle_cycles(20);
    pix_mode = PIX_HIGH;
    idle_cycles(8);
    pix_mode = PIX_LOW;
    send(packet::simple(KIND_RESOLVE));
    idle_cycles(30);

    // CLEAR behind quads with no gap, two RESOLVEs back to back
    pix_mode = PIX_RANDOM;
    pix_percent = 80;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 12; i++)
        send(packet::quad(random.quad_within(8)));
      send(random_clear());
      for (int i = 0; i < 12; i++)
        send(packet::quad(random.quad_within(8)));
      send(packet::simple(KIND_RESOLVE));
      if (round % 2 == 1)
        send(packet::simple(KIND_RESOLVE));
      pix_percent = 20 + 15 * round;
    end

    // stall with e_pix_ready toggling every cycle
    pix_mode = PIX_HIGH;
    for (int i = 0; i < 16; i++)
      send(packet::quad(random.quad_within(8)));
    send(packet::simple(KIND_RESOLVE));
    for (int i = 0; i < 300; i++) begin
      pix_mode = i[0] ? PIX_HIGH : PIX_LOW;
      idle_cycles(1);
    end
    drain();
  endtask

  // OCCLUSION QUERIES
  task automatic check_count(string what, bit [31:0] expected);
    hand_check(what, {40'h0, last_query_count}, {40'h0, expected});
  endtask

  task automatic test_query();
    quad_t q;
    int count = 0;
    junk = 1'b1;

    // the count since reset, with no QUERY_BEGIN
    for (int i = 0; i < 5; i++) begin
      send(packet::quad(packet::flat_quad(i, 0, 24'h100000, 32'h0)));
      count += 16;
    end
    send(packet::simple(KIND_QUERY_END, 4'h1));
    check_count("count since reset", 32'(count));

    // QUERY_BEGIN right behind quads leaves them out
    send(packet::quad(packet::flat_quad(0, 1, 24'h100000, 32'h0)));
    send(packet::simple(KIND_QUERY_BEGIN, 4'hF));
    send(packet::simple(KIND_QUERY_END, 4'h2));
    check_count("empty query", 32'h0);
    q = packet::flat_quad(1, 1, 24'h100000, 32'h0);
    q.raster = 16'h8421;
    send(packet::quad(q));
    send(packet::simple(KIND_QUERY_END, 4'h3));
    check_count("partial quad", 32'd4);

    // around tile ends, with depth tests failing part of the samples
    for (int round = 0; round < 12; round++) begin
      render_state_t state = packet::default_state();
      int idle;
      state.depth_test = 1'b1;
      state.depth_func = FUNC_LESS;
      state.depth_write = 1'b1;
      send(packet::state(state));
      idle = random.below(2);
      send(packet::clear(24'h800000, 8'h00, random.word()), idle);
      if (round % 3 != 2)
        send(packet::simple(KIND_QUERY_BEGIN, 4'(round)), random.below(3));
      repeat (10 + random.below(10)) begin
        q = random.quad_within(4);
        send(packet::quad(q), random.below_or(2, 4, 0));
      end
      send(packet::simple(KIND_QUERY_END, 4'(round)));
      pix_mode = round[0] ? PIX_RANDOM : PIX_HIGH;
      send(packet::simple(KIND_RESOLVE), random.below(2));
      send(packet::simple(KIND_QUERY_END, 4'(round + 1)));
      for (int i = 0; i < 4; i++)
        send(packet::quad(random.quad_within(4)));
      send(packet::clear(24'hFFFFFF, 8'h00, random.word()));
      send(packet::simple(KIND_QUERY_END, 4'(round + 2)));
      send(packet::simple(KIND_QUERY_BEGIN, 4'(round)));
      send(packet::simple(7, 4'(round), random.packet()));
      send(packet::simple(0, 4'(round), random.packet()));
    end
    drain();
  endtask

  // DR7: RESET
  task automatic test_reset();
    render_state_t state = packet::default_state();
    quad_t q;

    // mid-traffic, the sender keeps valid high through reset
    junk = 1'b0;
    for (int round = 0; round < 8; round++) begin
      int length = 4 + round % 4;
      state.depth_test = 1'b1;
      state.depth_func = FUNC_NEVER;
      send(packet::clear(24'h000000, 8'h55, 32'h87654321));
      send(packet::state(state));
      send(packet::simple(KIND_QUERY_BEGIN));
      for (int i = 0; i < 6 + round; i++) begin
        int idle = 0;
        if (round >= 4)
          idle = random.below(3);
        q = random.quad_within(8);
        send(packet::quad(q), idle);
      end
      schedule_reset(random.below(2 * LATENCY), length);
      do
        send(packet::quad(random.quad_within(8)), 0, 1'b1);
      while (send_done);
      // offers at edges R and R+1 are lost with the reset
      while (!in_reset || cycle <= reset_edge) begin
        w_quad_valid = 1'b1;
        w_quad_data = packet::quad(random.quad_within(8));
        tick();
      end
      // this quad goes in at edge H+4: default state, cleared tile
      q = packet::flat_quad(round, 0, 24'h800000, 32'h5A5A5A5A);
      q.raster = 16'h7BDE;
      send(packet::quad(q));
      checks++;
      if (last_transfer_edge != release_edge + 4)
        fail($sformatf("first packet after reset went in at edge %0d, expected H+4 = %0d",
                       last_transfer_edge, release_edge + 4));
      hand_check("first quad after reset", last_quad_result, 32'h7BDE7BDE);
      send(packet::simple(KIND_QUERY_END, 4'(round)));
      check_count("count after reset", 32'd12);
      send(packet::simple(KIND_RESOLVE));
    end

    // during a resolve stalled by e_pix_ready, a RESOLVE in the first cycle after it
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 20; i++)
        send(packet::quad(random.quad_within(8)));
      pix_mode = PIX_HIGH;
      send(packet::simple(KIND_RESOLVE));
      idle_cycles(10 + 17 * round);
      pix_mode = PIX_LOW;
      idle_cycles(20);
      schedule_reset(0, 4 + round);
      if (round < 2) begin
        send(packet::simple(KIND_RESOLVE));
        checks++;
        if (last_transfer_edge != release_edge + 4)
          fail($sformatf("RESOLVE after reset went in at edge %0d, expected H+4 = %0d",
                         last_transfer_edge, release_edge + 4));
        hand_check("first pair after reset", pair_queue[0], {1'b0, 7'd0, 64'h0});
      end else begin
        send(packet::clear(24'h000000, 8'h00, 32'hFEEDFACE));
        q = packet::flat_quad(0, 0, 24'h000000, 32'h0);
        send(packet::quad(q));
        hand_check("CLEAR in the first cycle after reset", last_quad_result, 32'hFFFFFFFF);
      end
      drain();
    end

    // right after a transfer, during a CLEAR drain and during a running sweep
    for (int round = 0; round < 6; round++) begin
      junk = round[0];
      for (int i = 0; i < 8; i++)
        send(packet::quad(random.quad_within(8)));
      case (round % 3)
        0: send(packet::simple(KIND_RESOLVE));
        1: send(random_clear());
        default: send(packet::quad(random.quad(1, 1)));
      endcase
      schedule_reset(round / 3, 4);
      while (cycle <= reset_from || in_reset || cycle < release_edge + 3) begin
        w_quad_valid = random.below(2) == 1 && junk && cycle >= reset_from;
        w_quad_data = random.packet();
        tick();
      end
      q = packet::flat_quad(2, 2, 24'h0, 32'h0);
      send(packet::quad(q));
      hand_check("quad after reset", last_quad_result, 32'hFFFFFFFF);
      send(packet::simple(KIND_QUERY_END, 4'hA));
      check_count("count after reset", 32'd16);
    end
    drain();
  endtask

  // DR13: CLEAR VALUES AFTER RESET
  // No CLEAR comes between the reset and these packets, so the masks, the
  // count and the colors rest on the reset clear values (FFFFFF, 00, 00000000).
  task automatic probe_reset_clear(string when);
    render_state_t state = packet::default_state();
    quad_t q;
    state.depth_test = 1'b1;
    state.depth_func = FUNC_LESS;
    state.depth_write = 1'b1;
    send(packet::state(state));
    send(packet::quad(packet::flat_quad(0, 0, 24'hFFFFFF, 32'h11111111)));
    hand_check({when, ": quad at the clear depth"}, last_quad_result, 32'h0000FFFF);
    send(packet::quad(packet::flat_quad(1, 0, 24'hFFFFFE, 32'h22222222)));
    hand_check({when, ": quad one step nearer"}, last_quad_result, 32'hFFFFFFFF);
    q = packet::flat_quad(2, 0, 24'h800000, 32'h44444444);
    q.raster = 16'h1111;
    send(packet::quad(q));
    hand_check({when, ": one sample per pixel"}, last_quad_result, 32'h11111111);

    state = packet::default_state();
    state.stencil = 1'b1;
    state.front.func = FUNC_EQUAL;
    state.back = state.front;
    state.color_write = 1'b0;
    send(packet::state(state));
    send(packet::quad(packet::flat_quad(3, 0, 24'h0, 32'h0)));
    hand_check({when, ": stencil equal to 00"}, last_quad_result, 32'hFFFFFFFF);
    state.front.func = FUNC_NOTEQUAL;
    state.back = state.front;
    send(packet::state(state));
    send(packet::quad(packet::flat_quad(4, 0, 24'h0, 32'h0)));
    hand_check({when, ": stencil not equal to 00"}, last_quad_result, 32'h0000FFFF);

    send(packet::simple(KIND_QUERY_END, 4'hD));
    check_count({when, ": count"}, 32'd36);
    hand_check({when, ": failed pixel"}, model.pixel(0, 0), 32'h00000000);
    hand_check({when, ": passed pixel"}, model.pixel(3, 1), 32'h22222225);
    hand_check({when, ": one sample written"}, model.pixel(4, 0), 32'h11111111);
    hand_check({when, ": stencil probe"}, model.pixel(6, 0), 32'h00000000);
    hand_check({when, ": untouched pixel"}, model.pixel(15, 15), 32'h00000000);
    send(packet::simple(KIND_RESOLVE));
  endtask

  task automatic test_reset_clear();
    junk = 1'b0;
    pix_mode = PIX_HIGH;

    // This is the power-up reset when the run starts with this test.
    probe_reset_clear("first tile");

    // a tile with other clear values, then reset between tiles, in mid-traffic
    // with valid held high, or during and just after the CLEAR drain
    for (int round = 0; round < 9; round++) begin
      bit [23:0] depth = 24'(random.below(24'h100000));
      bit [7:0] stencil = 8'(1 + random.below(255));
      bit [31:0] color = random.word() | 32'h01010101;
      string when = $sformatf("reset round %0d", round);
      send(packet::clear(depth, stencil, color));
      case (round % 3)
        0: begin
          send(packet::state(random.state()));
          for (int i = 0; i < 12; i++)
            send(packet::quad(random.quad_within(8)));
          send(packet::simple(KIND_RESOLVE));
          drain();
          reset_block(4 + round % 4);
        end
        1: begin
          send(packet::state(random.state()));
          send(packet::simple(KIND_QUERY_BEGIN));
          for (int i = 0; i < 8; i++)
            send(packet::quad(random.quad_within(8)));
          schedule_reset(random.below(2 * LATENCY), 4 + round % 4);
        end
        default:
          schedule_reset(6 * (round / 3), 4 + round % 4);
      endcase
      if (round % 3 != 0) begin
        do
          send(packet::quad(random.quad_within(8)), 0, 1'b1);
        while (send_done);
        while (!in_reset || cycle <= reset_edge) begin
          w_quad_valid = 1'b1;
          w_quad_data = packet::quad(random.quad_within(8));
          tick();
        end
        w_quad_valid = 1'b0;
      end
      probe_reset_clear(when);
    end
    drain();
  endtask

  // RANDOM TRAFFIC
  function automatic packet_t random_simple(bit [2:0] kind);
    bit [3:0] id = 4'(random.word());
    return packet::simple(kind, id, random.packet());
  endfunction

  task automatic test_random();
    int packets = 1600;
    int resets = 0;
    junk = 1'b1;
    pix_mode = PIX_RANDOM;
    for (int i = 0; i < packets; i++) begin
      int pick = random.below(100);
      int idle = random.below_or(3, 5, 0);
      // Each branch sends its own packet. Branches that only assign one
      // variable can become ?:, and every branch would then draw.
      if (pick < 72) begin
        int qx = random.position();
        int qy = random.position();
        send(packet::quad(random.quad(qx, qy)), idle);
      end else if (pick < 80) begin
        render_state_t state = random.state();
        send(packet::state(state, random.packet()), idle);
      end else if (pick < 83)
        send(random_clear(random.packet()), idle);
      else if (pick < 86)
        send(packet::simple(KIND_RESOLVE, 4'h0, random.packet()), idle);
      else if (pick < 90)
        send(random_simple(KIND_QUERY_BEGIN), idle);
      else if (pick < 96)
        send(random_simple(KIND_QUERY_END), idle);
      else
        send(random_simple(random.below(2) == 0 ? 3'd0 : 3'd7), idle);
      if (random.below(200) == 0)
        pix_percent = 10 + random.below(91);
      if (random.below(400) == 0)
        pix_mode = pix_mode == PIX_RANDOM ? PIX_HIGH : PIX_RANDOM;
      if (random.below(500) == 0 && resets < 3) begin
        int delay = random.below(12);
        int edges = 4 + random.below(4);
        schedule_reset(delay, edges);
        resets++;
      end
    end
    drain();
  endtask

  // CASE REPLAY
  // Each case starts from reset and is compared stream by stream with the
  // outputs that the reference model wrote for it.
  function automatic string trimmed(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\015"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  task automatic compare_stream(string name, string what, bit [71:0] expected [$], bit [71:0] seen [$]);
    int shown = 0;
    checks++;
    if (expected.size() != seen.size())
      fail($sformatf("case %s: %0d %s expected, %0d seen", name, expected.size(), what, seen.size()));
    for (int i = 0; i < expected.size() && i < seen.size(); i++)
      if (expected[i] !== seen[i] && shown < 4) begin
        shown++;
        fail($sformatf("case %s: %s %0d is %h, the case file gives %h", name, what, i, seen[i], expected[i]));
      end
  endtask

  task automatic test_cases();
    string folder = "tests/cases";
    string names [$];
    string line;
    int index_file;
    junk = 1'b0;
    index_file = $fopen({folder, "/index.txt"}, "r");
    if (index_file == 0) begin
      fail({"cannot open ", folder, "/index.txt"});
      return;
    end
    while ($fgets(line, index_file) > 0) begin
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line.len() > 3 && line.substr(line.len() - 3, line.len() - 1) == ".in")
        line = line.substr(0, line.len() - 4);
      names.push_back(line);
    end
    $fclose(index_file);
    if (names.size() == 0)
      fail({folder, "/index.txt lists no case"});

    foreach (names[n]) begin
      int input_file = $fopen({folder, "/", names[n], ".in"}, "r");
      int output_file = $fopen({folder, "/", names[n], ".out"}, "r");
      bit [71:0] expected_masks [$];
      bit [71:0] expected_pairs [$];
      bit [71:0] expected_queries [$];
      bit [71:0] masks [$];
      bit [71:0] pairs [$];
      bit [71:0] queries [$];
      int line_number = 0;
      if (input_file == 0 || output_file == 0) begin
        fail({"cannot open the files of case ", names[n]});
        if (input_file != 0) $fclose(input_file);
        if (output_file != 0) $fclose(output_file);
        continue;
      end
      while ($fgets(line, output_file) > 0) begin
        bit [71:0] value;
        bit [71:0] second;
        line = trimmed(line);
        if (line.len() == 0 || line[0] == "#")
          continue;
        if (line[0] == "M" && $sscanf(line, "M %h", value) == 1)
          expected_masks.push_back(value);
        else if (line[0] == "X" && $sscanf(line, "X %h", value) == 1)
          expected_pairs.push_back(value);
        else if (line[0] == "Q" && $sscanf(line, "Q %h %h", value, second) == 2)
          expected_queries.push_back({value[3:0], second[31:0]});
        else
          fail($sformatf("case %s: unreadable output line '%s'", names[n], line));
      end
      $fclose(output_file);

      reset_block(4);
      seen_masks.delete();
      seen_pairs.delete();
      seen_queries.delete();
      capture = 1'b1;
      pix_mode = PIX_HIGH;
      while ($fgets(line, input_file) > 0) begin
        int idle;
        int ready;
        packet_t d;
        line_number++;
        line = trimmed(line);
        if (line.len() == 0 || line[0] == "#")
          continue;
        if (line[0] == "P" && $sscanf(line, "P %d %h", idle, d) == 2) begin
          idle_cycles(idle);
          send(d);
        end
        else if (line[0] == "R" && $sscanf(line, "R %d", ready) == 1)
          pix_mode = ready != 0 ? PIX_HIGH : PIX_LOW;
        else
          fail($sformatf("case %s: unreadable input line %0d '%s'", names[n], line_number, line));
      end
      $fclose(input_file);
      if (pix_mode == PIX_LOW) begin
        idle_cycles(300);
        pair_queue.delete();
      end
      drain();
      capture = 1'b0;
      foreach (seen_masks[i]) masks.push_back({40'h0, seen_masks[i]});
      foreach (seen_pairs[i]) pairs.push_back(seen_pairs[i]);
      foreach (seen_queries[i]) queries.push_back({36'h0, seen_queries[i]});
      compare_stream(names[n], "mask", expected_masks, masks);
      compare_stream(names[n], "pixel pair", expected_pairs, pairs);
      compare_stream(names[n], "query result", expected_queries, queries);
    end
    $display("cases: %0d replayed", names.size());
  endtask

  // MAIN
  function automatic void split_tests(string text, ref string names [$]);
    int first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    int seed;
    string tests [$];
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    pix_random = new(seed + 1000);
    $display("rop_tb: test %s, LANES %0d (B %0d, L %0d), period %0.3f ns", test_name, LANES, BEATS, LATENCY, period_ns);

    // reset from power-on
    reset_from = 0;
    reset_to = 5;
    repeat (8) tick();

    // Sign-off allows twelve runs, so one run can name several tests, each
    // after the first from a reset of its own.
    split_tests(test_name, tests);
    foreach (tests[i]) begin
      if (i > 0)
        reset_block(4);
      case (tests[i])
        "workload": test_workload();
        "same_pixel": test_same_pixel();
        "expand": test_expand();
        "depth_only": test_depth_only();
        "color_only": test_color_only();
        "stencil": test_stencil();
        "state": test_state();
        "tile": test_tile();
        "query": test_query();
        "reset": test_reset();
        "reset_clear": test_reset_clear();
        "random": test_random();
        "cases": test_cases();
        default: fail({"unknown test ", tests[i]});
      endcase
      drain();
    end

    $display("rop_tb: %0d cycles, %0d transfers, %0d checks, %0d errors", cycle, transfers, checks, errors);
    $display("rop_tb: mask latency %0d, longest CLEAR wait %0d, longest RESOLVE wait %0d",
             mask_latency_max, clear_wait_max, resolve_wait_max);
    if (model_errors > 0)
      $display("rop_tb: %0d disagreements between the reference model and hand-worked values", model_errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
