// Simulation model of the kit's 128x64 register file macro (1R1W, bit write mask).

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] stored;
  logic [63:0] written;
  logic        collision;
  logic [63:0] collision_word;

  assign stored = memory[raddr_in];
  assign written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  assign collision = wen_in & (waddr_in == raddr_in);

  // A read of the word written on the same edge has no defined data in the
  // macro. The model returns a word equal to neither the old nor the new
  // contents, so that a design that uses it fails in two-state simulators too.
  assign collision_word = (written == ~stored) ? (stored ^ 64'd1) : ~stored;

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written;
    end
  end

  // READ
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= collision ? collision_word : stored;
    end
  end

endmodule
