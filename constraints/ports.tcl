# DRIVERS AND LOADS
# The block's timing views leave the driver out, since the level above counts its own (timing_view set).
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which is the clock edge itself until the
# tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST
set west_inputs [get_ports {w_quad_valid w_quad_data*}]
set west_outputs [get_ports w_quad_ready]
set_input_delay {*}$outside -max $port_budget(west) $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $port_budget(west) $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST MASKS
set mask_outputs [get_ports {e_mask_valid e_mask_data*}]
set_output_delay {*}$outside -max $port_budget(east_mask) $mask_outputs
set_output_delay {*}$outside -min 0 $mask_outputs

# EAST PIXELS
set pixel_inputs [get_ports e_pix_ready]
set pixel_outputs [get_ports {e_pix_valid e_pix_data*}]
set_input_delay {*}$outside -max $port_budget(east_pixel) $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max $port_budget(east_pixel) $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# NORTH
set north_inputs [get_ports {rst_n scan_en scan_in*}]
set north_outputs [get_ports {n_occl_valid n_occl_id* n_occl_count* scan_out*}]
set_input_delay {*}$outside -max $port_budget(north) $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $port_budget(north) $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
