include = "signoff/rop.limits.toml"
design = "designs/rop_ready.json"

# Release 1.10 of revision B: release 1.10's base scan-stitched netlist laid out in revision B's outline, with the
# same spare list. Release 1.10's base final netlist, spares included, is the reference of the equivalence proof.
[files]
synth = "build/rop_ready_spare/final/rop.v"
def = "build/rop_revb_ready_spare/final/rop.def"
gds = "build/rop_revb_ready_spare/final/rop.gds"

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
reason = "the reference netlist already holds release 1.10's base scan chains; functional mode holds scan_en low, and the chains are compared by their order files and the shift simulation"

# The frozen logic is held to release 1.10's base scan-stitched netlist, from which revision B starts. The spare
# clusters come after routing in each outline and are left out.
[frozen]
start = "build/rop_ready/place/rop_stitched.v"
keep = ["ports", "logic"]
except = ["spare_*"]
reason = "revision B reuses release 1.10's base netlist; only placement, repair buffers and sizes, the clock tree, routing, fill and the spare clusters are redone"

# REVISION B OUTLINE
[[goal]]
figure = "die_area_um2"             # 120.528 x 71.280 um, the base less a north strip of 15 rows
max = 8592

# RELEASE 1.9 POWER GOAL, KEPT
[[goal]]
figure = "power_mw"                 # 12% below release 1.6's 58.06 mW at TT on the workload
max = 51.0
