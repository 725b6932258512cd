include = "signoff/rop.limits.toml"
name = "rop-eco-lanes4"
design = "designs/rop_eco_lanes4.json"

[files]
synth = "build/rop_eco/synth/rop.v"
def = "build/rop_eco/final/rop.def"
gds = "build/rop_eco/final/rop.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
