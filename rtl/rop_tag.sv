// Pixel tags of both banks in flops, with one read port and a clear in one cycle.

module rop_tag
  import rop_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         clear,

  input  logic                         read_enable,
  input  logic [ADDRESS_BITS-1:0]      read_address,
  output logic [1:0][1:0]              read_tag,

  input  logic [GROUPS-1:0]            write_enable,
  input  logic [GROUPS-1:0]            write_bank,
  input  logic [ADDRESS_BITS-1:0]      write_address,
  input  logic [GROUPS-1:0][1:0]       write_value
);

  localparam int ROWS = 8;
  localparam int ROW_WORDS = WORDS / ROWS;

  logic [1:0][ROWS-1:0][ROW_WORDS-1:0][1:0] tags;
  logic                                     clock_read;

  // STORAGE, GATED BY ROW
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [ROW_WORDS-1:0][1:0] row_tags;
      logic [GROUPS-1:0]         port_hit;
      logic                      row_write;
      logic                      clock_row;

      for (genvar g = 0; g < GROUPS; g++) begin : g_port
        assign port_hit[g] = write_enable[g] & (write_bank[g] == 1'(b)) & (write_address[6:4] == 3'(r));
      end

      assign row_write = |port_hit;

      rop_clock_gate u_gate_row (
        .clock       (clock),
        .enable      (row_write | clear),
        .reset       (reset),
        .scan_en     (scan_en),
        .gated_clock (clock_row)
      );

      always_ff @(posedge clock_row) begin
        for (int c = 0; c < ROW_WORDS; c++) begin
          if (reset | clear) begin
            row_tags[c] <= TAG_CLEARED;
          end else begin
            for (int g = 0; g < GROUPS; g++) begin
              if (port_hit[g] & (write_address[3:0] == 4'(c))) begin
                row_tags[c] <= write_value[g];
              end
            end
          end
        end
      end

      assign tags[b][r] = row_tags;
    end
  end

  // READ
  rop_clock_gate u_gate_read (
    .clock       (clock),
    .enable      (read_enable),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_read)
  );

  always_ff @(posedge clock_read) begin
    for (int b = 0; b < 2; b++) begin
      read_tag[b] <= tags[b][read_address[6:4]][read_address[3:0]];
    end
  end

endmodule
