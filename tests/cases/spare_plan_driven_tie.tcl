# The spare plan with the flop's QN in its tie list, so that the stage wires each spare flop's output onto
# its cluster's high tie net. The tie cell then shares the net with a live driver of 12 loads.
source flow/spare_plan.tcl
set index [lsearch -index 0 $spare_mix flop]
set spare_mix [lreplace $spare_mix $index $index {flop SDFHx1_ASAP7_75t_L 1 {CLK 0 D 0 SE 0 SI 0 QN 1}}]
