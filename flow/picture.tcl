source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(ROP_PICTURE_DEF)
set kind [setting_from_env ROP_PICTURE_KIND placed]
set options {}

if {$kind eq "placed"} {
  # Macros, cells and the pins on M3 to M7; rails, vias and the grid would hide them at this scale.
  foreach option {Nets/Power Nets/Ground Instances/Physical/Welltap} {
    lappend options -display_option [list $option false]
  }
  foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
} elseif {$kind eq "routed"} {
  # Signal wiring over the cells; the M8 and M9 mesh would cover everything.
  foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
} elseif {$kind eq "congestion"} {
  # The congestion map comes from a global route of the final placement in this session.
  source $track_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -allow_congestion
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option [list {Heat Maps/Routing Congestion} true]
} else {
  error "unknown picture kind $kind"
}
save_image {*}$options -width 800 $::env(ROP_PICTURE)
