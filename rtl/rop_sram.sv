// One 128x64 depth/stencil or color macro with its read data register.

module rop_sram (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        clock_read;

  fakeregfile_128x64 u_macro (
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // READ DATA REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  rop_clock_gate u_gate_read (
    .clock       (clock),
    .enable      (read_pending),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_read)
  );

  always_ff @(posedge clock_read) begin
    read_data <= macro_data;
  end

endmodule
