# simulator and cell models of the scan shift and reset checks

# The checks' own testbenches take the top of the design under check, and
# the SRAM probe the name of the top-level testbench, where these are not
# the 1080p part's.
CHECK_TOP ?= tb
ifneq ($(CHECKED_TOP),turtledove_hdr)
CHECK_DEFINES = +define+DESIGN_TOP=$(CHECKED_TOP) +define+BENCH_TOP=$(CHECKED_BENCH_TOP)
endif
CHECK_SIMULATOR = poppy sim --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --top $(CHECK_TOP) $(CHECK_DEFINES)
CELL_MODELS = gatesyn models

# The bench checks run the checked design's top-level testbench, whose top
# they read from its design description and give after this command; $(1)
# adds options.
bench_check_simulator = poppy sim --timescale 1ns/1ps -nospecify +define+FUNCTIONAL $(1) --top

# Models of the cells without delays, from the slow-corner Liberty. They have
# no clock gate, which the scan testbench brings.
define write_cell_models
	$(CELL_MODELS) --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		-o $(1) > $(1).log 2>&1
endef

# A random start in two states, seed $(1), of the design's own registers and
# memories. The simulator runs such a start at its plain pace, one thread a
# run.
random_start_simulator = $(CHECK_SIMULATOR) --threads 1 --build-threads 1 --two-state=random:$(1) --two-state-module $(CHECKED_TOP)
