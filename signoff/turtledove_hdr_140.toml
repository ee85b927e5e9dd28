include = ["signoff/turtledove_hdr_140.limits.toml"]

# The speed grade: the 1080p part at 140 MHz, turtledove_hdr at its 1080p
# parameters inside a top with the same ports.
design = "designs/turtledove_hdr_140.json"

[vars]
layout = "build/turtledove_hdr_140"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# the released workload, throughput and malformed runs at the released
# latencies, and the throughput frames at a read latency of 112 cycles
[[extra_bench]]
top = "tb"
files = ["tb/axi_dram_model_140.sv", "tb/tb_turtledove_hdr_140.sv"]
plusargs = ["+test=workload", "+test=throughput", "+test=throughput_140_margin",
            "+test=malformed +verilator+rand+reset+2 +verilator+seed+4 +pix_reset_delay_ns=2000"]

# every run at two pixels a cycle, within the 1080p120 frame budget of
# 1,166,667 cycles less 1,036,800 beats, and within 18 cycles of its input
[[goal]]
figure = "bench_min_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_frame_gap_cycles"
max = 129867

[[goal]]
figure = "bench_max_max_latency_cycles"
max = 18

[power]
workload = "test=workload_140"
from_ns = "full_from_ns"
to_ns = "full_to_ns"
