include = "signoff/rop_fast.limits.toml"
design = "designs/rop_fast_ready.json"

# Release 1.10 of the speed grade in revision B: the base's scan-stitched netlist laid out in revision B's outline,
# with the same spare list. The base's final netlist, spares included, is the reference of the equivalence proof.
[files]
synth = "build/rop_fast_ready_spare/final/rop.v"
def = "build/rop_revb_fast_ready_spare/final/rop.def"
gds = "build/rop_revb_fast_ready_spare/final/rop.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_fast_func.sdc"]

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
reason = "the reference netlist already holds the base's scan chains; functional mode holds scan_en low, and the chains are compared by their order files and the shift simulation"

# The frozen logic is held to the base's scan-stitched netlist, from which revision B starts. The spare clusters
# come after routing in each outline and are left out.
[frozen]
start = "build/rop_fast_ready/place/rop_stitched.v"
keep = ["ports", "logic"]
except = ["spare_*"]
reason = "revision B reuses the base's netlist; only placement, repair buffers and sizes, the clock tree, routing, fill and the spare clusters are redone"

# REVISION B OUTLINE
[[goal]]
figure = "die_area_um2"             # 120.528 x 71.280 um, the base less a north strip of 15 rows
max = 8592

# RELEASE 1.7 POWER GOAL, KEPT
[[goal]]
figure = "power_mw"                 # 75% of release 1.5's 90.97 mW at TT on the workload
max = 68.2
