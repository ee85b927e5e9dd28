include = ["signoff/turtledove_hdr.limits.toml", "signoff/turtledove_hdr.common.toml"]

[vars]
layout = "build/turtledove_hdr"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
