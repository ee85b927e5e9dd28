include = ["signoff/turtledove_hdr.limits.toml", "signoff/turtledove_hdr.common.toml"]

[vars]
start = "build/release_1_2/build/turtledove_hdr"
layout = "build/turtledove_hdr_rehearsal"

[files]
synth = "$start/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$start/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# the rehearsal's own targets: a change in metal alone, on the nets it names
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6
