// Kefalonia-ROP: 4x MSAA coverage, depth/stencil and resolve for one 16x16 tile.

module rop
  import rop_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         w_quad_valid,
  output logic         w_quad_ready,
  input  logic [351:0] w_quad_data,

  output logic         e_mask_valid,
  output logic [31:0]  e_mask_data,

  output logic         e_pix_valid,
  input  logic         e_pix_ready,
  output logic [71:0]  e_pix_data,

  output logic         n_occl_valid,
  output logic [3:0]   n_occl_id,
  output logic [31:0]  n_occl_count
);

  // RESET COPIES
  localparam int RESET_INPUT = 0;
  localparam int RESET_COVERAGE = 1;
  localparam int RESET_PLANE = 2;
  localparam int RESET_FORWARD = 3;
  localparam int RESET_TAG = 4;
  localparam int RESET_RESOLVE = 5;
  localparam int RESET_QUERY = 6;
  localparam int RESET_MASK = 7;
  localparam int RESET_SRAM = 8;
  localparam int RESET_WRITER = 16;
  localparam int RESET_LANE = RESET_WRITER + GROUPS;
  localparam int RESET_COPIES = RESET_LANE + LANES;

  // Writer that serves bank 1: its own with eight lanes, the only one with four
  localparam int BANK1_WRITER = GROUPS - 1;
  localparam int BANK1_LANE = 4 * BANK1_WRITER;

  logic                                  reset_first;
  logic [RESET_COPIES-1:0]               reset;

  logic [PACKET_BITS-1:0]                in_data;
  logic [GROUPS-1:0][1:0]                in_pixel;
  logic                                  issue_quad;
  logic                                  state_load;
  logic [ADDRESS_BITS-1:0]               beat_address;
  logic [1:0]                            beat_read;

  logic                                  s1_valid;
  logic                                  s1_quad;
  order_t                                s1_order;
  logic [ADDRESS_BITS-1:0]               s1_address;
  logic [GROUPS-1:0]                     s1_bank;
  logic                                  s1_back;

  test_state_t                           test_state;
  logic                                  color_write_enable;
  logic [23:0]                           clear_depth;
  logic [7:0]                            clear_stencil;
  logic [31:0]                           clear_color;
  logic                                  tag_clear;
  logic                                  sweep_start;
  logic                                  sweep_active;

  logic [LANES-1:0]                      covered;
  logic [LANES-1:0][23:0]                sample_depth;

  logic [1:0][1:0]                       read_tag;
  logic [1:0][1:0]                       color_read;
  logic [ADDRESS_BITS-1:0]               color_read_address;
  logic                                  read_any;

  logic [LANES-1:0][SOURCES-1:0]         lane_select;
  logic [GROUPS-1:0][SOURCES-1:0]        writer_select;
  logic [GROUPS-1:0][1:0]                s2_tag;
  logic                                  s2_quad;
  logic                                  s2_back;
  logic                                  t_quad;
  logic [GROUPS-1:0]                     t_bank;
  logic                                  u_quad;
  logic [ADDRESS_BITS-1:0]               u_address;
  logic [GROUPS-1:0]                     u_bank;
  logic                                  d1_quad;
  logic                                  d2_valid;
  logic                                  d2_quad;
  order_t                                d2_order;

  logic [LANES-1:0]                      t_pass;
  logic [LANES-1:0]                      t_covered;
  logic [LANES-1:0][31:0]                lane_word;
  logic [LANES-1:0]                      d2_pass;
  logic [LANES-1:0]                      d2_covered;

  logic [GROUPS-1:0][1:0][1:0]           zs_write;
  logic [GROUPS-1:0][1:0][63:0]          zs_write_mask;
  logic [GROUPS-1:0][1:0][1:0]           color_write;
  logic [GROUPS-1:0][1:0][63:0]          color_write_mask;
  logic [GROUPS-1:0][1:0][63:0]          color_write_data;
  logic [GROUPS-1:0]                     tag_write;
  logic [GROUPS-1:0][1:0]                tag_value;

  logic [1:0][1:0][63:0]                 zs_read_data;
  logic [1:0][1:0][63:0]                 color_read_data;

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = 16'h0000;

  // RESET TREE
  rop_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clock       (clk),
    .rst_n       (rst_n),
    .reset_first (reset_first),
    .reset       (reset)
  );

  // INPUT
  rop_input u_input (
    .clock              (clk),
    .reset_first        (reset_first),
    .reset              (reset[RESET_INPUT]),
    .scan_en            (scan_en),
    .quad_valid         (w_quad_valid),
    .quad_ready         (w_quad_ready),
    .quad_data          (w_quad_data),
    .in_data            (in_data),
    .in_pixel           (in_pixel),
    .issue_quad         (issue_quad),
    .state_load         (state_load),
    .read_address       (beat_address),
    .read_bank          (beat_read),
    .s1_valid           (s1_valid),
    .s1_quad            (s1_quad),
    .s1_order           (s1_order),
    .s1_address         (s1_address),
    .s1_bank            (s1_bank),
    .s1_back            (s1_back),
    .test_state         (test_state),
    .color_write_enable (color_write_enable),
    .clear_depth        (clear_depth),
    .clear_stencil      (clear_stencil),
    .clear_color        (clear_color),
    .tag_clear          (tag_clear),
    .sweep_start        (sweep_start),
    .sweep_active       (sweep_active)
  );

  // S1: COVERAGE AND PLANE SETUP
  rop_coverage u_coverage (
    .clock                 (clk),
    .reset                 (reset[RESET_COVERAGE]),
    .scan_en               (scan_en),
    .issue_quad            (issue_quad),
    .s1_quad               (s1_quad),
    .state_load            (state_load),
    .alpha_to_coverage_bit (in_data[STATE_ALPHA_TO_COVERAGE]),
    .dither_bit            (in_data[STATE_DITHER]),
    .raster                (in_data[QUAD_RASTER +: 16]),
    .shader                (in_data[QUAD_SHADER +: 16]),
    .alpha                 (in_data[QUAD_ALPHA +: 32]),
    .in_pixel              (in_pixel),
    .covered               (covered)
  );

  rop_plane u_plane (
    .clock          (clk),
    .reset          (reset[RESET_PLANE]),
    .scan_en        (scan_en),
    .issue_quad     (issue_quad),
    .s1_quad        (s1_quad),
    .state_load     (state_load),
    .positions_bits (in_data[STATE_POSITIONS +: 32]),
    .slope_x        (in_data[QUAD_DZDX +: SLOPE_BITS]),
    .slope_y        (in_data[QUAD_DZDY +: SLOPE_BITS]),
    .pixel_depths   (in_data[QUAD_DEPTH +: 96]),
    .in_pixel       (in_pixel),
    .sample_depth   (sample_depth)
  );

  // TAGS
  rop_tag u_tag (
    .clock         (clk),
    .reset         (reset[RESET_TAG]),
    .scan_en       (scan_en),
    .clear         (tag_clear),
    .read_enable   (read_any),
    .read_address  (color_read_address),
    .read_tag      (read_tag),
    .write_enable  (tag_write),
    .write_bank    (u_bank),
    .write_address (u_address),
    .write_value   (tag_value)
  );

  // SLOTS AND FORWARD SELECT
  rop_forward u_forward (
    .clock         (clk),
    .reset         (reset[RESET_FORWARD]),
    .scan_en       (scan_en),
    .s1_valid      (s1_valid),
    .s1_quad       (s1_quad),
    .s1_order      (s1_order),
    .s1_address    (s1_address),
    .s1_bank       (s1_bank),
    .s1_back       (s1_back),
    .read_tag      (read_tag),
    .lane_select   (lane_select),
    .writer_select (writer_select),
    .s2_tag        (s2_tag),
    .s2_quad       (s2_quad),
    .s2_back       (s2_back),
    .t_quad        (t_quad),
    .t_bank        (t_bank),
    .u_quad        (u_quad),
    .u_address     (u_address),
    .u_bank        (u_bank),
    .d1_quad       (d1_quad),
    .d2_valid      (d2_valid),
    .d2_quad       (d2_quad),
    .d2_order      (d2_order)
  );

  // SAMPLE LANES
  // Lane l serves sample l mod 4 of the pixel of group l div 4.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SAMPLE = l % 4;

    rop_lane u_lane (
      .clock           (clk),
      .reset           (reset[RESET_LANE + l]),
      .scan_en         (scan_en),
      .s2_quad         (s2_quad),
      .t_quad          (t_quad),
      .u_quad          (u_quad),
      .d1_quad         (d1_quad),
      .select          (lane_select[l]),
      .read_word_bank0 (zs_read_data[0][SAMPLE / 2][32 * (SAMPLE % 2) +: 32]),
      .read_word_bank1 (zs_read_data[1][SAMPLE / 2][32 * (SAMPLE % 2) +: 32]),
      .sample_depth    (sample_depth[l]),
      .covered         (covered[l]),
      .back            (s2_back),
      .state           (test_state),
      .clear_depth     (clear_depth),
      .clear_stencil   (clear_stencil),
      .t_pass          (t_pass[l]),
      .t_covered       (t_covered[l]),
      .u_word          (lane_word[l]),
      .d2_pass         (d2_pass[l]),
      .d2_covered      (d2_covered[l])
    );
  end

  // COLOR WRITERS
  for (genvar g = 0; g < GROUPS; g++) begin : g_writer
    rop_writer u_writer (
      .clock              (clk),
      .reset              (reset[RESET_WRITER + g]),
      .scan_en            (scan_en),
      .issue_quad         (issue_quad),
      .s1_quad            (s1_quad),
      .s2_quad            (s2_quad),
      .t_quad             (t_quad),
      .u_quad             (u_quad),
      .d1_quad            (d1_quad),
      .in_pixel           (in_pixel[g]),
      .colors             (in_data[QUAD_COLOR +: 128]),
      .select             (writer_select[g]),
      .s2_tag             (s2_tag[g]),
      .read_color_bank0   (color_read_data[0][0][31:0]),
      .read_color_bank1   (color_read_data[1][0][31:0]),
      .clear_color        (clear_color),
      .color_write_enable (color_write_enable),
      .t_bank             (t_bank[g]),
      .t_pass             (t_pass[4 * g +: 4]),
      .t_covered          (t_covered[4 * g +: 4]),
      .zs_write           (zs_write[g]),
      .zs_write_mask      (zs_write_mask[g]),
      .color_write        (color_write[g]),
      .color_write_mask   (color_write_mask[g]),
      .color_write_data   (color_write_data[g]),
      .tag_write          (tag_write[g]),
      .u_tag              (tag_value[g])
    );
  end

  // DEPTH/STENCIL MACROS
  rop_sram u_zs_b0_h0 (
    .clock         (clk),
    .reset         (reset[RESET_SRAM + 0]),
    .scan_en       (scan_en),
    .read_enable   (beat_read[0]),
    .read_address  (beat_address),
    .read_data     (zs_read_data[0][0]),
    .write_enable  (zs_write[0][0][0]),
    .write_address (u_address),
    .write_data    ({lane_word[1], lane_word[0]}),
    .write_mask    (zs_write_mask[0][0])
  );

  rop_sram u_zs_b0_h1 (
    .clock         (clk),
    .reset         (reset[RESET_SRAM + 1]),
    .scan_en       (scan_en),
    .read_enable   (beat_read[0]),
    .read_address  (beat_address),
    .read_data     (zs_read_data[0][1]),
    .write_enable  (zs_write[0][0][1]),
    .write_address (u_address),
    .write_data    ({lane_word[3], lane_word[2]}),
    .write_mask    (zs_write_mask[0][1])
  );

  rop_sram u_zs_b1_h0 (
    .clock         (clk),
    .reset         (reset[RESET_SRAM + 2]),
    .scan_en       (scan_en),
    .read_enable   (beat_read[1]),
    .read_address  (beat_address),
    .read_data     (zs_read_data[1][0]),
    .write_enable  (zs_write[BANK1_WRITER][1][0]),
    .write_address (u_address),
    .write_data    ({lane_word[BANK1_LANE + 1], lane_word[BANK1_LANE]}),
    .write_mask    (zs_write_mask[BANK1_WRITER][0])
  );

  rop_sram u_zs_b1_h1 (
    .clock         (clk),
    .reset         (reset[RESET_SRAM + 3]),
    .scan_en       (scan_en),
    .read_enable   (beat_read[1]),
    .read_address  (beat_address),
    .read_data     (zs_read_data[1][1]),
    .write_enable  (zs_write[BANK1_WRITER][1][1]),
    .write_address (u_address),
    .write_data    ({lane_word[BANK1_LANE + 3], lane_word[BANK1_LANE + 2]}),
    .write_mask    (zs_write_mask[BANK1_WRITER][1])
  );

  // COLOR MACROS
  rop_sram u_color_b0_h0 (
    .clock         (clk),
    .reset         (reset[RESET_SRAM + 4]),
    .scan_en       (scan_en),
    .read_enable   (color_read[0][0]),
    .read_address  (color_read_address),
    .read_data     (color_read_data[0][0]),
    .write_enable  (color_write[0][0][0]),
    .write_address (u_address),
    .write_data    (color_write_data[0][0]),
    .write_mask    (color_write_mask[0][0])
  );

  rop_sram u_color_b0_h1 (
    .clock         (clk),
    .reset         (reset[RESET_SRAM + 5]),
    .scan_en       (scan_en),
    .read_enable   (color_read[0][1]),
    .read_address  (color_read_address),
    .read_data     (color_read_data[0][1]),
    .write_enable  (color_write[0][0][1]),
    .write_address (u_address),
    .write_data    (color_write_data[0][1]),
    .write_mask    (color_write_mask[0][1])
  );

  rop_sram u_color_b1_h0 (
    .clock         (clk),
    .reset         (reset[RESET_SRAM + 6]),
    .scan_en       (scan_en),
    .read_enable   (color_read[1][0]),
    .read_address  (color_read_address),
    .read_data     (color_read_data[1][0]),
    .write_enable  (color_write[BANK1_WRITER][1][0]),
    .write_address (u_address),
    .write_data    (color_write_data[BANK1_WRITER][0]),
    .write_mask    (color_write_mask[BANK1_WRITER][0])
  );

  rop_sram u_color_b1_h1 (
    .clock         (clk),
    .reset         (reset[RESET_SRAM + 7]),
    .scan_en       (scan_en),
    .read_enable   (color_read[1][1]),
    .read_address  (color_read_address),
    .read_data     (color_read_data[1][1]),
    .write_enable  (color_write[BANK1_WRITER][1][1]),
    .write_address (u_address),
    .write_data    (color_write_data[BANK1_WRITER][1]),
    .write_mask    (color_write_mask[BANK1_WRITER][1])
  );

  // RESOLVE
  rop_resolve u_resolve (
    .clock         (clk),
    .reset_first   (reset_first),
    .reset         (reset[RESET_RESOLVE]),
    .scan_en       (scan_en),
    .sweep_start   (sweep_start),
    .sweep_active  (sweep_active),
    .beat_address  (beat_address),
    .beat_read     (beat_read),
    .color_read    (color_read),
    .read_address  (color_read_address),
    .read_any      (read_any),
    .color_data    (color_read_data),
    .read_tag      (read_tag),
    .clear_color   (clear_color),
    .pix_ready     (e_pix_ready),
    .pix_valid     (e_pix_valid),
    .pix_data      (e_pix_data)
  );

  // QUERY AND MASK OUTPUTS
  rop_query u_query (
    .clock       (clk),
    .reset_first (reset_first),
    .reset       (reset[RESET_QUERY]),
    .scan_en     (scan_en),
    .d2_valid    (d2_valid),
    .d2_quad     (d2_quad),
    .d2_order    (d2_order),
    .d2_pass     (d2_pass),
    .occl_valid  (n_occl_valid),
    .occl_id     (n_occl_id),
    .occl_count  (n_occl_count)
  );

  rop_mask_out u_mask_out (
    .clock       (clk),
    .reset_first (reset_first),
    .reset       (reset[RESET_MASK]),
    .scan_en     (scan_en),
    .d2_quad     (d2_quad),
    .d2_beat     (d2_order.beat),
    .d2_pass     (d2_pass),
    .d2_covered  (d2_covered),
    .mask_valid  (e_mask_valid),
    .mask_data   (e_mask_data)
  );

endmodule
