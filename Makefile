DESIGN := turtledove_hdr
BUILD := build/$(DESIGN)
THREADS ?= 4
RECORD ?= 0

RTL_LIST := rtl/rtl.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST))
SDC := constraints/func.sdc
FLOW_COMMON := flow/design.tcl flow/libraries.tcl $(SDC)
FLOW_TIMED := $(FLOW_COMMON) flow/corners.tcl tools/layout_hooks.tcl

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.PHONY: synth floorplan place spares cts route eco final gds layout handoff ci-flow clean-layout FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
spares: $(BUILD)/spares.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
layout: gds
ci-flow: $(BUILD)/global_place.odb

# Each stage reruns when the checksum of its inputs changes, not their dates.
define fingerprint
	@mkdir -p $(BUILD)/logs $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(BUILD)/synth.sum: FORCE
	$(call fingerprint,$@,$(RTL_LIST) $(RTL_FILES) $(SDC) tools/synth.tcl)
$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(synthesize)

$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	$(call fingerprint,$@,$< flow/floorplan.tcl $(FLOW_COMMON))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call lay_out,flow/floorplan.tcl,floorplan)

$(BUILD)/scan.sum: $(BUILD)/floorplan.odb FORCE
	$(call fingerprint,$@,$< flow/scan_replace.tcl $(FLOW_COMMON))
$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(call lay_out,flow/scan_replace.tcl,scan)

$(BUILD)/pdn.sum: $(BUILD)/scan.odb FORCE
	$(call fingerprint,$@,$< flow/pdn.tcl $(FLOW_COMMON))
$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(call lay_out,flow/pdn.tcl,pdn)

$(BUILD)/global_place.sum: $(BUILD)/pdn.odb FORCE
	$(call fingerprint,$@,$< flow/global_place.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/control_nets.tcl flow/clusters.tcl $(FLOW_COMMON))
$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	$(call lay_out,flow/global_place.tcl,global_place)

$(BUILD)/place.sum: $(BUILD)/global_place.odb FORCE
	$(call fingerprint,$@,$< flow/place.tcl flow/control_nets.tcl flow/clusters.tcl $(FLOW_COMMON))
$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call lay_out,flow/place.tcl,place)

$(BUILD)/spares.sum: $(BUILD)/place.odb FORCE
	$(call fingerprint,$@,$< flow/spares.tcl $(FLOW_COMMON))
$(BUILD)/spares.odb: $(BUILD)/spares.sum
	$(call lay_out,flow/spares.tcl,spares)

$(BUILD)/cts.sum: $(BUILD)/spares.odb FORCE
	$(call fingerprint,$@,$< flow/cts.tcl flow/scan_reorder.tcl flow/scan_common.tcl flow/gated_trees.tcl flow/clusters.tcl $(FLOW_TIMED))
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call lay_out,flow/cts.tcl,cts)

$(BUILD)/global_route.sum: $(BUILD)/cts.odb FORCE
	$(call fingerprint,$@,$< flow/global_route.tcl $(FLOW_TIMED))
$(BUILD)/global_route.odb: $(BUILD)/global_route.sum
	$(call lay_out,flow/global_route.tcl,global_route)

$(BUILD)/fill.sum: $(BUILD)/global_route.odb FORCE
	$(call fingerprint,$@,$< flow/fill.tcl $(FLOW_COMMON))
$(BUILD)/fill.odb: $(BUILD)/fill.sum
	$(call lay_out,flow/fill.tcl,fill)

$(BUILD)/route.sum: $(BUILD)/fill.odb FORCE
	$(call fingerprint,$@,$< flow/detail_route.tcl $(FLOW_TIMED))
$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call lay_out,flow/detail_route.tcl,detail_route)

$(BUILD)/eco.sum: $(BUILD)/route.odb FORCE
	$(call fingerprint,$@,$< flow/eco.tcl $(FLOW_TIMED))
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(call lay_out,flow/eco.tcl,eco)

$(BUILD)/final.sum: $(BUILD)/eco.odb FORCE
	$(call fingerprint,$@,$< flow/final.tcl $(FLOW_TIMED))
$(BUILD)/final.odb: $(BUILD)/final.sum
	$(call lay_out,flow/final.tcl,final)

# the final gds: the routed def with the kit's cell layouts
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/gds_merge.py
	klayout -b -r scripts/gds_merge.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ 2>&1 | tee $(BUILD)/logs/gds.log

# Release 1.2, the start of the metal-only ECOs. Its RTL is that of rtl/ with
# the RTL change of release 1.3 taken off a copy, and it is laid out by the
# flow at the thread count of its release, so that its final DEF equals the
# released one.
BASE := build/$(DESIGN)_1_2
BASE_PATCH := eco/prev_code_hold.patch
BASE_THREADS := 8
BASE_DEF_SHA256 := 3a69d19ac8298a146eb9ba0bdaed17fd7f35fe697bc0c2271bd3545638f62870

.PHONY: base
base: $(BASE)/final.gds

# The rules stand only in the outer make, since the layout of release 1.2 is
# built by the stage rules above with its own build folder.
ifneq ($(BUILD),$(BASE))
$(BASE)/rtl.sum: FORCE
	$(call fingerprint,$@,$(RTL_LIST) $(RTL_FILES) $(BASE_PATCH))
$(BASE)/rtl/rtl.f: $(BASE)/rtl.sum
	rm -rf $(BASE)/rtl
	mkdir -p $(BASE)/rtl
	cp $(RTL_FILES) $(BASE)/rtl/
	patch -R -p1 -s -d $(BASE) < $(BASE_PATCH)
	sed 's@^rtl/@$(BASE)/rtl/@' $(RTL_LIST) > $@

$(BASE)/final.gds: $(BASE)/rtl/rtl.f FORCE
	$(MAKE) --no-print-directory gds BUILD=$(BASE) RTL_LIST=$(BASE)/rtl/rtl.f THREADS=$(BASE_THREADS) \
		CORES=0-$(shell expr $(BASE_THREADS) - 1)
	echo "$(BASE_DEF_SHA256)  $(BASE)/final.def" | sha256sum -c -

