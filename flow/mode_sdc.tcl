source flow/settings.tcl
set_thread_count $thread_count

# Both corners, as in the flow, so that the port budgets take the same reference register.
source flow/read_corners.tcl

# One mode a session, since both modes define the same clock.
set mode [setting_from_env ROP_VIEW_MODE func]
read_db $build_dir/final/rop.odb
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]

set view_dir $build_dir/views
file mkdir $view_dir
write_sdc $view_dir/rop_$mode.sdc
