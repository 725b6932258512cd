include = "signoff/rop_fast.limits.toml"
design = "designs/rop_fast.json"

# Release 1.5: release 1.4's function, synthesized and laid out afresh at 1.2 GHz in the base outline, with
# release 1.3's spare list placed and tied in the routed layout. CI reads the placed outline here.
[vars]
layout_def = "build/rop_fast_spare/final/rop.def"

[files]
synth = "build/rop_fast/synth/rop.v"
def = "$layout_def"
gds = "build/rop_fast_spare/final/rop.gds"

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
stage = "layout"
reason = "the scan chains are stitched after global placement; functional mode holds scan_en low"
