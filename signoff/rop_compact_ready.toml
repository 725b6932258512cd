include = "signoff/rop.limits.toml"
design = "designs/rop_ready.json"

# Release 1.10 in the compact outline: release 1.10's base scan-stitched netlist laid out in release 1.8's compact
# slot, with the same spare list. Release 1.10's base final netlist, spares included, is the reference of the
# equivalence proof.
[files]
synth = "build/rop_ready_spare/final/rop.v"
def = "build/rop_compact_ready_spare/final/rop.def"
gds = "build/rop_compact_ready_spare/final/rop.gds"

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

# The frozen logic is held to release 1.10's base scan-stitched netlist, from which the compact layout starts. The
# spare clusters come after routing and are left out.
[frozen]
start = "build/rop_ready/place/rop_stitched.v"
keep = ["ports", "logic"]
except = ["spare_*"]
reason = "the compact outline reuses release 1.10's base netlist; only placement, repair buffers and sizes, the clock tree, routing, fill and the spare clusters are redone"

# COMPACT OUTLINE
[[goal]]
figure = "die_area_um2"             # 112.752 x 70.470 um, the top's compact slot of at most 8,000 um2
max = 8000

# RELEASE 1.9 POWER GOAL, KEPT
[[goal]]
figure = "power_mw"                 # 12% below release 1.8's 57.88 mW at TT on the workload
max = 50.9
