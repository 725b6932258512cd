include = "signoff/rop_fast.limits.toml"
name = "rop-fast-ready-lanes4"
design = "designs/rop_fast_ready_lanes4.json"

[files]
synth = "build/rop_fast_ready/synth/rop.v"
def = "build/rop_fast_ready_spare/final/rop.def"
gds = "build/rop_fast_ready_spare/final/rop.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
