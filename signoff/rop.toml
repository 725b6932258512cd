include = "signoff/rop.limits.toml"
design = "design.json"

# CI reads the placed outline here, since its flow ends at placement.
[vars]
layout_def = "build/rop/final/rop.def"

[files]
synth = "build/rop/synth/rop.v"
def = "$layout_def"
gds = "build/rop/final/rop.gds"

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
