include = "signoff/turtledove_hdr.limits.toml"
design = "design.json"

[files]
synth = "build/turtledove_hdr/synth.v"
def = "build/turtledove_hdr/final.def"
gds = "build/turtledove_hdr/final.gds"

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
