include = "signoff/rop.limits.toml"
design = "design.json"

[files]
synth = "build/rop/synth/rop.v"
def = "build/rop/final/rop.def"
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
