proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DESIGN
set design_name rop
set revision [setting_from_env ROP_REVISION base]   ;# base or revb
set build_dir [setting_from_env ROP_BUILD_DIR build/rop]
set netlist_file [setting_from_env ROP_NETLIST build/rop/synth/rop.v]
set sizing_netlist [setting_from_env ROP_SIZING_NETLIST $netlist_file]   ;# synthesized netlist that sets the outline
set sdc_file [setting_from_env ROP_SDC constraints/rop_func.sdc]
set shift_sdc_file [setting_from_env ROP_SHIFT_SDC constraints/rop_shift.sdc]
set grade [setting_from_env ROP_GRADE standard]       ;# standard, lp or rr (1.06 GHz), fast, fast_lp or fast_ready (1.2 GHz)
set module_area_file [setting_from_env ROP_MODULE_AREAS build/rop/synth/cells_by_module.txt]
set thread_count [setting_from_env NUM_THREADS 8]
if {$thread_count > 8} {
  set thread_count 8
}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach corner {SS TT FF} {
  set corner_libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend corner_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend corner_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
set slow_libs $corner_libs(SS)
set macro_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set rc_script $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set track_script $platform_dir/openRoad/make_tracks.tcl

# New cells stay out of SLVT so that the synthesized Vt mix holds its share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# FLOORPLAN
set site asap7sc7p5t
set aspect_ratio 1.6                 ;# die width over height
set target_utilization 49.0          ;# percent of the free core area, base outline
set revb_strip_share 9.0             ;# percent of the free core area taken by the north strip
set revb_target_utilization 54.0     ;# percent of revision B's free core area at the start
# The compact slot of release 1.8: at most this die area at the same aspect ratio, laid out from release 1.6's
# base netlist, whose synthesized cells then fill about 60% of its free core area at the start.
set compact_die_area 8000.0          ;# um2
set compact_target_utilization 61.0  ;# percent of the compact outline's free core area at the start
set region_tolerance 10.0            ;# points around the target for each region
set utilization_tolerance 2.0        ;# points around the target, whole core
set core_margin 2.16                 ;# die to core on every side, a multiple of M4 and row pitch
set core_width ""                    ;# fixed core size in um once frozen, else derived
set core_height ""

set macro_master fakeregfile_128x64
set macro_wrapper rop_sram
set macro_halo 2.0
set pair_order {zs_b0 color_b0 zs_b1 color_b1}   ;# back-to-back pairs, west to east
# Four pairs take 83 um of a core that is 117 um wide at the first synthesis,
# so a channel may be as narrow as 4 um (8 um between facing macros).
set min_channel 4.0                  ;# least gap beside a macro pin edge, halo excluded
set pin_track_clearance 0.008        ;# least distance from an M5 track to a macro pin

# Hold buffers on the macro inputs are placed beside each pin edge.
set macro_input_pins 146
set hold_buffers_per_input 5
set hold_buffer_area 0.0875          ;# BUFx2 footprint

# Regions run west to east: west band, then the gaps ZS0|C0, C0|ZS1 and ZS1|C1
# with the band above each, then the east band, parted at the seams of the
# pairs. The weights spread each module's cells over the regions.
set region_weights {
  rop_input       {1 0 0 0 0}
  rop_coverage    {1 0 0 0 0}
  rop_plane       {1 0 0 0 0}
  rop_lane        {1 1 1 1 0}
  rop_forward     {0 1 0 1 0}
  rop_tag         {0 1 0 1 0}
  rop_writer      {0 1 1 1 1}
  rop_resolve     {0 1 1 1 1}
  rop_sram        {1 2 2 2 1}
  rop_mask_out    {0 0 0 0 1}
  rop_query       {1 1 1 1 1}
  rop_reset       {1 1 1 1 1}
  rop_clock_gate  {1 1 1 1 1}
  rop             {1 1 1 1 1}
}
# Used until synthesis gives its area by module.
set default_region_shares {0.25 0.22 0.20 0.22 0.11}

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set side_pin_layers {M4 M6}          ;# west and east
set north_pin_layers {M5 M7}
set pin_edge_margin 2.0              ;# pins keep this far from the core corners
set north_group_pitch 0.48
set compact_north_reference_width 120.528   ;# um, the base's die, whose north pin order the compact outline keeps

# POWER
# M6 and M8 both run east to west, so the M8 straps sit in the gaps between
# the M6 pairs and reach M5 through stacked vias at each crossing.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m8_strap {width 1.6 spacing 1.1 pitch 5.4 offset 2.005}
set m9_strap {width 1.6 spacing 1.1 pitch 5.4 offset 2.0}
set m5_m8_cut_pitch 0.078
set m5_m8_cut_rows 6                 ;# a longer M6 landing breaks its 0.64 um width limit
set m8_m9_cut_pitch 0.114
set supply_pin_layer M9

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
# Routability-driven placement (ROP_PLACE_ROUTABILITY=1, release 1.10's compact layout): the placer swells
# cells where its estimate of the global routes passes 0.9 of capacity. At its default aim of 1.0 it made no
# room in that layout, whose estimate topped out at 0.974, while the router found 47 gcell edges over its
# adjusted capacity, most where wiring crosses a macro pair on M6 alone (run r35).
set place_options {}
if {[setting_from_env ROP_PLACE_ROUTABILITY 0]} {
  set place_options {-routability_driven -routability_target_rc_metric 0.9}
}
set scan_chain_count 16
set scan_enable_max_fanout 64        ;# scan_en loads per driver after repair

# CLOCK TREE
# The tree is built from the flow's constraints, in which scan_en is free, so
# that hold repair sees the shift paths as well as the functional ones.
set flow_sdc_file [setting_from_env ROP_FLOW_SDC constraints/rop_flow.sdc]
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 25                ;# ps; sign-off holds port registers within 47 ps (5%) of the mean
set clock_max_slew 55                ;# ps at SS; the limit is 60 ps at TT
set clock_tree_options {}
set clock_root_port_reach 0          ;# um from the clock port, 0 leaves the root buffer where the tree builder put it
# Planned offset of the macro clock pins from the tree's mean flop arrival at SS (ps, negative is earlier).
# The macros need 50 ps of hold at every input pin, and in release 1.0 their input paths had over 180 ps
# of setup slack at SS. After the tree is built, each macro's two clock pins get a buffer of their own,
# fed through a small buffer from the latest net of the ungated tree that brings them at least this early.
set macro_clock_offset -50
set macro_clock_buffer_delay 70      ;# ps at SS, first guess for the two buffers and their wires
set macro_tap_buffer BUFx4_ASAP7_75t_L
set clock_tap_reach 40               ;# um from a macro clock buffer to the driver of its net
set clock_tap_reach_limit 0          ;# um to which the search widens when no net in reach is early enough
set flop_move_limit 5                ;# ps at SS that a flop may move when the macros join the tree,
                                     ;# well inside the 10 ps that revision B may stand from the base
# A clock gate of the RTL's own drives each macro clock pin in release 1.6. The RTL names the smallest gate,
# whose 25 fF macro pin load gave 133 ps and a 311 ps slew at SS, so the tree stage puts in a stronger one.
set macro_gate_cell ICGx5_ASAP7_75t_L
set macro_gate_delay 80              ;# ps at SS, first guess for the small buffer, its wire and the gate

# REPAIR
set setup_margin 10                  ;# ps at SS
set hold_margin 8                    ;# ps at FF
# Detailed routing and extraction took up to 6 ps off the hold slack of global routing (run r10), and
# hold at a top is a few ps worse than in the block alone, so repair on global routes keeps more in hand.
set route_hold_margin 12             ;# ps at FF
set hold_buffer_limit 30             ;# percent of the cells
# Options of the router's own are kept with the tools and read from there.
set hold_repair_options {}
set tool_options [setting_from_env ROP_TOOL_OPTIONS ""]
if {$tool_options ne ""} {
  source $tool_options
}
# The stages that repair hold stop without them, since the result would not be the documented one.
proc require_tool_options {} {
  if {$::tool_options eq ""} {
    error "ROP_TOOL_OPTIONS names no file of the router's own options; hold repair would pad beyond its margin"
  }
}
# The kit's hold buffers give about twice the delay of BUFx4 on the same area (35 ps at FF for HB4xp67,
# against 19 ps). dont_use_cells bars every *xp* cell, so they are freed for hold repair alone, in RVT,
# the slowest flavor of the three.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Revision B and the compact outline keep the base's logic, so their setup repair sizes and buffers but
# rebuilds no gates.
set setup_repair_options {}
if {$revision in {revb compact}} {
  set setup_repair_options {-skip_pin_swap}
}

# ROUTING
# Each threshold voltage has its own fillers, and rows are filled next to cells of every flavor.
set fill_cells {}
foreach flavor {L R SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavor
  }
}
set route_layer_adjustment 0.25

