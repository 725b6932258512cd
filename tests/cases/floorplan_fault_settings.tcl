source flow/settings.tcl
set signal_layers M2-M9
