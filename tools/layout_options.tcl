# Options of laypnr's own, beyond OpenROAD's, that the stage scripts in flow/ take through variables.
# flow/settings.tcl sources this file when layout.mk names it (ROP_TOOL_OPTIONS).

# repair_timing -hold: bring every end up to the hold margin, and pad no end that already meets it
set hold_repair_options {-hold_missed_only}
