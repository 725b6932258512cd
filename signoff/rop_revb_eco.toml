include = "signoff/rop.limits.toml"
design = "designs/rop_eco.json"

# Release 1.2 of revision B: the same hand patch in release 1.1's routed layout of revision B. The base
# ECO's final scan-inserted netlist is the reference of the equivalence proof.
[files]
synth = "build/rop_eco/final/rop.v"
def = "build/rop_revb_eco/final/rop.def"
gds = "build/rop_revb_eco/final/rop.gds"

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
reason = "the reference netlist already holds the base ECO's scan chains; functional mode holds scan_en low, and the chains are compared by their order files and the shift simulation"

# RELEASE 1.1 AS THE START
[frozen]
start = "build/rop_revb/final/rop.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "u_coverage.sample_disable[0]$_SDFF_PP0_",   # the mask's four registers are new sinks of the state copy's
  "u_coverage.sample_disable[1]$_SDFF_PP0_",   # gated clock net; the tree's cells, places and other sinks stay
  "u_coverage.sample_disable[2]$_SDFF_PP0_",
  "u_coverage.sample_disable[3]$_SDFF_PP0_",
]
reason = "release 1.2 is a hand patch of release 1.1's routed layout: new cells in free sites, no 1.1 cell moved"

# REVISION B OUTLINE
[[goal]]
figure = "die_area_um2"             # 120.528 x 71.280 um, the base less a north strip of 15 rows
max = 8592

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
