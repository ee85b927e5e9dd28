DESIGN := turtledove_hdr
BUILD := build/$(DESIGN)
THREADS ?= 4

RTL_LIST := rtl/rtl.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST))
SDC := constraints/func.sdc
FLOW_COMMON := flow/design.tcl flow/libraries.tcl $(SDC)
FLOW_TIMED := $(FLOW_COMMON) flow/corners.tcl tools/layout_hooks.tcl

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.PHONY: synth floorplan place cts route eco final gds views layout ci-flow clean-layout FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/$(DESIGN)_fast.lib
layout: gds views
ci-flow: $(BUILD)/global_place.odb

# Each stage reruns when the checksum of its inputs changes, not their dates.
define fingerprint
	@mkdir -p $(BUILD)/logs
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
	$(call fingerprint,$@,$< flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))
$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	$(call lay_out,flow/global_place.tcl,global_place)

$(BUILD)/place.sum: $(BUILD)/global_place.odb FORCE
	$(call fingerprint,$@,$< flow/place.tcl $(FLOW_COMMON))
$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call lay_out,flow/place.tcl,place)

$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	$(call fingerprint,$@,$< flow/cts.tcl $(FLOW_TIMED))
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

# timing views, one session for each corner
$(BUILD)/views/$(DESIGN)_slow.lib: $(BUILD)/final.odb flow/views.tcl
	$(call lay_out,flow/views.tcl,views_slow,CORNER=slow)
$(BUILD)/views/$(DESIGN)_fast.lib: $(BUILD)/views/$(DESIGN)_slow.lib
	$(call lay_out,flow/views.tcl,views_fast,CORNER=fast)

clean-layout:
	rm -f $(BUILD)/*.sum $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds

FORCE:

# equivalence, scan shift and reset checks

CHECKS := build/checks_a
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	RM_IHPSG13_1P_512x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# Equivalence takes the last netlist of the CI flow, the scan shift the final
# routed netlist and the reset check the synthesized one.
EQCHECK_NETLIST ?= $(CHECKS)/global_place.v
SCAN_NETLIST ?= $(CHECKS)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
XCHECK_NETLIST ?= $(BUILD)/synth.v

SCAN_SOURCES = $(CHECKS)/cell_models.v tb/scan/sg13g2_slgcp_1.sv $(SRAM_MODELS) tb/scan/tb_scan_shift.sv
XCHECK_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/xcheck/tb_reset_xcheck.sv

include tools/eqcheck.mk tools/checks_sim.mk

.PHONY: eqcheck eqcheck-selftest scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest

$(CHECKS)/%.v: $(BUILD)/%.odb
	@mkdir -p $(CHECKS)
	DATABASE=$< NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/$*_netlist.log 2>&1

$(CHECKS)/cell_models.v:
	@mkdir -p $(CHECKS)
	$(call write_cell_models,$@)

eqcheck: $(EQCHECK_NETLIST)
	$(call prove_equal,$(CHECKS)/eqcheck,$<)

# one gate of the netlist changed, which the check must reject
eqcheck-selftest: $(EQCHECK_NETLIST)
	python3 scripts/netlist_edit.py swap-cell $< $(CHECKS)/eqcheck_changed.v sg13g2_nand2_1 sg13g2_nor2_1
	$(call prove_unequal,$(CHECKS)/eqcheck_selftest,$(CHECKS)/eqcheck_changed.v)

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
