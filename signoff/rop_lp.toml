include = "signoff/rop.limits.toml"
design = "designs/rop_lp.json"

# Release 1.6: release 1.4's function with a clock gate on each macro clock pin, laid out afresh at 1.06 GHz in
# the base outline, with release 1.3's spare list placed and tied in the routed layout. CI reads the placed
# outline here.
[vars]
layout_def = "build/rop_lp_spare/final/rop.def"

[files]
synth = "build/rop_lp/synth/rop.v"
def = "$layout_def"
gds = "build/rop_lp_spare/final/rop.gds"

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

# RELEASE 1.6 POWER GOAL
[[goal]]
figure = "power_mw"                 # 20% below release 1.4's 80.41 mW at TT on the workload
max = 64.3
