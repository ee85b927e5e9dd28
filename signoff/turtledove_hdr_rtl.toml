include = ["signoff/turtledove_hdr.limits.toml", "signoff/turtledove_hdr.common.toml"]

# the RTL of release 1.3 laid out again by the whole flow, as a respin would start
[vars]
layout = "build/turtledove_hdr"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
