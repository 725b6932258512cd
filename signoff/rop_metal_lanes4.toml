include = "signoff/rop.limits.toml"
name = "rop-metal-lanes4"
design = "designs/rop_metal_lanes4.json"

[files]
synth = "build/rop_metal/synth/rop.v"
def = "build/rop_metal/final/rop.def"
gds = "build/rop_metal/final/rop.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
