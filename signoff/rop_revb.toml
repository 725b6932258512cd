include = "signoff/rop.limits.toml"
design = "design.json"

# The base's final scan-inserted netlist is the reference of the equivalence proof.
[files]
synth = "build/rop/final/rop.v"
def = "build/rop_revb/final/rop.def"
gds = "build/rop_revb/final/rop.gds"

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
reason = "the reference netlist already holds the base's scan chains; functional mode holds scan_en low, and the chains are compared by their order files and the shift simulation"

# The frozen logic is held to the base's scan-stitched netlist, from which revision B starts. The base's
# final netlist differs from it by the base's own repair, which rebuilt some gates.
[frozen]
start = "build/rop/place/rop_stitched.v"
keep = ["ports", "logic"]
reason = "revision B reuses the base's netlist; only placement, repair buffers and sizes, the clock tree, routing and fill are redone"

# REVISION B OUTLINE
[[goal]]
figure = "die_area_um2"             # 120.528 x 71.280 um, the base less a north strip of 15 rows
max = 8592
