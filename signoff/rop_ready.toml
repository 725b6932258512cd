include = "signoff/rop.limits.toml"
design = "designs/rop_ready.json"

# Release 1.10 of the standard grade: release 1.9's function with w_quad_ready cleared at the first edge that
# samples rst_n low, laid out afresh at 1.06 GHz in the base outline, with release 1.3's spare list placed and tied
# in the routed layout.
[vars]
layout_def = "build/rop_ready_spare/final/rop.def"

[files]
synth = "build/rop_ready/synth/rop.v"
def = "$layout_def"
gds = "build/rop_ready_spare/final/rop.gds"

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
stage = "layout"
reason = "the scan chains are stitched after global placement; functional mode holds scan_en low"

# RELEASE 1.9 POWER GOAL, KEPT
[[goal]]
figure = "power_mw"                 # 12% below release 1.6's 58.31 mW at TT on the workload
max = 51.3
