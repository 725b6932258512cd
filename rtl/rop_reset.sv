// Reset register at the north edge and its pipelined tree of replicated flops.

module rop_reset #(
  parameter int COPIES = 8
) (
  input  logic              clock,
  input  logic              rst_n,
  output logic              reset_first,
  output logic [COPIES-1:0] reset
);

  localparam int BRANCHES = (COPIES + 7) / 8;

  logic [BRANCHES-1:0] reset_branch;

  // FIRST REGISTER
  always_ff @(posedge clock) begin
    reset_first <= ~rst_n;
  end

  // TREE
  always_ff @(posedge clock) begin
    reset_branch <= {BRANCHES{reset_first}};
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < COPIES; i++) begin
      reset[i] <= reset_branch[i / 8];
    end
  end

endmodule