$(BASE)/final.odb $(BASE)/final.def: $(BASE)/final.gds
endif

# metal-only ECO on the routed database of release 1.2, in a build folder of
# its own
RELEASE_ECO := eco/prev_code_hold.eco
ECO ?= $(RELEASE_ECO)
eco_build = build/$(DESIGN)_$(basename $(notdir $(1)))
ECO_BUILD := $(call eco_build,$(ECO))
RELEASE := $(call eco_build,$(RELEASE_ECO))
HANDOFF := $(RELEASE)/handoff

.PHONY: metal-eco
metal-eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/metal_eco.sum: $(BASE)/final.odb FORCE
	$(call fingerprint,$@,$< $(ECO) flow/metal_eco.tcl $(FLOW_TIMED))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/metal_eco.sum
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) START_DB=$(BASE)/final.odb ECO_FILE=$(ECO) SDC_FILE=$(SDC) THREADS=$(THREADS) \
		LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/metal_eco.log
	! grep -E '$(SDC_WARNINGS)' $(ECO_BUILD)/logs/metal_eco.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/gds_merge.py
	klayout -b -r scripts/gds_merge.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

# the RTL laid out again through the whole flow, as a respin would start,
# and its own sign-off
.PHONY: respin respin-signoff
respin: $(BUILD)/final.gds
respin-signoff: respin
	signoff run signoff/turtledove_hdr_respin.toml -j $(THREADS) --out build/signoff_respin

# The rehearsal of the stage on the release layout, judged by its own sign-off
# configuration, one group a run. The goals need the frozen figures of the
# logic run and the figures of the locked goals, from placement and the bench,
# in the same run.
.PHONY: eco-rehearsal
eco-rehearsal:
	$(MAKE) --no-print-directory metal-eco ECO=eco/rehearsal.eco
	$(MAKE) --no-print-directory compare-gds ECO=eco/rehearsal.eco
	$(MAKE) --no-print-directory check-warnings LOGS=$(call eco_build,eco/rehearsal.eco)/logs STAGES="metal_eco gds"
	for groups in logic,placement,bench,goals timing routing; do \
		signoff run signoff/turtledove_hdr_rehearsal.toml -j $(THREADS) --only $$groups \
			--out build/rehearsal_$${groups%%,*} || exit 1; \
	done

# timing views, one session for each corner, and the constraints of each
# mode, of the release layout
$(HANDOFF)/$(DESIGN)_slow.lib: $(RELEASE)/final.odb flow/views.tcl
	$(call lay_out,flow/views.tcl,views_slow,CORNER=slow,$(RELEASE))
$(HANDOFF)/$(DESIGN)_fast.lib: $(HANDOFF)/$(DESIGN)_slow.lib
	$(call lay_out,flow/views.tcl,views_fast,CORNER=fast,$(RELEASE))
$(HANDOFF)/$(DESIGN)_%.sdc: $(RELEASE)/final.odb constraints/%.sdc flow/write_constraints.tcl
	$(call lay_out,flow/write_constraints.tcl,constraints_$*,SDC_FILE=constraints/$*.sdc MODE=$*,$(RELEASE))

# the hand-off set: layout, views, constraints and the power reports
handoff: $(BUILD)/synth.v $(RELEASE)/final.gds $(HANDOFF)/$(DESIGN)_fast.lib $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
	$(MAKE) --no-print-directory measure-power
	cp $(RELEASE)/final.gds $(HANDOFF)/$(DESIGN).gds
	rm -rf $(HANDOFF)/power
	mkdir -p $(HANDOFF)/power
	cp $(POWER)/power_full.rpt $(POWER)/power_partial.rpt $(POWER)/power_idle.rpt $(POWER)/power_full_slow.rpt \
		$(POWER)/power_partial_slow.rpt $(POWER)/power_idle_slow.rpt $(POWER)/power_summary.rpt $(HANDOFF)/power/

