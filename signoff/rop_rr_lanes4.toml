include = "signoff/rop.limits.toml"
name = "rop-rr-lanes4"
design = "designs/rop_rr_lanes4.json"

[files]
synth = "build/rop_rr/synth/rop.v"
def = "build/rop_rr_spare/final/rop.def"
gds = "build/rop_rr_spare/final/rop.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
