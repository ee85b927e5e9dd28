include = ["signoff/turtledove_hdr.limits.toml"]

# Release 1.3: the layout of release 1.2 with the previous-code write of row 0
# held by a change in metal alone (eco/prev_code_hold.eco), proved against the
# RTL of release 1.3 and its synthesized netlist. Every file that it reads
# but the locked bench is rebuilt by make from the release trees, and the
# design's settings below are those of release 1.3, kept here rather than
# shared with the main line, so that no change there moves this verdict.
design = "designs/turtledove_hdr_release_1_3.json"

[vars]
tree = "build/release_1_3"
start = "build/release_1_2/build/turtledove_hdr"
layout = "$tree/build/turtledove_hdr_prev_code_hold"

[files]
synth = "$tree/build/turtledove_hdr/synth.v"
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

# the design's settings as released

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["$tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$tree/constraints/shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_1"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"
from_ns = "full_from_ns"
to_ns = "full_to_ns"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "register accesses are whole words, so the two low address bits are ignored, and bits 15:12 of each 16-bit pixel container carry no pixel data"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.xfer_ack", "u_reg_port.xfer_req"]
reason = "the four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_reset_pix.held", "u_reset_pix.meta"]
modes = ["func"]
reason = "asynchronous pixel reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_cfg.held", "u_reset_cfg.meta"]
modes = ["func"]
reason = "asynchronous configuration reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.xfer_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is loaded when the access is performed and held until the request falls; the port captures it only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_addr", "u_reg_port.xfer_wdata", "u_reg_port.xfer_we"]
reason = "address, data and direction are loaded only when a request starts and held without reset until the acknowledge; the register file uses them only after the synchronized request rises"
