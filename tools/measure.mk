# simulator runs of the power measurement

# The workload on a netlist, with the simulator of the netlist checks, pinned
# to the layout's cores like every other run. $(3) names another case than
# the checked design's workload.
ACTIVITY_SIMULATOR = taskset -c $(CORES) $(CHECK_SIMULATOR) --seed 1 --threads 1 --build-threads 1

define netlist_workload
	$(ACTIVITY_SIMULATOR) -f $(1) +test=$(or $(3),$(CHECKED_WORKLOAD)) $(CHECKED_WORKLOAD_ARGS) > $(2) 2>&1
endef

# Activity of the dut's nets and cell pins from $(3) to $(4) ns, written as
# SAIF to $(2), of the case $(5) or else the workload. The simulator counts
# time in ticks of the finest precision, 1 ps here, and ends the run at the
# time limit with exit status 1, so the status is not judged. The power
# script checks that the file covers the whole window.
define activity_window
	$(ACTIVITY_SIMULATOR) -f $(1) +test=$(or $(5),$(CHECKED_WORKLOAD)) $(CHECKED_WORKLOAD_ARGS) --activity $(2) --activity-scope $(CHECK_TOP).dut \
		--activity-from $$(awk -v ns=$(3) 'BEGIN { printf "%d", ns * 1000 }') \
		-timeout $$(awk -v ns=$(4) 'BEGIN { printf "%d", ns * 1000 }') > $(2:.saif=.log) 2>&1 || true
endef

# where the layout spends its cells
# Every stage database is dumped as it stands, and the final one is timed at
# the fast corner on its own extraction. Set STAGE_LAYOUTS empty to read the
# stage databases without rebuilding them. SPEND_BUILD holds the stages of
# the checked layout's start, and the hold paths are those of the checked
# layout under its own constraints.
LAYOUT_SPEND := build/layout_spend_$(CHECKED)
SPEND_STAGES := floorplan scan pdn global_place place spares cts global_route fill route eco final
SPEND_BUILD ?= $(BUILD)
SPEND_SDC ?= $(SDC)
STAGE_LAYOUTS ?= $(SPEND_BUILD)/%.odb
SPEND_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SPEND_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
spend_macro_lef = $(firstword $(wildcard $(SPEND_PLATFORM)/lef/$(1).lef) $(SPEND_KIT)/lef/$(1).lef)
SPEND_VIEWS = --lef $(SPEND_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(CHECKED_SRAMS),--lef $(call spend_macro_lef,$(macro))) \
	--liberty $(SPEND_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(CHECKED_SRAMS),--liberty $(SPEND_KIT)/lib/$(macro)_slow_1p08V_125C.lib)

define layout_spend
	python3 scripts/layout_spend.py --dumps $(1) --flat $(SPEND_BUILD)/synth.v --def $(FINAL_DEF) \
		--placed-def $(SPEND_BUILD)/global_place.def --hold-paths $(2) --design $(CHECKED_TOP) --scope "$(CHECKED_SCOPE)" \
		$(SPEND_VIEWS)
endef

$(LAYOUT_SPEND)/dumps/%.txt: $(STAGE_LAYOUTS) scripts/dump_instances.tcl
	@mkdir -p $(@D)
	DB_FILE=$(SPEND_BUILD)/$*.odb DUMP_FILE=$@ $(LAYOUT) scripts/dump_instances.tcl > $(@:.txt=.log) 2>&1

$(LAYOUT_SPEND)/hold_paths.txt: $(FINAL_LAYOUT) scripts/dump_hold_paths.tcl
	@mkdir -p $(@D)
	LAYOUT_DESIGN=$(CHECKED_TOP) BUILD_DIR=$(FINAL_BUILD) SDC_FILE=$(SPEND_SDC) THREADS=$(THREADS) \
		LAYOUT_HOOKS=tools/layout_hooks.tcl SPEF_FILE=$(FINAL_SPEF_FAST) DUMP_FILE=$@ $(LAYOUT) scripts/dump_hold_paths.tcl \
		> $(@:.txt=.log) 2>&1

.PHONY: layout-spend layout-spend-selftest
layout-spend: $(SPEND_STAGES:%=$(LAYOUT_SPEND)/dumps/%.txt) $(LAYOUT_SPEND)/hold_paths.txt scripts/layout_spend.py
	$(call layout_spend,$(LAYOUT_SPEND)/dumps,$(LAYOUT_SPEND)/hold_paths.txt) | tee $(LAYOUT_SPEND)/layout_spend.rst

# The tables must not add up when the final dump loses a cell, nor when a
# hold cell has no timed path.
layout-spend-selftest: $(SPEND_STAGES:%=$(LAYOUT_SPEND)/dumps/%.txt) $(LAYOUT_SPEND)/hold_paths.txt
	rm -rf $(LAYOUT_SPEND)/bad && mkdir -p $(LAYOUT_SPEND)/bad/dumps
	cp $(SPEND_STAGES:%=$(LAYOUT_SPEND)/dumps/%.txt) $(LAYOUT_SPEND)/bad/dumps
	sed -i '0,/^hold[0-9]* /{/^hold[0-9]* /d}' $(LAYOUT_SPEND)/bad/dumps/final.txt
	! $(call layout_spend,$(LAYOUT_SPEND)/bad/dumps,$(LAYOUT_SPEND)/hold_paths.txt) > $(LAYOUT_SPEND)/bad/dump.check 2>&1
	grep -E '^FAIL: the stages sum to [0-9]+ cells, the final DEF holds' $(LAYOUT_SPEND)/bad/dump.check
	sed '0,/^hold[0-9]* /{/^hold[0-9]* /d}' $(LAYOUT_SPEND)/hold_paths.txt > $(LAYOUT_SPEND)/bad/hold_paths.txt
	! $(call layout_spend,$(LAYOUT_SPEND)/dumps,$(LAYOUT_SPEND)/bad/hold_paths.txt) > $(LAYOUT_SPEND)/bad/hold.check 2>&1
	grep -E '^FAIL: 1 hold cells with no timed path through them' $(LAYOUT_SPEND)/bad/hold.check

# The scan shift on a netlist from a random two-state start of the design, so
# that the chains shift the random contents that a test pattern's fill would
# give them, with the activity of the dut from the first edge written as SAIF
# to $(1). $(2) and $(3) run it without the scan shift driver up to $(3) ns,
# from the driver's file list $(2), for chain lengths given as plusargs in
# $(4). The simulator ends such a run at the time limit with exit status 1,
# so the status is not judged there.
SHIFT_SEED ?= 1
shift_activity = taskset -c $(CORES) $(call random_start_simulator,$(SHIFT_SEED)) --activity $(1) --activity-scope tb.dut --activity-from 0

define shift_activity_until
	$(call shift_activity,$(1)) -f $(2) $(4) -timeout $$(awk -v ns=$(3) 'BEGIN { printf "%d", ns * 1000 }') \
		> $(1:.saif=.log) 2>&1 || true
endef
