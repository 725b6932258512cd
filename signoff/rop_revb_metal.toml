include = "signoff/rop.limits.toml"
design = "designs/rop_metal.json"

# Release 1.4 of revision B: the base's metal-only change in release 1.3's routed layout of revision B. The base
# metal-only layout's final netlist is the reference of the equivalence proof.
[files]
synth = "build/rop_metal/final/rop.v"
def = "build/rop_revb_metal/final/rop.def"
gds = "build/rop_revb_metal/final/rop.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the reference netlist already holds the scan chains of the base; functional mode holds scan_en low, and the chains are compared by their order files and the shift simulation"

# RELEASE 1.3 AS THE START
# Only pins move between nets: every cell of 1.3, spares, fill and decap included, stays where it was. The
# change rewires M1 to M5 and V1 to V4. The frozen layers are the ones that must stand as 1.3 left them, so
# the table names the other layers: the command reads [frozen] layers as unchanged, and a list of the
# rewired layers fails on every new via.
[frozen]
start = "build/rop_revb_spare/final/rop.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_03_flop_0"]   # the new state register, a new sink of the state copy's gated clock net
reason = "release 1.4 is a metal-only change of release 1.3's routed layout: spare pins join functional nets and the new register joins the state copy's gated clock"

# REVISION B OUTLINE
[[goal]]
figure = "die_area_um2"             # 120.528 x 71.280 um, the base less a north strip of 15 rows
max = 8592

# METAL-ONLY TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
