source flow/settings.tcl
set_thread_count $thread_count

# One corner a session: with several loaded, a fast view takes slow delays.
set corner [setting_from_env ROP_VIEW_CORNER SS]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib

read_db $build_dir/final/rop.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file
read_spef $build_dir/final/rop.spef

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name rop_[string tolower $corner] $view_dir/rop_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rop.lef
}
