include = ["signoff/turtledove_hdr_4k.limits.toml"]

# Release 2.0, the derivative for frames up to 4,096 x 2,160. Every file
# that it reads but the locked testbench is rebuilt by make from the release
# commit's own tree: its RTL, constraints, synthesis and layout.
design = "designs/turtledove_hdr_release_2_0.json"

[vars]
tree = "build/release_2_0"
layout = "$tree/build/turtledove_hdr_4k"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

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

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "register accesses are whole words, so the two low address bits are ignored, and bits 15:12 of each 16-bit pixel container carry no pixel data"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.xfer_ack", "u_core.u_reg_port.xfer_req"]
reason = "the four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_core.u_reset_pix.held", "u_core.u_reset_pix.meta"]
modes = ["func"]
reason = "asynchronous pixel reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_core.u_reset_cfg.held", "u_core.u_reset_cfg.meta"]
modes = ["func"]
reason = "asynchronous configuration reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.xfer_rdata"]
to = ["u_core.u_reg_port.reg_rdata"]
reason = "read data is loaded when the access is performed and held until the request falls; the port captures it only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_port.xfer_addr", "u_core.u_reg_port.xfer_wdata", "u_core.u_reg_port.xfer_we"]
reason = "address, data and direction are loaded only when a request starts and held without reset until the acknowledge; the register file uses them only after the synchronized request rises"

# released cases in range on both designs that the twelve runs leave out
[[extra_bench]]
top = "tb_4k"
files = ["tb/axi_dram_model.sv", "tb/axi_burst_bounds.sv", "tb/tb_turtledove_hdr_4k.sv"]
plusargs = ["+test=workload", "+test=tall", "+test=backpressure +seed=1"]

[power]
workload = "test=workload_4k"
from_ns = "full_from_ns"
to_ns = "full_to_ns"
