// Clock gate wrapper over the kit's integrated clock gate cell.

module rop_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clock
);

  logic open_gate;

  // Reset opens the gate, so that flops behind it take their reset values.
  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule
