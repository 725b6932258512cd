# Mutants of release 1.10's ready clear, for the reset checks of release 1.10's bench. Each 'run' names plusargs of
# designs/rop_ready.json and designs/rop_fast_ready.json, tried in order until one fails. Dropping reset_first from
# the clear is not listed: with rst_n low for the four edges that the specification asks, ~rst_n and the reset tree
# cover every edge that reset_first covers, so that mutant is equivalent.

mutant ready_clear_late
run +test=reset_clear,reset,reset_ready,mask_reset,order_reset,scan_shift
file rtl/rop_input.sv
line assign ready_clear = ~rst_n | reset_first | reset;
into assign ready_clear = reset_first | reset;

mutant ready_clear_rst_n_only
run +test=reset_clear,reset,reset_ready,mask_reset,order_reset,scan_shift
file rtl/rop_input.sv
line assign ready_clear = ~rst_n | reset_first | reset;
into assign ready_clear = ~rst_n | reset_first;

mutant ready_clear_inverted
run +test=reset_clear,reset,reset_ready,mask_reset,order_reset,scan_shift
file rtl/rop_input.sv
line assign ready_clear = ~rst_n | reset_first | reset;
into assign ready_clear = rst_n | reset_first | reset;

mutant ready_rst_n_tied_high
run +test=reset_clear,reset,reset_ready,mask_reset,order_reset,scan_shift
file rtl/rop.sv
line     .rst_n              (rst_n),
into     .rst_n              (1'b1),

mutant ready_rst_n_from_tree
run +test=reset_clear,reset,reset_ready,mask_reset,order_reset,scan_shift
file rtl/rop.sv
line     .rst_n              (rst_n),
into     .rst_n              (~reset_first),
