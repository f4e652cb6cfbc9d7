# ------------------------------------------------------------------------
# tosb.toml  Sign-off configuration of the operand staging buffer
# ------------------------------------------------------------------------
include = ["signoff/tosb.limits.toml", "signoff/tosb.block.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/tosb/synth/tosb.v"
odb   = "build/tosb/final/tosb.odb"
gds   = "build/tosb/final/tosb.gds"
