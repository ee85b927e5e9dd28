include = ["signoff/turtledove_hdr.limits.toml", "signoff/turtledove_hdr.common.toml"]

# rtl/ at its defaults under the locked testbench, for the function groups
# alone: no layout of it is made
[vars]
layout = "build/turtledove_hdr"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
