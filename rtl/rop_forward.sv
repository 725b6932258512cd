// Beat slots from S2 to D2, forward hit flags and the operand select of T.

module rop_forward
  import rop_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset,
  input  logic                              scan_en,

  // S1 slot and the tags read for it
  input  logic                              s1_valid,
  input  logic                              s1_quad,
  input  order_t                            s1_order,
  input  logic [ADDRESS_BITS-1:0]           s1_address,
  input  logic [GROUPS-1:0]                 s1_bank,
  input  logic                              s1_back,
  input  logic [1:0][1:0]                   read_tag,

  // operand select, one registered copy per lane and per writer
  output logic [LANES-1:0][SOURCES-1:0]     lane_select,
  output logic [GROUPS-1:0][SOURCES-1:0]    writer_select,
  output logic [GROUPS-1:0][1:0]            s2_tag,

  // slots downstream
  output logic                              s2_quad,
  output logic                              s2_back,
  output logic                              t_quad,
  output logic [GROUPS-1:0]                 t_bank,
  output logic                              u_quad,
  output logic [ADDRESS_BITS-1:0]           u_address,
  output logic [GROUPS-1:0]                 u_bank,
  output logic                              d1_quad,
  output logic                              d2_valid,
  output logic                              d2_quad,
  output order_t                            d2_order
);

  logic                           s2_valid;
  order_t                         s2_order;
  logic [ADDRESS_BITS-1:0]        s2_address;
  logic [GROUPS-1:0]              s2_bank;
  logic                           t_valid;
  order_t                         t_order;
  logic [ADDRESS_BITS-1:0]        t_address;
  logic                           u_valid;
  order_t                         u_order;
  logic                           d1_valid;
  order_t                         d1_order;
  logic [ADDRESS_BITS-1:0]        d1_address;
  logic [GROUPS-1:0]              d1_bank;
  logic [GROUPS-1:0][SOURCES-1:0] select_next;
  logic [GROUPS-1:0][1:0]         tag_next;
  logic                           clock_select;

  // SLOT VALIDS
  always_ff @(posedge clock) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_quad <= 1'b0;
      t_valid <= 1'b0;
      t_quad <= 1'b0;
      u_valid <= 1'b0;
      u_quad <= 1'b0;
      d1_valid <= 1'b0;
      d1_quad <= 1'b0;
      d2_valid <= 1'b0;
      d2_quad <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_quad <= s1_quad;
      t_valid <= s2_valid;
      t_quad <= s2_quad;
      u_valid <= t_valid;
      u_quad <= t_quad;
      d1_valid <= u_valid;
      d1_quad <= u_quad;
      d2_valid <= d1_valid;
      d2_quad <= d1_quad;
    end
  end

  // SLOT FIELDS
  always_ff @(posedge clock) begin
    s2_order <= s1_order;
    s2_address <= s1_address;
    s2_bank <= s1_bank;
    s2_back <= s1_back;
    t_order <= s2_order;
    t_address <= s2_address;
    t_bank <= s2_bank;
    u_order <= t_order;
    u_address <= t_address;
    u_bank <= t_bank;
    d1_order <= u_order;
    d1_address <= u_address;
    d1_bank <= u_bank;
    d2_order <= d1_order;
  end

  // HIT FLAGS
  // The beat in S1 is compared with the beats in T, U and D1. In its T cycle
  // those results sit in the U register, D1 and D2, and the youngest wins. Bank
  // and address are both compared, because with four lanes the two pixels of a
  // column share an address.
  for (genvar g = 0; g < GROUPS; g++) begin : g_hit
    logic hit_u;
    logic hit_d1;
    logic hit_d2;
    logic miss;
    logic cleared;

    assign hit_u = t_quad & (t_address == s1_address) & (t_bank[g] == s1_bank[g]);
    assign hit_d1 = u_quad & (u_address == s1_address) & (u_bank[g] == s1_bank[g]);
    assign hit_d2 = d1_quad & (d1_address == s1_address) & (d1_bank[g] == s1_bank[g]);
    assign miss = ~hit_u & ~hit_d1 & ~hit_d2;
    assign tag_next[g] = read_tag[s1_bank[g]];
    assign cleared = tag_next[g] == TAG_CLEARED;

    assign select_next[g][SOURCE_U] = hit_u;
    assign select_next[g][SOURCE_D1] = ~hit_u & hit_d1;
    assign select_next[g][SOURCE_D2] = ~hit_u & ~hit_d1 & hit_d2;
    assign select_next[g][SOURCE_BANK0] = miss & ~cleared & ~s1_bank[g];
    assign select_next[g][SOURCE_BANK1] = miss & ~cleared & s1_bank[g];
    assign select_next[g][SOURCE_CLEAR] = miss & cleared;
  end

  // SELECT REGISTERS
  // Each lane and writer has its own copy, which keeps the fanout of the
  // select off the two-cycle loop.
  rop_clock_gate u_gate_select (
    .clock       (clock),
    .enable      (s1_quad),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_select)
  );

  always_ff @(posedge clock_select) begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] <= select_next[l / 4];
    end
    writer_select <= select_next;
    s2_tag <= tag_next;
  end

endmodule
