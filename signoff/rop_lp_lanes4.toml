include = "signoff/rop.limits.toml"
name = "rop-lp-lanes4"
design = "designs/rop_lp_lanes4.json"

[files]
synth = "build/rop_lp/synth/rop.v"
def = "build/rop_lp_spare/final/rop.def"
gds = "build/rop_lp_spare/final/rop.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
