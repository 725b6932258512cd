source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(ROP_PICTURE_DEF)

# Cells and macros only; the grid and the wiring would hide them at this scale.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image {*}$hidden -width 640 $::env(ROP_PICTURE)
