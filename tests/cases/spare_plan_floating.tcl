# The spare plan with the AOI21's B input left out of its tie list, so that the stage's tie check must stop.
source flow/spare_plan.tcl
set index [lsearch -index 0 $spare_mix aoi21]
set spare_mix [lreplace $spare_mix $index $index {aoi21 AOI21x1_ASAP7_75t_L 1 {A1 1 A2 1}}]
