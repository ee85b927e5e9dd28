include = ["signoff/turtledove_hdr.limits.toml", "signoff/turtledove_hdr.common.toml"]

# Release 1.3: the layout of release 1.2 with the previous-code write of row 0
# held by a change in metal alone (eco/prev_code_hold.eco), proved against the
# RTL of release 1.3 and its synthesized netlist.
[vars]
start = "build/turtledove_hdr_1_2"
layout = "build/turtledove_hdr_prev_code_hold"

[files]
synth = "build/turtledove_hdr/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$start/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_frame_flop_0", "spare_frame_flop_1", "spare_frame_flop_2", "spare_frame_flop_3"]
reason = "the four spare flops of the change join leaf nets of the pixel clock's tree as new sinks, and the tree's cells, places and other sinks stay as they are"

# the change in metal alone, on the nets that its change file names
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

# The change file touches 51 nets: 11 bits of read_row, the 21 nets that it
# declares, the two shared nets that the macro's branches leave, the two that
# the new gates tap, two leaf nets of the clock tree, one tie net of the
# registers without reset and the 12 tie nets that the spares' inputs leave.
[[goal]]
figure = "nets_rerouted"
max = 51
