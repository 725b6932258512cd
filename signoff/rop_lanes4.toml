include = "signoff/rop.limits.toml"
name = "rop-lanes4"
design = "designs/rop_lanes4.json"

[files]
synth = "build/rop/synth/rop.v"
def = "build/rop/final/rop.def"
gds = "build/rop/final/rop.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
