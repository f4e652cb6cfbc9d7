# ------------------------------------------------------------------------
# tosb.toml  Sign-off configuration of the operand staging buffer
# ------------------------------------------------------------------------
include = "signoff/tosb.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tosb/synth/tosb.v"
odb   = "build/tosb/final/tosb.odb"
gds   = "build/tosb/final/tosb.gds"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
