include = ["signoff/turtledove_hdr.limits.toml", "signoff/turtledove_hdr.common.toml"]

[vars]
start = "build/turtledove_hdr"
layout = "build/turtledove_hdr_rehearsal"

[files]
synth = "$start/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$start/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
