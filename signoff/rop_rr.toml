include = "signoff/rop.limits.toml"
design = "designs/rop_rr.json"

# Release 1.9: release 1.6's function with the read rule, which makes a macro read only where its data is used,
# laid out afresh at 1.06 GHz in the base outline, with release 1.3's spare list placed and tied in the routed
# layout.
[vars]
layout_def = "build/rop_rr_spare/final/rop.def"

[files]
synth = "build/rop_rr/synth/rop.v"
def = "$layout_def"
gds = "build/rop_rr_spare/final/rop.gds"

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

# RELEASE 1.9 POWER GOAL
[[goal]]
figure = "power_mw"                 # 12% below release 1.6's 58.31 mW at TT on the workload
max = 51.3