clean-layout:
	rm -f $(BUILD)/*.sum $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds

FORCE:

# equivalence, scan shift and reset checks

CHECKS := build/checks_a
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	RM_IHPSG13_1P_512x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# Equivalence takes the last netlist of the CI flow, and the scan shift and
# the four-state checks the final netlist of the release layout, whose chains
# are those of its start.
EQUIVALENCE_NETLIST ?= $(CHECKS)/global_place.v
SCAN_NETLIST ?= $(CHECKS)/final.v
SCAN_CHAINS ?= $(BASE)/scan_chains_cts.txt
XCHECK_NETLIST ?= $(RELEASE)/final.v

SCAN_SOURCES = $(CHECKS)/cell_models.v tb/scan/sg13g2_slgcp_1.sv $(SRAM_MODELS) tb/scan/tb_scan_shift.sv
XCHECK_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/xcheck/tb_reset_xcheck.sv

include tools/equivalence.mk tools/checks_sim.mk

.PHONY: equivalence equivalence-selftest scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest \
	sram-xcheck sram-xcheck-selftest

$(CHECKS)/%.v: $(BUILD)/%.odb
	@mkdir -p $(CHECKS)
	DATABASE=$< NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/$*_netlist.log 2>&1

$(CHECKS)/final.v: $(RELEASE)/final.odb
	@mkdir -p $(CHECKS)
	DATABASE=$< NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/final_netlist.log 2>&1

$(CHECKS)/cell_models.v:
	@mkdir -p $(CHECKS)
	$(call write_cell_models,$@)

equivalence: $(EQUIVALENCE_NETLIST)
	$(call prove_equal,$(CHECKS)/equivalence,$<)

# one gate of the netlist changed, which the check must reject
equivalence-selftest: $(EQUIVALENCE_NETLIST)
	python3 scripts/netlist_edit.py swap-cell $< $(CHECKS)/equivalence_changed.v sg13g2_nand2_1 sg13g2_nor2_1
	$(call prove_unequal,$(CHECKS)/equivalence_selftest,$(CHECKS)/equivalence_changed.v)

scan-shift: $(SCAN_NETLIST) $(CHECKS)/cell_models.v
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --simulator "$(CHECK_SIMULATOR)" \
		--work $(CHECKS)/scan_shift $(SCAN_NETLIST) $(SCAN_SOURCES)

# the scan input of one flop in the middle of chain 3 tied low
scan-shift-selftest: $(SCAN_NETLIST) $(CHECKS)/cell_models.v
	python3 scripts/netlist_edit.py cut-scan $(SCAN_NETLIST) $(CHECKS)/scan_cut.v $(SCAN_CHAINS) 3
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --simulator "$(CHECK_SIMULATOR)" \
		--work $(CHECKS)/scan_shift_selftest --expect-failure 3 $(CHECKS)/scan_cut.v $(SCAN_SOURCES)

reset-xcheck: $(XCHECK_NETLIST)
	python3 scripts/reset_xcheck.py --simulator "$(CHECK_SIMULATOR)" --work $(CHECKS)/reset_xcheck_rtl \
		$(RTL_FILES) $(XCHECK_SOURCES)
	python3 scripts/reset_xcheck.py --simulator "$(CHECK_SIMULATOR)" --work $(CHECKS)/reset_xcheck_netlist \
		$(XCHECK_NETLIST) $(XCHECK_SOURCES)

# the RTL with the reset of m_axis_tvalid removed
reset-xcheck-selftest:
	python3 scripts/reset_xcheck.py --simulator "$(CHECK_SIMULATOR)" --work $(CHECKS)/reset_xcheck_selftest \
		--drop-reset m_axis_tvalid $(RTL_FILES) $(XCHECK_SOURCES)

# The SRAM pins are probed on a case of the top-level testbench, which
# starts from power-up and reaches every macro, on the reset check's netlist.
SRAM_XCHECK_CASE ?= resets
SRAM_XCHECK_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/axi_dram_model.sv tb/tb_turtledove_hdr.sv \
	tb/xcheck/sram_probe.sv

sram-xcheck: $(XCHECK_NETLIST)
	python3 scripts/sram_xcheck.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR)" --work $(CHECKS)/sram_xcheck \
		--case $(SRAM_XCHECK_CASE) --netlist $(XCHECK_NETLIST) $(SRAM_XCHECK_SOURCES)

# the netlist with the reset of the delay-row write enable cut
sram-xcheck-selftest: $(XCHECK_NETLIST)
	python3 scripts/sram_xcheck.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR)" \
		--work $(CHECKS)/sram_xcheck_selftest --case $(SRAM_XCHECK_CASE) --netlist $(XCHECK_NETLIST) \
		--cut-reset u_row_cache.delay_write $(SRAM_XCHECK_SOURCES)

# previous-code words that the row cache leaves unwritten are never used

PREV_CODE_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/axi_dram_model.sv tb/tb_turtledove_hdr.sv \
	tb/row_cache/prev_code_monitor.sv
PREV_CODE_MUTANT := $(CHECKS)/prev_code_check_selftest

.PHONY: prev-code-check prev-code-check-selftest

prev-code-check:
	python3 scripts/prev_code_check.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR)" \
		--work $(CHECKS)/prev_code_check $(PREV_CODE_SOURCES)

# the motion window without its top-row rule, so that row 1 takes the
# previous-code word
prev-code-check-selftest:
	rm -rf $(PREV_CODE_MUTANT)
	mkdir -p $(PREV_CODE_MUTANT)/rtl
	cp $(RTL_FILES) $(PREV_CODE_MUTANT)/rtl/
	sed -i 's/slot_top ? code_row\[l\*4 +: 4\] : code_prev\[l\*4 +: 4\]/code_prev[l*4 +: 4]/' \
		$(PREV_CODE_MUTANT)/rtl/hdr_motion_window.sv
	! cmp -s rtl/hdr_motion_window.sv $(PREV_CODE_MUTANT)/rtl/hdr_motion_window.sv
	! python3 scripts/prev_code_check.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR)" \
		--work $(PREV_CODE_MUTANT)/runs --rtl $(PREV_CODE_MUTANT)/rtl $(PREV_CODE_SOURCES) \
		> $(PREV_CODE_MUTANT)/check.log 2>&1
	grep -E '^prev code check FAIL: the monitor failed in [0-9]+ of [0-9]+ runs' $(PREV_CODE_MUTANT)/check.log

# every delay write four edges after its read's issue, which the row-0 flag
# of the previous-code row relies on

WRITE_DELAY_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/axi_dram_model.sv tb/tb_turtledove_hdr.sv \
	tb/row_cache/write_delay_check.sv
WRITE_DELAY_MUTANT := $(CHECKS)/row_cache_write_delay_selftest

.PHONY: row-cache-write-delay row-cache-write-delay-selftest

row-cache-write-delay:
	python3 scripts/write_delay_check.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR)" \
		--work $(CHECKS)/row_cache_write_delay $(WRITE_DELAY_SOURCES)

# the write stage of the delay rows one register earlier, three edges after
# the issue, with the row-0 flag left as it is
WRITE_DELAY_MOVE := -e 's/delay_write <= capture_valid & capture_ring;/delay_write <= pass_valid \& pass_ring;/' \
	-e 's/delay_write_entry <= capture_entry;/delay_write_entry <= pass_entry;/' \
	-e 's/delay_write_address <= capture_address;/delay_write_address <= pass_address;/'

row-cache-write-delay-selftest:
	rm -rf $(WRITE_DELAY_MUTANT)
	mkdir -p $(WRITE_DELAY_MUTANT)/rtl
	cp $(RTL_FILES) $(WRITE_DELAY_MUTANT)/rtl/
	sed -i $(WRITE_DELAY_MOVE) $(WRITE_DELAY_MUTANT)/rtl/hdr_row_cache.sv
	test $$(diff rtl/hdr_row_cache.sv $(WRITE_DELAY_MUTANT)/rtl/hdr_row_cache.sv | grep -c '^>') = 3
	! python3 scripts/write_delay_check.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR)" \
		--work $(WRITE_DELAY_MUTANT)/runs --rtl $(WRITE_DELAY_MUTANT)/rtl $(WRITE_DELAY_SOURCES) \
		> $(WRITE_DELAY_MUTANT)/check.log 2>&1
	grep -E '^write delay check FAIL: the check failed in 12 of 12 runs' $(WRITE_DELAY_MUTANT)/check.log

# The same relation proved on the row cache alone by k-induction: the timing
# of every delay write and of the previous-code write for any inputs, and
# their word and entry under the assumptions on the input stage and the
# frame control that the proof states. An undecided proof fails.
WRITE_DELAY_PROOF := build/formal/row_cache_write_delay
WRITE_DELAY_TASKS := timing address

.PHONY: row-cache-write-delay-proof row-cache-write-delay-proof-selftest

row-cache-write-delay-proof:
	@mkdir -p $(WRITE_DELAY_PROOF)
	status=0; \
	for task in $(WRITE_DELAY_TASKS); do \
		taskset -c $(CORES) sby -f -d $(WRITE_DELAY_PROOF)/$$task tb/row_cache/write_delay.sby $$task \
			> $(WRITE_DELAY_PROOF)/$$task.log 2>&1 || status=1; \
		grep -E 'DONE|failed assertion' $(WRITE_DELAY_PROOF)/$$task.log; \
	done; \
	exit $$status

# both tasks on the copy with the write stage one register earlier
row-cache-write-delay-proof-selftest:
	rm -rf $(WRITE_DELAY_PROOF)_moved
	mkdir -p $(WRITE_DELAY_PROOF)_moved
	sed $(WRITE_DELAY_MOVE) rtl/hdr_row_cache.sv > $(WRITE_DELAY_PROOF)_moved/hdr_row_cache.sv
	test $$(diff rtl/hdr_row_cache.sv $(WRITE_DELAY_PROOF)_moved/hdr_row_cache.sv | grep -c '^>') = 3
	sed 's@^rtl/hdr_row_cache.sv@$(WRITE_DELAY_PROOF)_moved/hdr_row_cache.sv@' tb/row_cache/write_delay.sby \
		> $(WRITE_DELAY_PROOF)_moved/write_delay.sby
	for task in $(WRITE_DELAY_TASKS); do \
		! taskset -c $(CORES) sby -f -d $(WRITE_DELAY_PROOF)_moved/$$task $(WRITE_DELAY_PROOF)_moved/write_delay.sby $$task \
			> $(WRITE_DELAY_PROOF)_moved/$$task.log 2>&1 || exit 1; \
		grep -E 'DONE \(FAIL' $(WRITE_DELAY_PROOF)_moved/$$task.log || exit 1; \
		grep -E 'failed assertion .*write_delay_proof.sv' $(WRITE_DELAY_PROOF)_moved/$$task.log || exit 1; \
	done

# The testbench runs from a random two-state start of the design, on the RTL
# and on a netlist with the kit's cell models, whose flops clear on the level
# of their reset. The RTL fails eight runs from seed 1, where the synchronized
# pixel reset starts asserted and the writer's FIFO gate stays closed. The
# netlist is taken as it stands, without rebuilding it.
RANDOM_START_SEED ?= 1
RANDOM_START_NETLIST ?= $(XCHECK_NETLIST)
RANDOM_START_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/axi_dram_model.sv tb/tb_turtledove_hdr.sv \
	tb/row_cache/reset_start_probe.sv
RANDOM_START_JOBS ?= 3

.PHONY: random-start-rtl random-start-netlist

random-start-rtl:
	python3 scripts/random_start_runs.py --simulator "taskset -c $(CORES) $(call random_start_simulator,$(RANDOM_START_SEED))" \
		--work $(CHECKS)/random_start_rtl_$(RANDOM_START_SEED) --jobs $(RANDOM_START_JOBS) $(RANDOM_START_SOURCES)

random-start-netlist:
	python3 scripts/random_start_runs.py --simulator "taskset -c $(CORES) $(call random_start_simulator,$(RANDOM_START_SEED))" \
		--work $(CHECKS)/random_start_$(basename $(notdir $(RANDOM_START_NETLIST)))_$(RANDOM_START_SEED) \
		--netlist $(RANDOM_START_NETLIST) \
		--jobs $(RANDOM_START_JOBS) $(RANDOM_START_SOURCES)

# floorplan check and layout measurements

MEASURE := build/checks_b
FLOW_SETTINGS = $(wildcard flow/*.tcl) tools/layout_hooks.tcl

# The floorplan check reads the CI flow's last DEF, the measurements the
# release layout. Set FLOORPLAN_LAYOUT or FINAL_LAYOUT empty to measure files
# as they stand without rebuilding them.
FLOORPLAN_LAYOUT ?= $(BUILD)/global_place.odb
FLOORPLAN_DEF ?= $(BUILD)/global_place.def
FINAL_BUILD ?= $(RELEASE)
FINAL_LAYOUT ?= $(FINAL_BUILD)/final.odb
FINAL_DEF ?= $(FINAL_BUILD)/final.def
FINAL_GDS ?= $(FINAL_BUILD)/final.gds
FINAL_NETLIST ?= $(FINAL_BUILD)/final.v
FINAL_SPEF_SLOW ?= $(FINAL_BUILD)/final_slow.spef
FINAL_SPEF_FAST ?= $(FINAL_BUILD)/final_fast.spef
FINAL_SPEF_TYPICAL ?= $(FINAL_BUILD)/final_typical.spef
# the synthesis that the release layout's cells come from, that of its start
FINAL_SYNTH ?= $(BASE)/synth.v
MEASURE_MODES ?= constraints/func.sdc constraints/shift.sdc

include tools/measure.mk

.PHONY: check-floorplan check-floorplan-selftest measure-keepout measure-tm2-spacing measure-clock-tree \
	measure-power measurements measurements-selftest

check-floorplan: $(FLOORPLAN_LAYOUT)
	@mkdir -p $(MEASURE)
	status=0; \
	DEF_FILE=$(FLOORPLAN_DEF) FLOW_SETTINGS="$(FLOW_SETTINGS)" $(LAYOUT) scripts/check_floorplan.tcl \
		2>&1 | tee $(MEASURE)/floorplan.log || status=1; \
	DEF_FILE=$(FLOORPLAN_DEF) $(LAYOUT) scripts/measure_keepout.tcl 2>&1 | tee $(MEASURE)/floorplan_keepout.log || status=1; \
	exit $$status

# Each bad layout is made from the CI flow's DEF and must be rejected with the
# line given after its name.
FLOORPLAN_FAULTS := macro_in_keepout='cell u_row_cache.u_prev_code' \
	pin_on_wrong_side='pin sides.*s_axis_tvalid on south.*FAIL' \
	rotated_macro='orientation.*u_acc_delay_low.*pins face north.*FAIL' \
	chain_on_synchronizer='chain 8.*ends on synchronizer stage.*FAIL' \
	wire_in_keepout='wire of reg_ack'

check-floorplan-selftest: $(FLOORPLAN_LAYOUT)
	@mkdir -p $(MEASURE)/bad_layouts
	for fault in $(FLOORPLAN_FAULTS); do \
		name=$${fault%%=*}; \
		BAD_CASE=$$name BAD_DIR=$(MEASURE)/bad_layouts DEF_FILE=$(FLOORPLAN_DEF) \
			$(LAYOUT) tests/cases/bad_layouts/make_bad_layouts.tcl > $(MEASURE)/bad_layouts/$$name.log 2>&1 || exit 1; \
		status=0; \
		DEF_FILE=$(MEASURE)/bad_layouts/$$name.def FLOW_SETTINGS="$(FLOW_SETTINGS)" \
			$(LAYOUT) scripts/check_floorplan.tcl > $(MEASURE)/bad_layouts/$$name.check 2>&1 || status=1; \
		DEF_FILE=$(MEASURE)/bad_layouts/$$name.def $(LAYOUT) scripts/measure_keepout.tcl >> $(MEASURE)/bad_layouts/$$name.check 2>&1 || status=1; \
		[ $$status = 1 ] || { echo "$$name: accepted"; exit 1; }; \
		grep -E "$${fault#*=}" $(MEASURE)/bad_layouts/$$name.check || { echo "$$name: rejected for another reason"; exit 1; }; \
		echo "$$name: rejected"; \
	done
	sed 's/-signal Metal1-Metal5/-signal Metal1-TopMetal1/' flow/design.tcl > $(MEASURE)/bad_layouts/design.tcl
	! cmp -s flow/design.tcl $(MEASURE)/bad_layouts/design.tcl
	! DEF_FILE=$(FLOORPLAN_DEF) FLOW_SETTINGS="$(MEASURE)/bad_layouts/design.tcl $(filter-out flow/design.tcl,$(FLOW_SETTINGS))" \
		$(LAYOUT) scripts/check_floorplan.tcl > $(MEASURE)/bad_layouts/routing_layers.check 2>&1
	grep -E 'routing layers.*TopMetal1.*FAIL' $(MEASURE)/bad_layouts/routing_layers.check
	@echo "routing_layers: rejected"

measure-keepout: $(FINAL_LAYOUT) $(FINAL_GDS)
	@mkdir -p $(MEASURE)
	status=0; \
	DEF_FILE=$(FINAL_DEF) $(LAYOUT) scripts/measure_keepout.tcl 2>&1 | tee $(MEASURE)/keepout.log || status=1; \
	python3 scripts/measure_keepout_gds.py $(FINAL_GDS) 2>&1 | tee $(MEASURE)/keepout_gds.log || status=1; \
	exit $$status

measure-tm2-spacing: $(FINAL_GDS)
	@mkdir -p $(MEASURE)
	python3 scripts/measure_tm2_spacing.py $(FINAL_GDS) 2>&1 | tee $(MEASURE)/tm2_spacing.log

# insertion delay in the functional mode at both corners, judged at the slow
# one and given apart for flops, SRAMs and clock gates, and clock slew in every
# mode at both corners where a constraint limits it
measure-clock-tree: $(FINAL_LAYOUT)
	@mkdir -p $(MEASURE)
	status=0; \
	for sdc in $(MEASURE_MODES); do \
		for corner in slow fast; do \
			spef=$$([ $$corner = slow ] && echo "$(FINAL_SPEF_SLOW)" || echo "$(FINAL_SPEF_FAST)"); \
			latency=$$([ $$sdc = $(firstword $(MEASURE_MODES)) ] && echo 1 || echo 0); \
			CORNER=$$corner DEF_FILE=$(FINAL_DEF) SDC_FILE=$$sdc SPEF_FILE=$$spef JUDGE_LATENCY=$$latency \
				$(LAYOUT) scripts/measure_clock_latency.tcl \
				2>&1 | tee $(MEASURE)/clock_$$(basename $$sdc .sdc)_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status

# Without a SPEF the power runs on the placed netlist of FINAL_DEF, with wires
# estimated from the placement.
POWER := $(MEASURE)/power
POWER_SOURCES = $(POWER)/cell_models.v tb/scan/sg13g2_slgcp_1.sv $(SRAM_MODELS) $(FINAL_NETLIST) \
	tb/axi_dram_model.sv tb/tb_turtledove_hdr.sv

# The ratios are judged at the typical corner and at the slow one, where the
# specification sets its targets, from the same activity.
POWER_CORNERS := typical slow
POWER_SPEF_typical = $(FINAL_SPEF_TYPICAL)
POWER_SPEF_slow = $(FINAL_SPEF_SLOW)
POWER_WINDOWS = full $(POWER)/full.saif partial $(POWER)/partial.saif idle $(POWER)/idle.saif

# $(1) corner, $(2) workload log with the windows, $(3) window and activity
# pairs, $(4) report folder
define power_at_corner
CORNER=$(1) BENCH_LOG=$(2) SDC_FILE=constraints/func.sdc SPEF_FILE=$(POWER_SPEF_$(1)) NETLIST_FILE=$(FINAL_NETLIST) DEF_FILE=$(FINAL_DEF) RESULT_DIR=$(4) WINDOWS="$(3)" $(LAYOUT) scripts/measure_power.tcl
endef

measure-power: $(FINAL_LAYOUT)
	@mkdir -p $(POWER)
	rm -f $(POWER)/*.saif $(POWER)/*.rpt
	$(call write_cell_models,$(POWER)/cell_models.v)
	printf '%s\n' +define+FUNCTIONAL $(POWER_SOURCES) > $(POWER)/netlist.f
	$(call netlist_workload,$(POWER)/netlist.f,$(POWER)/workload.log)
	for window in full partial idle; do \
		from=$$(sed -n "s/^FIGURE $${window}_from_ns //p" $(POWER)/workload.log); \
		to=$$(sed -n "s/^FIGURE $${window}_to_ns //p" $(POWER)/workload.log); \
		[ -n "$$from" ] && [ -n "$$to" ] || exit 1; \
		$(call activity_window,$(POWER)/netlist.f,$(POWER)/$$window.saif,$$from,$$to) & \
	done; \
	wait
	status=0; \
	$(foreach corner,$(POWER_CORNERS),$(call power_at_corner,$(corner),$(POWER)/workload.log,$(POWER_WINDOWS),$(POWER)) \
		2>&1 | tee $(POWER)/power_$(corner).log || status=1;) \
	cat $(foreach corner,$(POWER_CORNERS),$(POWER)/power_summary_$(corner).rpt) > $(POWER)/power_summary.rpt || status=1; \
	exit $$status

# Shift-mode power from the scan shift simulation at the shift period, and
# the static drop of both supplies at that power. The whole shift is given,
# and its first tenth of the longest chain, in which the chains still hold
# nine tenths of their random start, as a random-fill test pattern would
# keep them for the whole shift.
SHIFT_POWER := $(MEASURE)/shift_power
SHIFT_CHAINS ?= $(firstword $(wildcard $(FINAL_BUILD)/scan_chains_cts.txt) $(SCAN_CHAINS))
SHIFT_SOURCES = $(SHIFT_POWER)/cell_models.v tb/scan/sg13g2_slgcp_1.sv $(SRAM_MODELS) tb/scan/tb_scan_shift.sv
SHIFT_EARLY_NS = $(shell awk '$$1 == "chain" && $$NF > longest { longest = $$NF } END { printf "%d", int(longest / 10) * 40 }' $(SHIFT_CHAINS))
SHIFT_LENGTHS = $(shell awk '$$1 == "chain" { printf "+length_%d=%d ", $$2, $$NF }' $(SHIFT_CHAINS))
SHIFT_WINDOWS = whole $(SHIFT_POWER)/whole.saif 0 end early $(SHIFT_POWER)/early.saif 0 $(SHIFT_EARLY_NS)

.PHONY: measure-shift-power measure-shift-power-selftest

measure-shift-power: $(FINAL_LAYOUT)
	@mkdir -p $(SHIFT_POWER)
	rm -f $(SHIFT_POWER)/*.saif $(SHIFT_POWER)/*.rpt
	$(call write_cell_models,$(SHIFT_POWER)/cell_models.v)
	python3 scripts/scan_shift.py --chains $(SHIFT_CHAINS) --simulator "$(call shift_activity,$(SHIFT_POWER)/whole.saif)" \
		--work $(SHIFT_POWER)/whole $(FINAL_NETLIST) $(SHIFT_SOURCES)
	$(call shift_activity_until,$(SHIFT_POWER)/early.saif,$(SHIFT_POWER)/whole/scan_shift.f,$(SHIFT_EARLY_NS),$(SHIFT_LENGTHS))
	status=0; \
	for corner in $(POWER_CORNERS); do \
		spef=$$([ $$corner = slow ] && echo "$(FINAL_SPEF_SLOW)" || echo "$(FINAL_SPEF_TYPICAL)"); \
		CORNER=$$corner DEF_FILE=$(FINAL_DEF) SDC_FILE=constraints/shift.sdc SPEF_FILE=$$spef RESULT_DIR=$(SHIFT_POWER) \
			WINDOWS="$(SHIFT_WINDOWS)" $(LAYOUT) scripts/measure_shift_power.tcl \
			2>&1 | tee $(SHIFT_POWER)/shift_power_$$corner.log || status=1; \
	done; \
	cat $(POWER_CORNERS:%=$(SHIFT_POWER)/shift_power_summary_%.rpt) > $(SHIFT_POWER)/shift_power_summary.rpt || status=1; \
	exit $$status

# The measurement must reject a drop over its limit and an activity file that
# does not cover its window, here the last run's whole shift given as the
# early window.
measure-shift-power-selftest:
	@mkdir -p $(SHIFT_POWER)/bad
	! IR_LIMIT_PCT=0.01 CORNER=typical DEF_FILE=$(FINAL_DEF) SDC_FILE=constraints/shift.sdc SPEF_FILE=$(FINAL_SPEF_TYPICAL) \
		RESULT_DIR=$(SHIFT_POWER)/bad WINDOWS="whole $(SHIFT_POWER)/whole.saif 0 end" $(LAYOUT) scripts/measure_shift_power.tcl \
		> $(SHIFT_POWER)/bad/limit.check 2>&1
	grep -E '^whole  VDD worst static drop .*FAIL$$' $(SHIFT_POWER)/bad/limit.check
	! CORNER=typical DEF_FILE=$(FINAL_DEF) SDC_FILE=constraints/shift.sdc SPEF_FILE=$(FINAL_SPEF_TYPICAL) \
		RESULT_DIR=$(SHIFT_POWER)/bad WINDOWS="early $(SHIFT_POWER)/whole.saif 0 $(SHIFT_EARLY_NS)" \
		$(LAYOUT) scripts/measure_shift_power.tcl > $(SHIFT_POWER)/bad/window.check 2>&1
	grep -E 'whole.saif covers [0-9.]+ ns, the early window' $(SHIFT_POWER)/bad/window.check

measurements:
	status=0; \
	for target in measure-keepout measure-tm2-spacing measure-clock-tree measure-power; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Each measurement must reject its bad input. A clock-path slew limit that
# the constraints skip stands for one that the reading did not record. The
# power case reuses the activity of the last measure-power run, with the full
# window given as idle, at each corner of the power measurement.
BAD_POWER_WINDOWS = full $(POWER)/full.saif partial $(POWER)/partial.saif idle $(POWER)/full.saif

measurements-selftest: $(FLOORPLAN_LAYOUT)
	@mkdir -p $(MEASURE)/bad_layouts
	python3 tests/cases/bad_layouts/make_bad_gds.py $(MEASURE)/bad_layouts
	! python3 scripts/measure_keepout_gds.py $(MEASURE)/bad_layouts/wire_in_keepout.gds > $(MEASURE)/bad_layouts/keepout_gds.check 2>&1
	grep -E 'layer 30/0: 1 shapes inside' $(MEASURE)/bad_layouts/keepout_gds.check
	! python3 scripts/measure_tm2_spacing.py $(MEASURE)/bad_layouts/tm2_close_lines.gds > $(MEASURE)/bad_layouts/tm2.check 2>&1
	grep -E '^1 places under 5 um' $(MEASURE)/bad_layouts/tm2.check
	! CORNER=slow DEF_FILE=$(FLOORPLAN_DEF) SDC_FILE=constraints/func.sdc SPEF_FILE= JUDGE_LATENCY=1 \
		$(LAYOUT) scripts/measure_clock_latency.tcl > $(MEASURE)/bad_layouts/latency.check 2>&1
	grep -E '^pix_clk .*FAIL' $(MEASURE)/bad_layouts/latency.check
	cat constraints/func.sdc > $(MEASURE)/bad_layouts/clock_slew.sdc
	printf '%s\n' 'set clock_slew 0.01' 'set_max_transition $$clock_slew -clock_path [all_clocks]' >> $(MEASURE)/bad_layouts/clock_slew.sdc
	! CORNER=fast DEF_FILE=$(FLOORPLAN_DEF) SDC_FILE=$(MEASURE)/bad_layouts/clock_slew.sdc SPEF_FILE= JUDGE_LATENCY=0 \
		$(LAYOUT) scripts/measure_clock_latency.tcl > $(MEASURE)/bad_layouts/slew.check 2>&1
	grep -E '^clock slew .*FAIL' $(MEASURE)/bad_layouts/slew.check
	sed /set_max_transition/d constraints/func.sdc > $(MEASURE)/bad_layouts/clock_slew_unread.sdc
	printf '%s\n' 'if {0} {' '    set_max_transition 0.5 -clock_path [all_clocks]' '}' >> $(MEASURE)/bad_layouts/clock_slew_unread.sdc
	! CORNER=fast DEF_FILE=$(FLOORPLAN_DEF) SDC_FILE=$(MEASURE)/bad_layouts/clock_slew_unread.sdc SPEF_FILE= JUDGE_LATENCY=0 \
		$(LAYOUT) scripts/measure_clock_latency.tcl > $(MEASURE)/bad_layouts/slew_unread.check 2>&1
	grep -E 'clock-path slew limit that was not recorded.*FAIL' $(MEASURE)/bad_layouts/slew_unread.check
	sed -e '/^FIGURE idle_/d' -e 's/^FIGURE full_\(from\|to\)_ns \(.*\)/&\nFIGURE idle_\1_ns \2/' \
		$(POWER)/workload.log > $(MEASURE)/bad_layouts/workload.log
	$(foreach corner,$(POWER_CORNERS),! $(call power_at_corner,$(corner),$(MEASURE)/bad_layouts/workload.log,$(BAD_POWER_WINDOWS),$(MEASURE)/bad_layouts) \
		> $(MEASURE)/bad_layouts/power_$(corner).check 2>&1 && \
		grep -E '^idle +/ full +100.0%.*FAIL' $(MEASURE)/bad_layouts/power_$(corner).check && \
		grep -E '^POWER FAIL \($(corner)\)' $(MEASURE)/bad_layouts/power_$(corner).check || exit 1;)

# metal-only ECO against its start, layer by layer
COMPARE_BEFORE ?= $(BASE)/final.gds
COMPARE_AFTER ?= $(ECO_BUILD)/final.gds

.PHONY: compare-gds compare-gds-selftest

compare-gds: $(COMPARE_BEFORE) $(COMPARE_AFTER)
	@mkdir -p $(MEASURE)
	python3 scripts/compare_gds.py $(COMPARE_BEFORE) $(COMPARE_AFTER) 2>&1 \
		| tee $(MEASURE)/compare_gds_$(basename $(notdir $(ECO))).log

# Each bad copy of the ECO's layout must be rejected with the line given after
# its name. The missing file is never written.
COMPARE_FAULTS := eco_cell_moved='^FAIL placements of cells differ: 1 only before, 1 only after' \
	eco_cont_added='^FAIL Cont drawing \(6/0\) changed in the top cell: 0 shapes only before, 1 only after' \
	eco_cell_metal1='^FAIL contents of cells differ: 1 \(sg13g2_nand2_1\)' \
	eco_truncated='is not a readable GDS' \
	eco_missing='no such file'

compare-gds-selftest: $(COMPARE_BEFORE) $(COMPARE_AFTER)
	@mkdir -p $(MEASURE)/bad_layouts
	rm -f $(MEASURE)/bad_layouts/eco_*.gds
	python3 tests/cases/bad_layouts/make_bad_eco_gds.py $(COMPARE_AFTER) $(MEASURE)/bad_layouts
	for fault in $(COMPARE_FAULTS); do \
		name=$${fault%%=*}; \
		check=$(MEASURE)/bad_layouts/$$name.check; \
		! python3 scripts/compare_gds.py $(COMPARE_BEFORE) $(MEASURE)/bad_layouts/$$name.gds > $$check 2>&1 \
			|| { echo "$$name: accepted"; exit 1; }; \
		grep -qx 'GDS COMPARE FAIL' $$check || { echo "$$name: no FAIL line"; exit 1; }; \
		grep -E "$${fault#*=}" $$check || { echo "$$name: rejected for another reason"; exit 1; }; \
		echo "$$name: rejected"; \
	done
	rm -f $(MEASURE)/bad_layouts/eco_*.gds

# landing checks and the whole sign-off
.PHONY: ci signoff

ci:
	THREADS=$(THREADS) scripts/ci.sh

signoff:
	THREADS=$(THREADS) RECORD=$(RECORD) scripts/signoff.sh

# hand-off views read back in a fresh session, beside the sign-off's port slacks
VIEWS_CHECK := build/views_check
VIEWS_DIR ?= $(HANDOFF)
SIGNOFF_REPORTS ?= build/signoff/$(DESIGN)/timing/func

.PHONY: check-views check-views-selftest

check-views:
	@mkdir -p $(VIEWS_CHECK)
	status=0; \
	for corner in slow fast; do \
		CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) SDC_FILE=$(SDC) WORK_DIR=$(VIEWS_CHECK) \
			$(LAYOUT) scripts/check_views.tcl 2>&1 | tee $(VIEWS_CHECK)/views_$$corner.log || status=1; \
	done; \
	exit $$status

# m_axis_tvalid moved to the west edge and m_axi_bvalid left out of the slow model
check-views-selftest:
	@mkdir -p $(VIEWS_CHECK)/bad_views
	tclsh tests/cases/bad_views/make_bad_views.tcl $(VIEWS_DIR) $(VIEWS_CHECK)/bad_views
	! CORNER=slow VIEWS_DIR=$(VIEWS_CHECK)/bad_views SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) SDC_FILE=$(SDC) \
		WORK_DIR=$(VIEWS_CHECK)/bad_views $(LAYOUT) scripts/check_views.tcl > $(VIEWS_CHECK)/bad_views/views.check 2>&1
	grep -E '^  pins .*m_axi_bvalid missing from the slow Liberty.*FAIL' $(VIEWS_CHECK)/bad_views/views.check
	grep -E '^  pin sides .*m_axis_tvalid on west.*FAIL' $(VIEWS_CHECK)/bad_views/views.check

# cells and flops by unit, and the cells that the layout adds

include tools/units.mk

UNITS := build/units
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json

.PHONY: count-cells
count-cells: $(BUILD)/synth.v
	@mkdir -p $(UNITS)
	$(UNIT_SYNTHESIS) $(RTL_LIST) $(SDC) $(UNITS) $(THREADS) 2>&1 | tee $(UNITS)/synth.log
	! grep -E '$(SDC_WARNINGS)' $(UNITS)/synth.log
	python3 scripts/count_cells.py --units $(UNITS)/units.v --flat $(BUILD)/synth.v \
		--def $(FINAL_DEF) --layout-flat $(FINAL_SYNTH) --report $(SIGNOFF_REPORT) | tee $(UNITS)/cells.txt

# decap cells of the final layout and their capacitance
.PHONY: measure-decaps
measure-decaps: $(FINAL_LAYOUT)
	@mkdir -p $(MEASURE)
	python3 scripts/measure_decaps.py $(FINAL_DEF) 2>&1 | tee $(MEASURE)/decaps.log

# standard-cell power at the slow corner by group and by unit

# The slow corner is measured again from the activity of the last measure-power
# run, with a table of every instance, and its reports must equal that run's.
# The split must then reject a full-window table without its highest cell.
POWER_SPLIT := $(POWER)/split
POWER_SPLIT_ARGUMENTS = --results $(POWER_SPLIT) --corner slow --def $(FINAL_DEF) --synth $(BUILD)/synth.v \
	--lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

.PHONY: power-split
power-split:
	@mkdir -p $(POWER_SPLIT)
	INSTANCE_POWER=1 $(call power_at_corner,slow,$(POWER)/workload.log,$(POWER_WINDOWS),$(POWER_SPLIT)) \
		> $(POWER_SPLIT)/measure.log 2>&1 || grep -q '^POWER FAIL (slow)' $(POWER_SPLIT)/measure.log
	for window in full partial idle; do \
		cmp $(POWER)/power_$${window}_slow.rpt $(POWER_SPLIT)/power_$${window}_slow.rpt || exit 1; \
	done
	python3 scripts/power_split.py $(POWER_SPLIT_ARGUMENTS) | tee $(POWER_SPLIT)/power_split_slow.rst
	highest=$$(awk -F'\t' 'NR > 1 && $$3 != "Macro" && $$8 > most { most = $$8; row = NR } END { print row }' \
		$(POWER_SPLIT)/power_full_slow.tsv); \
	awk -v row=$$highest 'NR != row' $(POWER_SPLIT)/power_full_slow.tsv > $(POWER_SPLIT)/missing_cell.tsv
	! python3 scripts/power_split.py $(POWER_SPLIT_ARGUMENTS) --table $(POWER_SPLIT)/missing_cell.tsv \
		> $(POWER_SPLIT)/missing_cell.check 2>&1
	grep -E '^FAIL: the groups sum to' $(POWER_SPLIT)/missing_cell.check
	grep -E '^FAIL: the units sum to' $(POWER_SPLIT)/missing_cell.check

# warnings of every stage
include tools/warnings.mk

# The release's warnings are those of the synthesis of its RTL, of every stage
# of its start layout and of the ECO and hand-off stages.
BASE_STAGES := synth floorplan scan pdn global_place place spares cts global_route fill detail_route eco final gds
RELEASE_STAGES := metal_eco gds views_slow views_fast constraints_func constraints_shift

# The bad logs of the negative test are made from the start layout's logs,
# which the release build always holds.
.PHONY: check-release-warnings check-release-warnings-selftest
check-release-warnings-selftest:
	$(MAKE) --no-print-directory check-warnings-selftest LOGS=$(BASE)/logs

check-release-warnings:
	@mkdir -p $(WARNINGS_CHECK)
	status=0; \
	$(CHECK_WARNINGS) --logs $(BUILD)/logs --stages synth 2>&1 | tee $(WARNINGS_CHECK)/synth.log || status=1; \
	$(CHECK_WARNINGS) --logs $(BASE)/logs --stages "$(BASE_STAGES)" 2>&1 | tee $(WARNINGS_CHECK)/start.log || status=1; \
	$(CHECK_WARNINGS) --logs $(RELEASE)/logs --stages "$(RELEASE_STAGES)" 2>&1 | tee $(WARNINGS_CHECK)/release.log || status=1; \
	exit $$status
