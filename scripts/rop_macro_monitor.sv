// Access counts of one macro: cycles with a read, a write, both or neither, and writes that change no bit.

module rop_macro_monitor (
  input  logic        clock,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic [63:0] stored_word
);

  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint both = 0;
  longint neither = 0;
  longint unchanged = 0;

  // Values are sampled before the edge, so stored_word is the word that the write replaces. An unknown
  // enable counts as no access, and a word with unknown bits as changed.
  always @(posedge clock) begin
    cycles++;
    if (read_enable === 1'b1) begin
      reads++;
    end
    if (write_enable === 1'b1) begin
      writes++;
      if (((write_data ^ stored_word) & write_mask) === 64'd0) begin
        unchanged++;
      end
    end
    if (read_enable === 1'b1 && write_enable === 1'b1) begin
      both++;
    end
    if (read_enable !== 1'b1 && write_enable !== 1'b1) begin
      neither++;
    end
  end

  final begin
    $display("ACCESS %m cycles %0d read %0d write %0d both %0d neither %0d unchanged_write %0d",
             cycles, reads, writes, both, neither, unchanged);
  end

endmodule

bind rop_sram rop_macro_monitor u_access_monitor (
  .clock        (clock),
  .read_enable  (u_macro.ren_in),
  .write_enable (u_macro.wen_in),
  .write_data   (u_macro.wdata_in),
  .write_mask   (u_macro.wmask_in),
  .stored_word  (u_macro.memory[u_macro.waddr_in])
);