# SPEED GRADE
# Near three macros the fast tree had no net early enough within 40 um, and the earliest in reach brought
# their clock pins 50 to 55 ps after the flops (run r21), so the fast grade widens the search. Its hold
# slack after routing was 5.8 ps at sign-off, against 8.0 ps in the standard grade, so repair on global
# routes keeps more in hand.
if {$grade eq "fast"} {
  set clock_tap_reach_limit 80
  set route_hold_margin 14
} elseif {$grade in {lp rr}} {
  # The macro gates put about 100 ps between a tap and its macro pins, so only the root net of the tree is
  # early enough for some macros, and its added load moved a flop by 6.4 ps (run r25).
  set clock_tap_reach_limit 80
  # Release 1.9's revision B tree put its root buffer beyond 80 um of the east gates of u_color_b1_h1, which
  # then fell back to a level-2 net at 111.3 ps, 0.2 ps after the mean flop arrival (run r31), as release
  # 1.7's did (run r27). The search reaches 90 um, as in that grade.
  if {$grade eq "rr"} {
    set clock_tap_reach_limit 90
  }
  set flop_move_limit 8
  # Revision B's tree came out one level shallower than the base's with the tree builder's own clusters,
  # 17.9 ps earlier at SS (run r25). With clusters of 24 sinks it has the base's depth and arrival.
  if {$revision eq "revb"} {
    set clock_tree_options {-sink_clustering_size 24}
  }
  # In release 1.9 the tree builder put revision B's root buffer 57 um from the clock port, against 21 um in
  # the base, and revision B's registers came 23.6 ps after the base's at SS on extracted wiring (run r31).
  # The root buffer moves to the base's distance, as in release 1.7, and the clusters of 24 sinks stay: with
  # the tree builder's own clusters the earliest port register still came 11.1 ps after the base's.
  if {$grade eq "rr" && $revision eq "revb"} {
    set clock_root_port_reach 21
  }
} elseif {$grade in {fast_lp fast_ready}} {
  # Release 1.6's gated macro clocks at the speed grade's period (release 1.7): the fast grade's hold margin on
  # global routes, and release 1.6's flop move and revision B tree clusters, for the same causes as in those
  # grades. The root buffer stood 80.0 um from the east gate of u_color_b1_h1, so at 80 um its second pass fell
  # back to a level-2 net 36 ps later (run r27), and the search reaches 90 um.
  set clock_tap_reach_limit 90
  set route_hold_margin 14
  set flop_move_limit 8
  # The tree builder put revision B's root buffer 38.0 um from the clock port, against 20.6 um in the base,
  # and the port's weak driver took 8.1 ps more to reach it, so revision B's latest port register came
  # 10.3 ps after the base's (run r27). The root buffer now moves to the base's distance. With 1.6's clusters
  # of 24 sinks the tree then kept 20 ps of skew against the base's 11, and the earliest port register came
  # 10.3 ps before the base's, so revision B keeps the tree builder's own clusters, as in release 1.5.
  if {$revision eq "revb"} {
    set clock_root_port_reach 21
  }
  # Release 1.10's speed grade takes release 1.7's settings, but its revision B tree came out a level deeper than
  # its base's with the tree builder's own clusters (path depth 6 to 7 against 5 to 7), so that its registers came
  # 10.4 ps after the base's at SS on extracted wiring and the earliest port register 17.4 ps after (run r33).
  # With release 1.6's clusters of 24 sinks the tree has the base's depth, and every arrival lies within 7.8 ps
  # of the base's at each corner.
  if {$grade eq "fast_ready" && $revision eq "revb"} {
    set clock_tree_options {-sink_clustering_size 24}
  }
} elseif {$grade ne "standard"} {
  error "unknown speed grade $grade"
}
