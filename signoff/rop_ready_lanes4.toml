include = "signoff/rop.limits.toml"
name = "rop-ready-lanes4"
design = "designs/rop_ready_lanes4.json"

[files]
synth = "build/rop_ready/synth/rop.v"
def = "build/rop_ready_spare/final/rop.def"
gds = "build/rop_ready_spare/final/rop.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
