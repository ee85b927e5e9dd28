# the main line lays out the speed grade, and the 4K derivative in a make of
# its own with DESIGN=turtledove_hdr_4k
DESIGN := turtledove_hdr_140
BUILD := build/$(DESIGN)
THREADS ?= 4
RECORD ?= 0

RTL_LIST := $(BUILD)/rtl.f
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
	$(call fingerprint,$@,$< flow/floorplan.tcl flow/pins_140.tcl signoff/$(DESIGN).limits.toml $(FLOW_COMMON))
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
	$(call fingerprint,$@,$< flow/cts.tcl flow/scan_reorder.tcl flow/scan_common.tcl flow/gated_trees.tcl flow/clusters.tcl flow/control_nets.tcl $(FLOW_TIMED))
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

# Released layouts. Each release is rebuilt from its release commit's own
# tree, which make takes from the repository's history into the build folder,
# so that no change of rtl/, the flow or the constraints on the main line can
# move it. Release 1.2's tree builds its layout with its own make file.
# Release 1.3 is release 1.2's RTL with the change patch applied forward,
# which must give the RTL of its freeze commit, synthesized and changed in
# metal by the scripts of the release 1.3 tree. Both run at the thread count
# of their release, and their final DEFs are held to the released checksums.
RELEASE_1_2_COMMIT := 7328b01c688fb222d408cfa1d0dddbb7efde05f8
RELEASE_1_3_COMMIT := c4a86232644d8623ccf5261644c23f87b2fff53c
RELEASE_1_3_RTL_COMMIT := 07ef1832fa85863fc0f60d5ed7f34fb312309466
RELEASE_THREADS := 8
TREE_1_2 := build/release_1_2
TREE_1_3 := build/release_1_3
RELEASED := turtledove_hdr

BASE := $(TREE_1_2)/build/$(RELEASED)
BASE_DEF_SHA256 := 3a69d19ac8298a146eb9ba0bdaed17fd7f35fe697bc0c2271bd3545638f62870
RELEASE_IN_TREE := build/$(RELEASED)_prev_code_hold
RELEASE := $(TREE_1_3)/$(RELEASE_IN_TREE)
RELEASE_DEF_SHA256 := 9b7827a5906156467242c0279f7c9211fb4584bcda414c9b740d64128df170b1
RELEASE_SYNTH := $(TREE_1_3)/build/$(RELEASED)/synth.v
RELEASE_SYNTH_SHA256 := 01dbb99c02a008fd6d583661d74cb1a2d02c2cade47d24d9c68ac21c415bac89
RELEASE_RTL_LIST := $(TREE_1_3)/rtl_files.f
RELEASE_HANDOFF := $(RELEASE)/handoff

# The trees' make runs without this make's command-line settings, so that
# THREADS or BUILD given here never reach a released build.
tree_make = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(1)

# $(1) commit, $(2) tree folder
define check_history
	git cat-file -e $(1)^{commit} 2>/dev/null || { \
		echo "$(2): commit $(1) is not in this checkout's history, so the release can't be rebuilt; clone the whole history, not a shallow copy"; \
		exit 1; }
endef

# $(1) file, $(2) released SHA-256, $(3) what it is
define check_released
	echo "$(2)  $(1)" | sha256sum --check --quiet - || { \
		echo "$(3): $(1) is not the released one (sha256 $(2))"; exit 1; }
endef

define extract_tree
	$(call check_history,$(1),$(2))
	rm -rf $(2)
	mkdir -p $(2)
	git archive $(1) | tar -x -C $(2)
endef

.PHONY: base release-rtl release-1.3

base: $(BASE)/final.gds

$(TREE_1_2)/release.commit:
	$(call extract_tree,$(RELEASE_1_2_COMMIT),$(TREE_1_2))
	echo $(RELEASE_1_2_COMMIT) > $@

$(BASE)/final.gds: $(TREE_1_2)/release.commit FORCE
	$(call tree_make,$(TREE_1_2)) gds THREADS=$(RELEASE_THREADS)
	$(call check_released,$(BASE)/final.def,$(BASE_DEF_SHA256),release 1.2 final DEF)

$(BASE)/final.odb $(BASE)/final.def $(BASE)/synth.v: $(BASE)/final.gds

# The RTL of release 1.3: release 1.2's with the change applied forward, and
# compared with the RTL of the freeze commit.
release-rtl: $(TREE_1_3)/release.commit

$(TREE_1_3)/release.commit: $(TREE_1_2)/release.commit
	$(call extract_tree,$(RELEASE_1_3_COMMIT),$(TREE_1_3))
	$(call check_history,$(RELEASE_1_3_RTL_COMMIT),$(TREE_1_3))
	rm -rf $(TREE_1_3)/rtl
	cp -a $(TREE_1_2)/rtl $(TREE_1_3)/rtl
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -d $(TREE_1_3) < $(TREE_1_3)/eco/prev_code_hold.patch
	mkdir -p $(TREE_1_3)/frozen
	git archive $(RELEASE_1_3_RTL_COMMIT) rtl | tar -x -C $(TREE_1_3)/frozen
	diff -r $(TREE_1_3)/frozen/rtl $(TREE_1_3)/rtl || { \
		echo "release 1.3: release 1.2's RTL with the change is not the RTL of $(RELEASE_1_3_RTL_COMMIT)"; exit 1; }
	sed 's@^rtl/@$(TREE_1_3)/rtl/@' $(TREE_1_3)/rtl/rtl.f > $(RELEASE_RTL_LIST)
	echo $(RELEASE_1_3_COMMIT) > $@

$(RELEASE_RTL_LIST): $(TREE_1_3)/release.commit

$(RELEASE_SYNTH): $(TREE_1_3)/release.commit FORCE
	$(call tree_make,$(TREE_1_3)) synth THREADS=$(RELEASE_THREADS)
	$(call check_released,$@,$(RELEASE_SYNTH_SHA256),release 1.3 synthesized netlist)

# The change in metal on release 1.2's layout, by the release 1.3 tree's
# stage script, change file and constraints.
$(RELEASE)/metal_eco.sum: $(BASE)/final.odb $(TREE_1_3)/release.commit FORCE
	$(call fingerprint,$@,$< $(addprefix $(TREE_1_3)/,eco/prev_code_hold.eco flow/metal_eco.tcl $(FLOW_TIMED)))
$(RELEASE)/final.odb: $(RELEASE)/metal_eco.sum
	$(call lay_out_in_tree,$(TREE_1_3),flow/metal_eco.tcl,$(RELEASE_IN_TREE),metal_eco,START_DB=$(CURDIR)/$(BASE)/final.odb ECO_FILE=eco/prev_code_hold.eco)
	$(call check_released,$(RELEASE)/final.def,$(RELEASE_DEF_SHA256),release 1.3 final DEF)
$(RELEASE)/final.gds: $(RELEASE)/final.odb
	cd $(TREE_1_3) && klayout -b -r scripts/gds_merge.py -rd def_file=$(RELEASE_IN_TREE)/final.def \
		-rd gds_file=$(RELEASE_IN_TREE)/final.gds 2>&1 | tee $(RELEASE_IN_TREE)/logs/gds.log
$(RELEASE)/final.def $(RELEASE)/final.v: $(RELEASE)/final.odb

# timing views, one session for each corner, and the constraints of each
# mode, by the release 1.3 tree's scripts
$(RELEASE_HANDOFF)/$(RELEASED)_slow.lib: $(RELEASE)/final.odb
	$(call lay_out_in_tree,$(TREE_1_3),flow/views.tcl,$(RELEASE_IN_TREE),views_slow,CORNER=slow)
$(RELEASE_HANDOFF)/$(RELEASED)_fast.lib: $(RELEASE_HANDOFF)/$(RELEASED)_slow.lib
	$(call lay_out_in_tree,$(TREE_1_3),flow/views.tcl,$(RELEASE_IN_TREE),views_fast,CORNER=fast)
$(RELEASE_HANDOFF)/$(RELEASED)_%.sdc: $(RELEASE)/final.odb
	$(call lay_out_in_tree,$(TREE_1_3),flow/write_constraints.tcl,$(RELEASE_IN_TREE),constraints_$*,SDC_FILE=constraints/$*.sdc MODE=$*)

# A start layout with one cell moved by one site must be rejected.
RELEASE_CHECKSUM_CHANGED := build/release_checksum/final.def

.PHONY: release-checksum-selftest
release-checksum-selftest: $(BASE)/final.def
	@mkdir -p $(dir $(RELEASE_CHECKSUM_CHANGED))
	awk '!moved && match($$0, / \+ PLACED \( [0-9]+ /) { split(substr($$0, RSTART, RLENGTH), parts, " "); \
		sub(/ \+ PLACED \( [0-9]+ /, " + PLACED ( " parts[4] + 480 " "); moved = 1 } { print }' \
		$< > $(RELEASE_CHECKSUM_CHANGED)
	! cmp -s $< $(RELEASE_CHECKSUM_CHANGED)
	! ( $(call check_released,$(RELEASE_CHECKSUM_CHANGED),$(BASE_DEF_SHA256),release 1.2 final DEF) ) \
		> $(dir $(RELEASE_CHECKSUM_CHANGED))check.log 2>&1
	grep -E '^release 1.2 final DEF: .* is not the released one' $(dir $(RELEASE_CHECKSUM_CHANGED))check.log

release-1.3: $(RELEASE_SYNTH) $(RELEASE)/final.gds $(RELEASE_HANDOFF)/$(RELEASED)_fast.lib \
	$(RELEASE_HANDOFF)/$(RELEASED)_func.sdc $(RELEASE_HANDOFF)/$(RELEASED)_shift.sdc

# Release 2.0, the 4K derivative, is rebuilt by its release commit's own make
# in its tree, hand-off set and power included, and its synthesized netlist
# and final DEF are held to the released checksums. Its project checks are
# that tree's own, run by its make on its layout beside the sign-off reports
# of its configuration here (make release-2.0-TARGET).
RELEASE_2_0_COMMIT := 02848ee60ed73419214686aea8f33932f37eed9e
TREE_2_0 := build/release_2_0
RELEASE_4K := $(TREE_2_0)/build/turtledove_hdr_4k
RELEASE_4K_SYNTH_SHA256 := 9337a0df8043a1403bbc63f7a406185b71554525aab5c08633cde156771be6ba
RELEASE_4K_DEF_SHA256 := 7e640003514d86fcd81d06ad4116700584bf182b534dde196026a28834b874f9
RELEASE_4K_SIGNOFF := build/signoff/turtledove_hdr_4k
RELEASE_2_0_SETTINGS = CHECKED=4k THREADS=$(RELEASE_THREADS) SIGNOFF_REPORTS=$(CURDIR)/$(RELEASE_4K_SIGNOFF)/timing/func \
	SIGNOFF_REPORT=$(CURDIR)/$(RELEASE_4K_SIGNOFF)/report.json

.PHONY: release-2.0 release-2.0-checksum-selftest

$(TREE_2_0)/release.commit:
	$(call extract_tree,$(RELEASE_2_0_COMMIT),$(TREE_2_0))
	echo $(RELEASE_2_0_COMMIT) > $@

release-2.0: $(TREE_2_0)/release.commit
	$(call tree_make,$(TREE_2_0)) handoff $(RELEASE_2_0_SETTINGS)
	$(call check_released,$(RELEASE_4K)/synth.v,$(RELEASE_4K_SYNTH_SHA256),release 2.0 synthesized netlist)
	$(call check_released,$(RELEASE_4K)/final.def,$(RELEASE_4K_DEF_SHA256),release 2.0 final DEF)

release-2.0-%: $(TREE_2_0)/release.commit
	$(call tree_make,$(TREE_2_0)) $* $(RELEASE_2_0_SETTINGS)

# a synthesized netlist with one gate changed and a final DEF with one cell
# moved by one site must be rejected
RELEASE_2_0_CHANGED := build/release_2_0_checksum

release-2.0-checksum-selftest:
	@mkdir -p $(RELEASE_2_0_CHANGED)
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(RELEASE_4K)/synth.v > $(RELEASE_2_0_CHANGED)/synth.v
	awk '!moved && match($$0, / \+ PLACED \( [0-9]+ /) { split(substr($$0, RSTART, RLENGTH), parts, " "); \
		sub(/ \+ PLACED \( [0-9]+ /, " + PLACED ( " parts[4] + 480 " "); moved = 1 } { print }' \
		$(RELEASE_4K)/final.def > $(RELEASE_2_0_CHANGED)/final.def
	! cmp -s $(RELEASE_4K)/synth.v $(RELEASE_2_0_CHANGED)/synth.v
	! cmp -s $(RELEASE_4K)/final.def $(RELEASE_2_0_CHANGED)/final.def
	! ( $(call check_released,$(RELEASE_2_0_CHANGED)/synth.v,$(RELEASE_4K_SYNTH_SHA256),release 2.0 synthesized netlist) ) \
		> $(RELEASE_2_0_CHANGED)/synth.check 2>&1
	grep -E '^release 2.0 synthesized netlist: .* is not the released one' $(RELEASE_2_0_CHANGED)/synth.check
	! ( $(call check_released,$(RELEASE_2_0_CHANGED)/final.def,$(RELEASE_4K_DEF_SHA256),release 2.0 final DEF) ) \
		> $(RELEASE_2_0_CHANGED)/def.check 2>&1
	grep -E '^release 2.0 final DEF: .* is not the released one' $(RELEASE_2_0_CHANGED)/def.check

# Release 3.0, the speed grade, is rebuilt by its release commit's own make in
# its tree: synthesis, layout with its ECO stage, views and the hand-off set
# with power, held to the checksums of run 49. The tree's layout runs on the
# cores given here, or on its own default set when none are.
RELEASE_3_0_COMMIT := be146303bed7adfde544d9115d5eb07454678811
TREE_3_0 := build/release_3_0
RELEASE_140 := $(TREE_3_0)/build/turtledove_hdr_140
RELEASE_140_SYNTH_SHA256 := 10e75b451459d736d5186dd673a6c633d049981b418730b86f12eebc2366270f
RELEASE_140_DEF_SHA256 := 77b20a97ec377fbc4cb16dcaa1caa7f00be47d1e88f63ea5cb7b84331952f5bd
RELEASE_3_0_SETTINGS = CHECKED=140 THREADS=$(RELEASE_THREADS) \
	$(if $(filter command line environment,$(origin CORES)),CORES=$(CORES))

.PHONY: release-3.0 release-3.0-checksum-selftest

$(TREE_3_0)/release.commit:
	$(call extract_tree,$(RELEASE_3_0_COMMIT),$(TREE_3_0))
	echo $(RELEASE_3_0_COMMIT) > $@

release-3.0: $(TREE_3_0)/release.commit
	$(call tree_make,$(TREE_3_0)) handoff $(RELEASE_3_0_SETTINGS)
	$(call check_released,$(RELEASE_140)/synth.v,$(RELEASE_140_SYNTH_SHA256),release 3.0 synthesized netlist)
	$(call check_released,$(RELEASE_140)/final.def,$(RELEASE_140_DEF_SHA256),release 3.0 final DEF)

release-3.0-%: $(TREE_3_0)/release.commit
	$(call tree_make,$(TREE_3_0)) $* $(RELEASE_3_0_SETTINGS)

# a synthesized netlist with one gate changed and a final DEF with one cell
# moved by one site must be rejected
RELEASE_3_0_CHANGED := build/release_3_0_checksum

release-3.0-checksum-selftest:
	@mkdir -p $(RELEASE_3_0_CHANGED)
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(RELEASE_140)/synth.v > $(RELEASE_3_0_CHANGED)/synth.v
	awk '!moved && match($$0, / \+ PLACED \( [0-9]+ /) { split(substr($$0, RSTART, RLENGTH), parts, " "); \
		sub(/ \+ PLACED \( [0-9]+ /, " + PLACED ( " parts[4] + 480 " "); moved = 1 } { print }' \
		$(RELEASE_140)/final.def > $(RELEASE_3_0_CHANGED)/final.def
	! cmp -s $(RELEASE_140)/synth.v $(RELEASE_3_0_CHANGED)/synth.v
	! cmp -s $(RELEASE_140)/final.def $(RELEASE_3_0_CHANGED)/final.def
	! ( $(call check_released,$(RELEASE_3_0_CHANGED)/synth.v,$(RELEASE_140_SYNTH_SHA256),release 3.0 synthesized netlist) ) \
		> $(RELEASE_3_0_CHANGED)/synth.check 2>&1
	grep -E '^release 3.0 synthesized netlist: .* is not the released one' $(RELEASE_3_0_CHANGED)/synth.check
	! ( $(call check_released,$(RELEASE_3_0_CHANGED)/final.def,$(RELEASE_140_DEF_SHA256),release 3.0 final DEF) ) \
		> $(RELEASE_3_0_CHANGED)/def.check 2>&1
	grep -E '^release 3.0 final DEF: .* is not the released one' $(RELEASE_3_0_CHANGED)/def.check

# further metal-only ECOs on the routed database of release 1.2, by the
# flow's stage script on the main line, each in a build folder of its own
ECO ?= eco/rehearsal.eco
eco_build = build/$(RELEASED)_$(basename $(notdir $(1)))
ECO_BUILD := $(call eco_build,$(ECO))

.PHONY: metal-eco
metal-eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/metal_eco.sum: $(BASE)/final.odb FORCE
	$(call fingerprint,$@,$< $(ECO) flow/metal_eco.tcl $(FLOW_TIMED))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/metal_eco.sum
	@mkdir -p $(ECO_BUILD)/logs
	LAYOUT_DESIGN=$(RELEASED) BUILD_DIR=$(ECO_BUILD) START_DB=$(BASE)/final.odb ECO_FILE=$(ECO) SDC_FILE=$(SDC) \
		THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/metal_eco.log
	! grep -E '$(SDC_WARNINGS)' $(ECO_BUILD)/logs/metal_eco.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/gds_merge.py
	klayout -b -r scripts/gds_merge.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

# Each design on the main line is synthesized from its own description, with
# its file list written first, also on a clean checkout.
DESIGN_FILE := designs/$(DESIGN).json
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

define synthesize
	@mkdir -p $(BUILD)/logs
	$(call synthesize_netlist,$(RTL_LIST),$(BUILD),$(DESIGN),$(call design_list,$(DESIGN_FILE),macros))
	cp $(BUILD)/synth.log $(BUILD)/logs/synth.log
endef

$(BUILD)/rtl.f: $(DESIGN_FILE)
	@mkdir -p $(BUILD)
	printf '%s\n' $(call design_list,$(DESIGN_FILE),files) > $@

$(BUILD)/synth.sum: $(RTL_LIST)

# the derivative for 4K frames
# Its layout runs the same stage rules in a make of its own, with its design,
# build folder and measurement folder. The flow scripts choose their design
# settings by the name in LAYOUT_DESIGN, which the checks of a released
# layout set to its top.
DERIVATIVE := turtledove_hdr_4k
DERIVATIVE_BUILD := build/$(DERIVATIVE)
export LAYOUT_DESIGN = $(if $(filter release 4k,$(CHECKED)),$(CHECKED_TOP),$(DESIGN))
DERIVATIVE_MAKE = $(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) MEASURE=build/measure_$(DERIVATIVE)

# the global route's use of the free tracks in every gcell, as a picture
.PHONY: congestion-map
congestion-map: $(BUILD)/global_route.odb
	@mkdir -p $(MEASURE)
	BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) THREADS=$(THREADS) MAP_FILE=$(MEASURE)/congestion_map.txt \
		$(LAYOUT) scripts/congestion_map.tcl > $(MEASURE)/congestion_map.log 2>&1
	python3 scripts/congestion_picture.py $(MEASURE)/congestion_map.txt $(MEASURE)/congestion_map.png \
		| tee $(MEASURE)/congestion_summary.txt

.PHONY: layout-4k ci-flow-4k check-floorplan-4k check-floorplan-4k-selftest congestion-map-4k
layout-4k:
	$(DERIVATIVE_MAKE) layout
ci-flow-4k:
	$(DERIVATIVE_MAKE) ci-flow
check-floorplan-4k:
	$(DERIVATIVE_MAKE) check-floorplan
check-floorplan-4k-selftest:
	$(DERIVATIVE_MAKE) check-floorplan-selftest
congestion-map-4k:
	$(DERIVATIVE_MAKE) congestion-map

# The rehearsal of the stage on the release layout, judged by its own sign-off
# configuration, one group a run. The goals need the frozen figures of the
# logic run and the figures of the locked goals, from placement and the bench,
# in the same run.
.PHONY: eco-rehearsal
eco-rehearsal:
	$(MAKE) --no-print-directory metal-eco ECO=eco/rehearsal.eco
	$(MAKE) --no-print-directory compare-gds COMPARE_AFTER=$(call eco_build,eco/rehearsal.eco)/final.gds
	$(MAKE) --no-print-directory check-warnings LOGS=$(call eco_build,eco/rehearsal.eco)/logs STAGES="metal_eco gds"
	for groups in logic,placement,bench,goals timing routing; do \
		signoff run signoff/turtledove_hdr_rehearsal.toml -j $(THREADS) --only $$groups \
			--out build/rehearsal_$${groups%%,*} || exit 1; \
	done

# Metal-only ECOs on the derivative's routed layout, by the same stage script
# with the derivative's design settings, each in a build folder of its own.
# The start is the derivative's layout as its own make builds it. A change
# file names the gates and nets of one layout, so the derivative's stage
# takes its own rehearsal unless ECO is given.
ifneq ($(DESIGN),$(DERIVATIVE))
DERIVATIVE_ECO := $(if $(filter file,$(origin ECO)),eco/rehearsal_4k.eco,$(ECO))
derivative_eco_build = $(DERIVATIVE_BUILD)_$(basename $(notdir $(1)))
DERIVATIVE_ECO_BUILD := $(call derivative_eco_build,$(DERIVATIVE_ECO))
REHEARSAL_4K_BUILD := $(call derivative_eco_build,eco/rehearsal_4k.eco)
SIGNOFF_JOBS ?= 4
SIGNOFF_CORES ?= $(CORES)

.PHONY: metal-eco-4k eco-rehearsal-4k
metal-eco-4k: $(DERIVATIVE_ECO_BUILD)/final.gds

$(DERIVATIVE_BUILD)/final.gds: FORCE
	$(DERIVATIVE_MAKE) gds
$(DERIVATIVE_BUILD)/final.odb $(DERIVATIVE_BUILD)/final.def $(DERIVATIVE_BUILD)/synth.v: $(DERIVATIVE_BUILD)/final.gds

$(DERIVATIVE_ECO_BUILD)/metal_eco.sum: $(DERIVATIVE_BUILD)/final.odb FORCE
	$(call fingerprint,$@,$< $(DERIVATIVE_ECO) flow/metal_eco.tcl $(FLOW_TIMED))
$(DERIVATIVE_ECO_BUILD)/final.odb: $(DERIVATIVE_ECO_BUILD)/metal_eco.sum
	@mkdir -p $(DERIVATIVE_ECO_BUILD)/logs
	LAYOUT_DESIGN=$(DERIVATIVE) BUILD_DIR=$(DERIVATIVE_ECO_BUILD) START_DB=$(DERIVATIVE_BUILD)/final.odb \
		ECO_FILE=$(DERIVATIVE_ECO) SDC_FILE=$(SDC) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
		$(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(DERIVATIVE_ECO_BUILD)/logs/metal_eco.log
	! grep -E '$(SDC_WARNINGS)' $(DERIVATIVE_ECO_BUILD)/logs/metal_eco.log

$(DERIVATIVE_ECO_BUILD)/final.gds: $(DERIVATIVE_ECO_BUILD)/final.odb scripts/gds_merge.py
	LAYOUT_DESIGN=$(DERIVATIVE) klayout -b -r scripts/gds_merge.py -rd def_file=$(DERIVATIVE_ECO_BUILD)/final.def \
		-rd gds_file=$@ 2>&1 | tee $(DERIVATIVE_ECO_BUILD)/logs/gds.log

$(DERIVATIVE_ECO_BUILD)/final.def $(DERIVATIVE_ECO_BUILD)/final.v: $(DERIVATIVE_ECO_BUILD)/final.odb

# The derivative's rehearsal, judged by its own sign-off configuration in the
# same groups as the released rehearsal, SIGNOFF_JOBS jobs a run on
# SIGNOFF_CORES.
eco-rehearsal-4k:
	$(MAKE) --no-print-directory metal-eco-4k ECO=eco/rehearsal_4k.eco
	$(MAKE) --no-print-directory compare-gds COMPARE_BEFORE=$(DERIVATIVE_BUILD)/final.gds \
		COMPARE_AFTER=$(REHEARSAL_4K_BUILD)/final.gds MEASURE=build/measure_$(DERIVATIVE)
	$(MAKE) --no-print-directory check-warnings LOGS=$(REHEARSAL_4K_BUILD)/logs STAGES="metal_eco gds"
	for groups in logic,placement,bench,goals timing routing; do \
		taskset -c $(SIGNOFF_CORES) signoff run signoff/turtledove_hdr_4k_rehearsal.toml -j $(SIGNOFF_JOBS) \
			--only $$groups --out build/rh4k_$${groups%%,*} || exit 1; \
	done
endif

# Metal-only ECOs on the speed grade's routed layout, by the same stage
# script, each in a build folder of its own, the speed grade's rehearsal
# unless ECO is given, and the rehearsal judged by its own sign-off
# configuration in the same groups as the released ones.
ifeq ($(DESIGN),turtledove_hdr_140)
MAIN_ECO := $(if $(filter file,$(origin ECO)),eco/rehearsal_140.eco,$(ECO))
main_eco_build = $(BUILD)_$(basename $(notdir $(1)))
MAIN_ECO_BUILD := $(call main_eco_build,$(MAIN_ECO))
REHEARSAL_140_BUILD := $(call main_eco_build,eco/rehearsal_140.eco)

.PHONY: metal-eco-140 eco-rehearsal-140
metal-eco-140: $(MAIN_ECO_BUILD)/final.gds

$(MAIN_ECO_BUILD)/metal_eco.sum: $(BUILD)/final.odb FORCE
	$(call fingerprint,$@,$< $(MAIN_ECO) flow/metal_eco.tcl $(FLOW_TIMED))
$(MAIN_ECO_BUILD)/final.odb: $(MAIN_ECO_BUILD)/metal_eco.sum
	@mkdir -p $(MAIN_ECO_BUILD)/logs
	BUILD_DIR=$(MAIN_ECO_BUILD) START_DB=$(BUILD)/final.odb ECO_FILE=$(MAIN_ECO) SDC_FILE=$(SDC) THREADS=$(THREADS) \
		LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(MAIN_ECO_BUILD)/logs/metal_eco.log
	! grep -E '$(SDC_WARNINGS)' $(MAIN_ECO_BUILD)/logs/metal_eco.log

$(MAIN_ECO_BUILD)/final.gds: $(MAIN_ECO_BUILD)/final.odb scripts/gds_merge.py
	klayout -b -r scripts/gds_merge.py -rd def_file=$(MAIN_ECO_BUILD)/final.def -rd gds_file=$@ 2>&1 \
		| tee $(MAIN_ECO_BUILD)/logs/gds.log

$(MAIN_ECO_BUILD)/final.def $(MAIN_ECO_BUILD)/final.v: $(MAIN_ECO_BUILD)/final.odb

eco-rehearsal-140:
	$(MAKE) --no-print-directory metal-eco-140 ECO=eco/rehearsal_140.eco
	$(MAKE) --no-print-directory compare-gds COMPARE_BEFORE=$(BUILD)/final.gds \
		COMPARE_AFTER=$(REHEARSAL_140_BUILD)/final.gds
	$(MAKE) --no-print-directory check-warnings LOGS=$(REHEARSAL_140_BUILD)/logs STAGES="metal_eco gds"
	for groups in logic,placement,bench,goals timing routing; do \
		taskset -c $(SIGNOFF_CORES) signoff run signoff/turtledove_hdr_140_rehearsal.toml -j $(SIGNOFF_JOBS) \
			--only $$groups --out build/rh140_$${groups%%,*} || exit 1; \
	done
endif

# timing views, one session for each corner, and the constraints of each
# mode, of the main line's layout
$(BUILD)/handoff/$(DESIGN)_slow.lib: $(BUILD)/final.odb flow/views.tcl
	$(call lay_out,flow/views.tcl,views_slow,CORNER=slow)
$(BUILD)/handoff/$(DESIGN)_fast.lib: $(BUILD)/handoff/$(DESIGN)_slow.lib
	$(call lay_out,flow/views.tcl,views_fast,CORNER=fast)
$(BUILD)/handoff/$(DESIGN)_%.sdc: $(BUILD)/final.odb constraints/%.sdc flow/write_constraints.tcl
	$(call lay_out,flow/write_constraints.tcl,constraints_$*,SDC_FILE=constraints/$*.sdc MODE=$*)

# The project's checks read one layout, CHECKED=release (release 1.3, rebuilt
# from its release trees) or CHECKED=140 (the speed grade, rtl/ through the
# flow on the main line), with that layout's RTL, constraints and sign-off
# reports. The start is the layout whose cells and scan chains it keeps.
# Release 2.0's checks are those of its own tree (release-2.0-TARGET).
CHECKED ?= 140
ifeq ($(CHECKED),release)
CHECKED_BUILD := $(RELEASE)
CHECKED_START := $(BASE)
CHECKED_SYNTH := $(RELEASE_SYNTH)
CHECKED_RTL_LIST := $(RELEASE_RTL_LIST)
CHECKED_RTL := $(TREE_1_3)/rtl
CHECKED_CONSTRAINTS := $(TREE_1_3)/constraints
CHECKED_SIGNOFF := build/signoff/$(RELEASED)
CHECKED_MACROS := u_row_cache
CHECKED_TOP := $(RELEASED)
CHECKED_DESIGN := design.json
SPEND_BUILD := $(BASE)
SPEND_SDC := $(TREE_1_3)/constraints/func.sdc
else ifeq ($(CHECKED),140)
CHECKED_BUILD := $(BUILD)
CHECKED_START := $(BUILD)
CHECKED_SYNTH := $(BUILD)/synth.v
CHECKED_RTL_LIST := $(RTL_LIST)
CHECKED_RTL := rtl
CHECKED_CONSTRAINTS := constraints
CHECKED_SIGNOFF := build/signoff/$(DESIGN)
CHECKED_MACROS := u_core.u_row_cache.gen_macros
CHECKED_TOP := $(DESIGN)
CHECKED_SCOPE := u_core.
CHECKED_SRAMS := $(call design_list,$(DESIGN_FILE),macros)
CHECKED_BENCH := tb/axi_dram_model_140.sv tb/tb_turtledove_hdr_140.sv
CHECKED_WORKLOAD := workload_140
SECOND_WORKLOAD := workload_140_motion
# The testbench clocks pix_clk at 8.333 ns unless told; the power runs take
# the speed grade's own period from its design description.
CHECKED_WORKLOAD_ARGS := +period_ns=$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_FILE))
CHECKED_DESIGN := $(DESIGN_FILE)
else ifeq ($(CHECKED),4k)
# release 2.0 for the power measured again, by group and by unit, and the
# cells by layout step alone, since its other checks are its tree's own
CHECKED_BUILD := $(RELEASE_4K)
CHECKED_START := $(RELEASE_4K)
CHECKED_SYNTH := $(RELEASE_4K)/synth.v
CHECKED_RTL := $(TREE_2_0)/rtl
CHECKED_CONSTRAINTS := $(TREE_2_0)/constraints
CHECKED_SIGNOFF := $(RELEASE_4K_SIGNOFF)
CHECKED_TOP := turtledove_hdr_4k
CHECKED_SCOPE := u_core.
CHECKED_SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
CHECKED_BENCH := tb/axi_dram_model.sv tb/axi_burst_bounds.sv tb/tb_turtledove_hdr_4k.sv
CHECKED_BENCH_TOP := tb_4k
CHECKED_WORKLOAD := workload_4k
SPEND_BUILD := $(RELEASE_4K)
SPEND_SDC := $(TREE_2_0)/constraints/func.sdc
else
$(error CHECKED is release, 140 or 4k, not $(CHECKED))
endif
# the top, the scope of its units, its SRAMs and its top-level testbench
CHECKED_SCOPE ?=
CHECKED_SRAMS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
CHECKED_BENCH ?= tb/axi_dram_model.sv tb/tb_turtledove_hdr.sv
CHECKED_BENCH_TOP ?= tb
CHECKED_WORKLOAD ?= workload
CHECKED_WORKLOAD_ARGS ?=
SECOND_WORKLOAD ?=
CHECKED_RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(CHECKED_RTL_LIST))
HANDOFF := $(CHECKED_BUILD)/handoff

# the hand-off set: layout, views, constraints and the power reports
handoff: $(CHECKED_SYNTH) $(CHECKED_BUILD)/final.gds $(HANDOFF)/$(CHECKED_TOP)_fast.lib $(HANDOFF)/$(CHECKED_TOP)_func.sdc \
	$(HANDOFF)/$(CHECKED_TOP)_shift.sdc
	$(MAKE) --no-print-directory measure-power CHECKED=$(CHECKED)
	cp $(CHECKED_BUILD)/final.gds $(HANDOFF)/$(CHECKED_TOP).gds
	rm -rf $(HANDOFF)/power
	mkdir -p $(HANDOFF)/power
	cp $(POWER)/power_full.rpt $(POWER)/power_partial.rpt $(POWER)/power_idle.rpt $(POWER)/power_full_slow.rpt \
		$(POWER)/power_partial_slow.rpt $(POWER)/power_idle_slow.rpt $(POWER)/power_summary.rpt $(HANDOFF)/power/

clean-layout:
	rm -f $(BUILD)/*.sum $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds

FORCE:

# equivalence, scan shift and reset checks

CHECKS := build/checks_$(CHECKED)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,$(CHECKED_SRAMS:=.v) RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# Equivalence takes the last netlist of the CI flow, and the scan shift and
# the four-state checks the final netlist of the checked layout, whose chains
# are those of its start.
EQUIVALENCE_NETLIST ?= $(CHECKS)/global_place.v
SCAN_NETLIST ?= $(CHECKS)/final.v
SCAN_CHAINS ?= $(CHECKED_START)/scan_chains_cts.txt
XCHECK_NETLIST ?= $(CHECKED_BUILD)/final.v

# The reset, SRAM and previous-code checks run pix_clk at the period of the
# checked design's description, and the scan shift runs both clocks at the
# shift mode's period, 40 ns in every part. Each self-test also puts a 10 ns
# clock on the testbench ahead of the check's own, which the check must
# reject.
SHIFT_SDC = $(CHECKED_CONSTRAINTS)/shift.sdc
OTHER_PERIOD := +period_ns=10.0

SCAN_SOURCES = $(CHECKS)/cell_models.v tb/scan/sg13g2_slgcp_1.sv $(SRAM_MODELS) tb/scan/tb_scan_shift.sv
XCHECK_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/xcheck/tb_reset_xcheck.sv

include tools/equivalence.mk tools/checks_sim.mk

.PHONY: equivalence equivalence-selftest scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest \
	sram-xcheck sram-xcheck-selftest

$(CHECKS)/%.v: $(BUILD)/%.odb
	@mkdir -p $(CHECKS)
	DATABASE=$< NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/$*_netlist.log 2>&1

$(CHECKS)/final.v: $(CHECKED_BUILD)/final.odb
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
		--work $(CHECKS)/scan_shift --sdc $(SHIFT_SDC) $(SCAN_NETLIST) $(SCAN_SOURCES)

# the scan input of one flop in the middle of chain 3 tied low, and the
# testbench held to another clock
scan-shift-selftest: $(SCAN_NETLIST) $(CHECKS)/cell_models.v
	python3 scripts/netlist_edit.py cut-scan $(SCAN_NETLIST) $(CHECKS)/scan_cut.v $(SCAN_CHAINS) 3
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --simulator "$(CHECK_SIMULATOR)" \
		--work $(CHECKS)/scan_shift_selftest --sdc $(SHIFT_SDC) --expect-failure 3 $(CHECKS)/scan_cut.v $(SCAN_SOURCES)
	! python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --simulator "$(CHECK_SIMULATOR) $(OTHER_PERIOD)" \
		--work $(CHECKS)/scan_shift_period --sdc $(SHIFT_SDC) $(SCAN_NETLIST) $(SCAN_SOURCES) \
		> $(CHECKS)/scan_shift_period.log 2>&1
	grep -E '^scan shift FAIL: shifted at 10.000 ns, not at the [0-9.]+ ns of ' $(CHECKS)/scan_shift_period.log

reset-xcheck: $(XCHECK_NETLIST) $(CHECKED_RTL_LIST)
	python3 scripts/reset_xcheck.py --simulator "$(CHECK_SIMULATOR)" --work $(CHECKS)/reset_xcheck_rtl \
		--design $(CHECKED_DESIGN) $(CHECKED_RTL_FILES) $(XCHECK_SOURCES)
	python3 scripts/reset_xcheck.py --simulator "$(CHECK_SIMULATOR)" --work $(CHECKS)/reset_xcheck_netlist \
		--design $(CHECKED_DESIGN) $(XCHECK_NETLIST) $(XCHECK_SOURCES)

# the RTL with the reset of m_axis_tvalid removed, and the testbench held to
# another clock
reset-xcheck-selftest: $(CHECKED_RTL_LIST)
	python3 scripts/reset_xcheck.py --simulator "$(CHECK_SIMULATOR)" --work $(CHECKS)/reset_xcheck_selftest \
		--design $(CHECKED_DESIGN) --drop-reset m_axis_tvalid $(CHECKED_RTL_FILES) $(XCHECK_SOURCES)
	! python3 scripts/reset_xcheck.py --simulator "$(CHECK_SIMULATOR) $(OTHER_PERIOD)" \
		--work $(CHECKS)/reset_xcheck_period --design $(CHECKED_DESIGN) $(CHECKED_RTL_FILES) $(XCHECK_SOURCES) \
		> $(CHECKS)/reset_xcheck_period.log 2>&1
	grep -E '^reset xcheck FAIL: pix_clk ran at 10.000 ns, not at the [0-9.]+ ns of ' $(CHECKS)/reset_xcheck_period.log

# The SRAM pins are probed on a case of the top-level testbench, which
# starts from power-up and reaches every macro, on the reset check's netlist.
SRAM_XCHECK_CASE ?= resets
SRAM_XCHECK_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) $(CHECKED_BENCH) tb/xcheck/sram_probe.sv
sram-xcheck sram-xcheck-selftest: CHECK_TOP = $(CHECKED_BENCH_TOP)

sram-xcheck: $(XCHECK_NETLIST)
	python3 scripts/sram_xcheck.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR)" --work $(CHECKS)/sram_xcheck \
		--case $(SRAM_XCHECK_CASE) --netlist $(XCHECK_NETLIST) --design $(CHECKED_DESIGN) $(SRAM_XCHECK_SOURCES)

# the netlist with the reset of the delay-row write enable cut, and the
# testbench held to another clock
sram-xcheck-selftest: $(XCHECK_NETLIST)
	python3 scripts/sram_xcheck.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR)" \
		--work $(CHECKS)/sram_xcheck_selftest --case $(SRAM_XCHECK_CASE) --netlist $(XCHECK_NETLIST) \
		--design $(CHECKED_DESIGN) --cut-reset $(CHECKED_SCOPE)u_row_cache.delay_write $(SRAM_XCHECK_SOURCES)
	! python3 scripts/sram_xcheck.py --simulator "taskset -c $(CORES) $(CHECK_SIMULATOR) $(OTHER_PERIOD)" \
		--work $(CHECKS)/sram_xcheck_period --case $(SRAM_XCHECK_CASE) --netlist $(XCHECK_NETLIST) \
		--design $(CHECKED_DESIGN) $(SRAM_XCHECK_SOURCES) > $(CHECKS)/sram_xcheck_period.log 2>&1
	grep -E '^sram xcheck FAIL: .* clocked at 10.000 ns' $(CHECKS)/sram_xcheck_period.log

# previous-code words that the row cache leaves unwritten are never used

PREV_CODE_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/row_cache/prev_code_monitor.sv
PREV_CODE_MUTANT := $(CHECKS)/prev_code_check_selftest

# The bench checks take the RTL files, the top-level testbench and its runs
# from the checked design's description.

.PHONY: prev-code-check prev-code-check-selftest

# The monitor is bound into the row cache, so it reaches the macros in the
# scope that the RTL gives them in the core, below the checked unit scope.
PREV_CODE_SIMULATOR = taskset -c $(CORES) \
	$(call bench_check_simulator,+define+ROW_CACHE_MACROS=$(patsubst $(CHECKED_SCOPE)%,%,$(CHECKED_MACROS)))

prev-code-check: $(CHECKED_RTL_LIST)
	python3 scripts/prev_code_check.py --simulator "$(PREV_CODE_SIMULATOR)" --design $(CHECKED_DESIGN) \
		--work $(CHECKS)/prev_code_check --rtl $(CHECKED_RTL) $(PREV_CODE_SOURCES)

# the motion window without its top-row rule, so that row 1 takes the
# previous-code word, and the saturation run alone with the testbench held to
# another clock
prev-code-check-selftest: $(CHECKED_RTL_LIST)
	rm -rf $(PREV_CODE_MUTANT)
	mkdir -p $(PREV_CODE_MUTANT)/rtl
	cp $(CHECKED_RTL_FILES) $(PREV_CODE_MUTANT)/rtl/
	sed -i 's/slot_top ? code_row\[l\*4 +: 4\] : code_prev\[l\*4 +: 4\]/code_prev[l*4 +: 4]/' \
		$(PREV_CODE_MUTANT)/rtl/hdr_motion_window.sv
	! cmp -s $(CHECKED_RTL)/hdr_motion_window.sv $(PREV_CODE_MUTANT)/rtl/hdr_motion_window.sv
	! python3 scripts/prev_code_check.py --simulator "$(PREV_CODE_SIMULATOR)" --design $(CHECKED_DESIGN) \
		--work $(PREV_CODE_MUTANT)/runs --rtl $(PREV_CODE_MUTANT)/rtl $(PREV_CODE_SOURCES) \
		> $(PREV_CODE_MUTANT)/check.log 2>&1
	grep -E '^prev code check FAIL: the monitor failed in [0-9]+ of [0-9]+ runs' $(PREV_CODE_MUTANT)/check.log
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); runs = design["bench"]["plusargs"]; \
		design["bench"]["plusargs"] = [run + " " + sys.argv[3] for run in runs if run.startswith("+test=saturation ")]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(CHECKED_DESIGN) $(PREV_CODE_MUTANT)/saturation.json \
		$(OTHER_PERIOD)
	! python3 scripts/prev_code_check.py --simulator "$(PREV_CODE_SIMULATOR)" --design $(PREV_CODE_MUTANT)/saturation.json \
		--work $(PREV_CODE_MUTANT)/period --rtl $(CHECKED_RTL) $(PREV_CODE_SOURCES) > $(PREV_CODE_MUTANT)/period.log 2>&1
	grep -E '^prev code check FAIL: 1 of 1 runs failed: saturation' $(PREV_CODE_MUTANT)/period.log
	grep -E '^prev code check: saturation.*clocked at 10.000 ns, not [0-9.]+ ns' $(PREV_CODE_MUTANT)/period.log

# every delay write four edges after its read's issue, which the row-0 flag
# of the previous-code row relies on

WRITE_DELAY_SOURCES = $(KIT_CELL_MODELS) $(SRAM_MODELS) tb/row_cache/write_delay_check.sv
WRITE_DELAY_SIMULATOR = taskset -c $(CORES) $(call bench_check_simulator)
WRITE_DELAY_MUTANT := $(CHECKS)/row_cache_write_delay_selftest

.PHONY: row-cache-write-delay row-cache-write-delay-selftest

row-cache-write-delay: $(CHECKED_RTL_LIST)
	python3 scripts/write_delay_check.py --simulator "$(WRITE_DELAY_SIMULATOR)" --design $(CHECKED_DESIGN) \
		--work $(CHECKS)/row_cache_write_delay --rtl $(CHECKED_RTL) $(WRITE_DELAY_SOURCES)

# the write stage of the delay rows one register earlier, three edges after
# the issue, with the row-0 flag left as it is
WRITE_DELAY_MOVE := -e 's/delay_write <= capture_valid & capture_ring;/delay_write <= pass_valid \& pass_ring;/' \
	-e 's/delay_write_entry <= capture_entry;/delay_write_entry <= pass_entry;/' \
	-e 's/delay_write_address <= capture_address;/delay_write_address <= pass_address;/'

row-cache-write-delay-selftest: $(CHECKED_RTL_LIST)
	rm -rf $(WRITE_DELAY_MUTANT)
	mkdir -p $(WRITE_DELAY_MUTANT)/rtl
	cp $(CHECKED_RTL_FILES) $(WRITE_DELAY_MUTANT)/rtl/
	sed -i $(WRITE_DELAY_MOVE) $(WRITE_DELAY_MUTANT)/rtl/hdr_row_cache.sv
	test $$(diff $(CHECKED_RTL)/hdr_row_cache.sv $(WRITE_DELAY_MUTANT)/rtl/hdr_row_cache.sv | grep -c '^>') = 3
	! python3 scripts/write_delay_check.py --simulator "$(WRITE_DELAY_SIMULATOR)" --design $(CHECKED_DESIGN) \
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

MEASURE := build/measure_$(CHECKED)
FLOW_SETTINGS = $(wildcard flow/*.tcl) tools/layout_hooks.tcl

# The floorplan check reads the CI flow's last DEF, the measurements the
# checked layout. Set FLOORPLAN_LAYOUT or FINAL_LAYOUT empty to measure files
# as they stand without rebuilding them.
FLOORPLAN_LAYOUT ?= $(BUILD)/global_place.odb
FLOORPLAN_DEF ?= $(BUILD)/global_place.def
FINAL_BUILD ?= $(CHECKED_BUILD)
FINAL_LAYOUT ?= $(FINAL_BUILD)/final.odb
FINAL_DEF ?= $(FINAL_BUILD)/final.def
FINAL_GDS ?= $(FINAL_BUILD)/final.gds
FINAL_NETLIST ?= $(FINAL_BUILD)/final.v
FINAL_SPEF_SLOW ?= $(FINAL_BUILD)/final_slow.spef
FINAL_SPEF_FAST ?= $(FINAL_BUILD)/final_fast.spef
FINAL_SPEF_TYPICAL ?= $(FINAL_BUILD)/final_typical.spef
# the synthesis that the checked layout's cells come from, that of its start
FINAL_SYNTH ?= $(CHECKED_START)/synth.v
MEASURE_MODES ?= $(CHECKED_CONSTRAINTS)/func.sdc $(CHECKED_CONSTRAINTS)/shift.sdc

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
FLOORPLAN_FAULTS := macro_in_keepout='cell (u_core\.)?u_row_cache\.(gen_macros\.)?u_prev_code' \
	pin_on_wrong_side='pin sides.*s_axis_tvalid on south.*FAIL' \
	rotated_macro='orientation.*u_acc_delay_low.*pins face north.*FAIL' \
	chain_on_synchronizer='chain 8.*ends on synchronizer stage.*FAIL' \
	wire_in_keepout='wire of reg_ack' \
	die_over_goal='die.area.*um2.\(goal.at.most.[0-9]+\).+FAIL'

# the derivative's north arm moved east, into the passage between the arms
ifeq ($(DESIGN),$(DERIVATIVE))
FLOORPLAN_FAULTS += narrow_passage='passage.*u_acc_delay_low.*u_pixcode_delay.*FAIL'
endif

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

# every leaf net of the clock trees, with its driver, loads, span and the
# worst clock-pin edge at the typical and slow corners, as figures without a
# limit. With both SPEF files empty the wires are estimated from the
# placement, as for a stage database (CLOCK_LEAVES_LAYOUT=build/NAME/cts.odb).
CLOCK_LEAVES_LAYOUT ?= $(FINAL_DEF)
CLOCK_LEAVES_SPEF_TYPICAL ?= $(FINAL_SPEF_TYPICAL)
CLOCK_LEAVES_SPEF_SLOW ?= $(FINAL_SPEF_SLOW)

.PHONY: report-clock-leaves
report-clock-leaves: $(FINAL_LAYOUT)
	@mkdir -p $(MEASURE)
	LAYOUT_FILE=$(CLOCK_LEAVES_LAYOUT) SDC_FILE=constraints/func.sdc SPEF_TYPICAL=$(CLOCK_LEAVES_SPEF_TYPICAL) \
		SPEF_SLOW=$(CLOCK_LEAVES_SPEF_SLOW) $(LAYOUT) scripts/report_clock_leaves.tcl 2>&1 | tee $(MEASURE)/clock_leaves.log

# the worst setup path from or to each port group at the slow corner, beside
# its budget, on the checked layout or, with PORT_SPEF empty, on a stage
# database with its wires estimated from the placement and ideal clocks
# (PORT_LAYOUT=build/NAME/place.odb)
PORT_LAYOUT ?= $(FINAL_LAYOUT)
PORT_SPEF ?= $(FINAL_SPEF_SLOW)

.PHONY: report-port-paths
report-port-paths:
	@mkdir -p $(MEASURE)
	LAYOUT_FILE=$(PORT_LAYOUT) SPEF_FILE=$(PORT_SPEF) SDC_FILE=$(CHECKED_CONSTRAINTS)/func.sdc CORNER=slow \
		$(LAYOUT) scripts/report_port_paths.tcl 2>&1 | tee $(MEASURE)/port_paths_$(basename $(notdir $(PORT_LAYOUT))).log

# every SRAM's clock-to-output at the slow corner, with the late derate and
# its routed clock slew and load, against the pixel period
.PHONY: check-sram-access check-sram-access-selftest
check-sram-access: $(FINAL_LAYOUT)
	@mkdir -p $(MEASURE)
	LAYOUT_FILE=$(FINAL_LAYOUT) SPEF_FILE=$(FINAL_SPEF_SLOW) SDC_FILE=$(CHECKED_CONSTRAINTS)/func.sdc CORNER=slow \
		$(LAYOUT) scripts/check_sram_access.tcl 2>&1 | tee $(MEASURE)/sram_access.log

# the same layout under a pixel clock of 6.5 ns, which the macros can't meet
check-sram-access-selftest: $(FINAL_LAYOUT)
	@mkdir -p $(MEASURE)/bad_constraints
	cat $(CHECKED_CONSTRAINTS)/func.sdc > $(MEASURE)/bad_constraints/short_period.sdc
	echo 'create_clock -name pix_clk -period 6.5 [get_ports pix_clk]' >> $(MEASURE)/bad_constraints/short_period.sdc
	! LAYOUT_FILE=$(FINAL_LAYOUT) SPEF_FILE=$(FINAL_SPEF_SLOW) SDC_FILE=$(MEASURE)/bad_constraints/short_period.sdc CORNER=slow \
		$(LAYOUT) scripts/check_sram_access.tcl > $(MEASURE)/bad_constraints/sram_access.check 2>&1
	grep -E '^SRAM ACCESS FAIL: 6 of 6 macros take longer than the period' $(MEASURE)/bad_constraints/sram_access.check

# Without a SPEF the power runs on the placed netlist of FINAL_DEF, with wires
# estimated from the placement.
POWER := $(MEASURE)/power
POWER_SOURCES = $(POWER)/cell_models.v tb/scan/sg13g2_slgcp_1.sv $(SRAM_MODELS) $(FINAL_NETLIST) $(CHECKED_BENCH)
measure-power: CHECK_TOP = $(CHECKED_BENCH_TOP)

# The ratios are judged at the typical corner and at the slow one, where the
# specification sets its targets, from the same activity.
POWER_CORNERS := typical slow
POWER_SPEF_typical = $(FINAL_SPEF_TYPICAL)
POWER_SPEF_slow = $(FINAL_SPEF_SLOW)
POWER_WINDOWS = full $(POWER)/full.saif partial $(POWER)/partial.saif idle $(POWER)/idle.saif

# The speed grade's second activity is another case on the same netlist, with
# other scene data, measured by the same script and held to the same limits.
# Its reports go to a folder of their own, so that the hand-off and the power
# split find the first activity's where they were.
SECOND_POWER := $(POWER)/$(SECOND_WORKLOAD)
SECOND_POWER_WINDOWS = full $(SECOND_POWER)/full.saif partial $(SECOND_POWER)/partial.saif idle $(SECOND_POWER)/idle.saif

# $(1) corner, $(2) workload log with the windows, $(3) window and activity
# pairs, $(4) report folder
define power_at_corner
CORNER=$(1) BENCH_LOG=$(2) SDC_FILE=$(CHECKED_CONSTRAINTS)/func.sdc SPEF_FILE=$(POWER_SPEF_$(1)) NETLIST_FILE=$(FINAL_NETLIST) DEF_FILE=$(FINAL_DEF) RESULT_DIR=$(4) WINDOWS="$(3)" SAIF_SCOPE=$(CHECKED_BENCH_TOP)/dut $(LAYOUT) scripts/measure_power.tcl
endef

# $(1) case, $(2) folder: the case on the netlist, then the activity of its
# three windows side by side
define window_activity
	$(call netlist_workload,$(POWER)/netlist.f,$(2)/workload.log,$(1))
	for window in full partial idle; do \
		from=$$(sed -n "s/^FIGURE $${window}_from_ns //p" $(2)/workload.log); \
		to=$$(sed -n "s/^FIGURE $${window}_to_ns //p" $(2)/workload.log); \
		[ -n "$$from" ] && [ -n "$$to" ] || exit 1; \
		$(call activity_window,$(POWER)/netlist.f,$(2)/$$window.saif,$$from,$$to,$(1)) & \
	done; \
	wait
endef

# $(1) workload log, $(2) window and activity pairs, $(3) report folder: both
# corners and their joint summary, setting the shell's status to 1 where one
# fails
power_of_activity = $(foreach corner,$(POWER_CORNERS),$(call power_at_corner,$(corner),$(1),$(2),$(3)) \
	2>&1 | tee $(3)/power_$(corner).log || status=1;) \
	cat $(foreach corner,$(POWER_CORNERS),$(3)/power_summary_$(corner).rpt) > $(3)/power_summary.rpt || status=1;

measure-power: $(FINAL_LAYOUT)
	@mkdir -p $(POWER) $(if $(SECOND_WORKLOAD),$(SECOND_POWER))
	rm -f $(POWER)/*.saif $(POWER)/*.rpt $(if $(SECOND_WORKLOAD),$(SECOND_POWER)/*.saif $(SECOND_POWER)/*.rpt)
	$(call write_cell_models,$(POWER)/cell_models.v)
	printf '%s\n' +define+FUNCTIONAL $(POWER_SOURCES) > $(POWER)/netlist.f
	$(call window_activity,$(CHECKED_WORKLOAD),$(POWER))
	$(if $(SECOND_WORKLOAD),$(call window_activity,$(SECOND_WORKLOAD),$(SECOND_POWER)))
	status=0; \
	$(call power_of_activity,$(POWER)/workload.log,$(POWER_WINDOWS),$(POWER)) \
	$(if $(SECOND_WORKLOAD),$(call power_of_activity,$(SECOND_POWER)/workload.log,$(SECOND_POWER_WINDOWS),$(SECOND_POWER))) \
	exit $$status

# Shift-mode power from the scan shift simulation at the shift period, and
# the static drop of both supplies at that power. The whole shift is given,
# and its first tenth of the longest chain, in which the chains still hold
# nine tenths of their random start, as a random-fill test pattern would
# keep them for the whole shift.
SHIFT_POWER := $(MEASURE)/shift_power
SHIFT_CHAINS ?= $(firstword $(wildcard $(FINAL_BUILD)/scan_chains_cts.txt) $(SCAN_CHAINS))
SHIFT_SOURCES = $(SHIFT_POWER)/cell_models.v tb/scan/sg13g2_slgcp_1.sv $(SRAM_MODELS) tb/scan/tb_scan_shift.sv
SHIFT_PERIOD_NS = $(shell awk '$$1 == "create_clock" && $$3 == "pix_clk" { print $$5 }' constraints/shift.sdc)
SHIFT_EARLY_NS = $(shell awk -v period=$(SHIFT_PERIOD_NS) '$$1 == "chain" && $$NF > longest { longest = $$NF } \
	END { printf "%d", int(longest / 10) * period }' $(SHIFT_CHAINS))
SHIFT_LENGTHS = $(shell awk '$$1 == "chain" { printf "+length_%d=%d ", $$2, $$NF }' $(SHIFT_CHAINS))
SHIFT_WINDOWS = whole $(SHIFT_POWER)/whole.saif 0 end early $(SHIFT_POWER)/early.saif 0 $(SHIFT_EARLY_NS)

.PHONY: measure-shift-power measure-shift-power-selftest

measure-shift-power: $(FINAL_LAYOUT)
	@mkdir -p $(SHIFT_POWER)
	rm -f $(SHIFT_POWER)/*.saif $(SHIFT_POWER)/*.rpt
	$(call write_cell_models,$(SHIFT_POWER)/cell_models.v)
	python3 scripts/scan_shift.py --chains $(SHIFT_CHAINS) --simulator "$(call shift_activity,$(SHIFT_POWER)/whole.saif)" \
		--work $(SHIFT_POWER)/whole --sdc constraints/shift.sdc $(FINAL_NETLIST) $(SHIFT_SOURCES)
	$(call shift_activity_until,$(SHIFT_POWER)/early.saif,$(SHIFT_POWER)/whole/scan_shift.f,$(SHIFT_EARLY_NS),\
		$(SHIFT_LENGTHS) +period_ns=$(SHIFT_PERIOD_NS))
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

# The second activity goes through the same steps as in measure-power, with
# its full window given as the partial one, and must fail at both corners.
BAD_SECOND_POWER := $(MEASURE)/bad_layouts/$(SECOND_WORKLOAD)
BAD_SECOND_POWER_WINDOWS = full $(SECOND_POWER)/full.saif partial $(SECOND_POWER)/full.saif idle $(SECOND_POWER)/idle.saif

define second_power_selftest
	@mkdir -p $(BAD_SECOND_POWER)
	sed -e '/^FIGURE partial_/d' -e 's/^FIGURE full_\(from\|to\)_ns \(.*\)/&\nFIGURE partial_\1_ns \2/' \
		$(SECOND_POWER)/workload.log > $(BAD_SECOND_POWER)/workload.log
	status=0; \
	$(call power_of_activity,$(BAD_SECOND_POWER)/workload.log,$(BAD_SECOND_POWER_WINDOWS),$(BAD_SECOND_POWER)) \
	test $$status = 1
	test $$(grep -cE '^partial +/ full +100.0% .*FAIL$$' $(BAD_SECOND_POWER)/power_summary.rpt) = 2
	$(foreach corner,$(POWER_CORNERS),grep -E '^POWER FAIL \($(corner)\)' $(BAD_SECOND_POWER)/power_$(corner).log || exit 1;)
endef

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
	$(if $(SECOND_WORKLOAD),$(second_power_selftest))

# metal-only ECO against its start, layer by layer
COMPARE_BEFORE ?= $(BASE)/final.gds
COMPARE_AFTER ?= $(RELEASE)/final.gds

.PHONY: compare-gds compare-gds-selftest

compare-gds: $(COMPARE_BEFORE) $(COMPARE_AFTER)
	@mkdir -p $(MEASURE)
	python3 scripts/compare_gds.py $(COMPARE_BEFORE) $(COMPARE_AFTER) 2>&1 \
		| tee $(MEASURE)/compare_gds_$(notdir $(patsubst %/,%,$(dir $(COMPARE_AFTER)))).log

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

# the speed grade's testbench and DRAM model against the released ones, and
# a copy of the testbench with one more line changed, which must be rejected
BENCH_COPY_CHANGED := build/bench_140_changed

.PHONY: check-bench-140 check-bench-140-selftest
check-bench-140:
	python3 tb/make_bench_140.py --check

check-bench-140-selftest:
	rm -rf $(BENCH_COPY_CHANGED)
	mkdir -p $(BENCH_COPY_CHANGED)/tb
	cp tb/axi_dram_model_140.sv $(BENCH_COPY_CHANGED)/tb/
	sed 's/^  localparam int LATENCY_BOUND = 18;/  localparam int LATENCY_BOUND = 19;/' tb/tb_turtledove_hdr_140.sv \
		> $(BENCH_COPY_CHANGED)/tb/tb_turtledove_hdr_140.sv
	! cmp -s tb/tb_turtledove_hdr_140.sv $(BENCH_COPY_CHANGED)/tb/tb_turtledove_hdr_140.sv
	! python3 tb/make_bench_140.py --check --root $(BENCH_COPY_CHANGED) > $(BENCH_COPY_CHANGED)/check.log 2>&1
	grep -E '^tb/tb_turtledove_hdr_140.sv differs from its generated text' $(BENCH_COPY_CHANGED)/check.log

# landing checks and the whole sign-off
# make signoff signs off all three layouts, and each of signoff-1.3,
# signoff-2.0 and signoff-140 its own
.PHONY: ci signoff signoff-1.3 signoff-2.0 signoff-140
SIGNOFF_SCRIPT = THREADS=$(THREADS) RECORD=$(RECORD) JOBS=$(or $(JOBS),$(THREADS)) scripts/signoff.sh

ci:
	THREADS=$(THREADS) scripts/ci.sh

signoff:
	$(SIGNOFF_SCRIPT)
signoff-1.3:
	$(SIGNOFF_SCRIPT) release-1.3
signoff-2.0:
	$(SIGNOFF_SCRIPT) release-2.0
signoff-140:
	$(SIGNOFF_SCRIPT) 140

# hand-off views read back in a fresh session, beside the sign-off's port slacks
VIEWS_CHECK := build/views_check_$(CHECKED)
VIEWS_DIR ?= $(HANDOFF)
SIGNOFF_REPORTS ?= $(CHECKED_SIGNOFF)/timing/func

.PHONY: check-views check-views-selftest

check-views:
	@mkdir -p $(VIEWS_CHECK)
	status=0; \
	for corner in slow fast; do \
		CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) SDC_FILE=$(CHECKED_CONSTRAINTS)/func.sdc WORK_DIR=$(VIEWS_CHECK) \
			LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT) scripts/check_views.tcl 2>&1 | tee $(VIEWS_CHECK)/views_$$corner.log || status=1; \
	done; \
	exit $$status

# m_axis_tvalid moved to the west edge and m_axi_bvalid left out of the slow model
check-views-selftest:
	@mkdir -p $(VIEWS_CHECK)/bad_views
	tclsh tests/cases/bad_views/make_bad_views.tcl $(VIEWS_DIR) $(VIEWS_CHECK)/bad_views $(CHECKED_TOP)
	! CORNER=slow VIEWS_DIR=$(VIEWS_CHECK)/bad_views SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) SDC_FILE=$(CHECKED_CONSTRAINTS)/func.sdc \
		WORK_DIR=$(VIEWS_CHECK)/bad_views LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT) scripts/check_views.tcl > $(VIEWS_CHECK)/bad_views/views.check 2>&1
	grep -E '^  pins .*m_axi_bvalid missing from the slow Liberty.*FAIL' $(VIEWS_CHECK)/bad_views/views.check
	grep -E '^  pin sides .*m_axis_tvalid on west.*FAIL' $(VIEWS_CHECK)/bad_views/views.check

# The SoC is timed against release 3.0's views, so the speed grade's pins,
# port timing and clock arrival are held to tables of release 3.0, written
# from the layout and hand-off set that make release-3.0 builds.
RELEASE_VIEWS := tests/cases/release_3_0_views
RELEASE_VIEWS_BUILD := build/release_3_0_views
RELEASE_VIEWS_SOURCE := release 3.0 (commit be14630, run 49), hand-off set and routed layout built by make release-3.0

# $(1) corner, $(2) final DEF, $(3) its SPEF at that corner, $(4) constraints,
# $(5) table
define measure_arrival
LAYOUT_DESIGN=turtledove_hdr_140 CORNER=$(1) DEF_FILE=$(2) SPEF_FILE=$(3) SDC_FILE=$(4) ARRIVAL_FILE=$(5) \
	$(LAYOUT) scripts/measure_clock_arrival.tcl > $(5:.tsv=.log) 2>&1 || { tail -5 $(5:.tsv=.log); exit 1; }
endef

.PHONY: release-3.0-views
release-3.0-views:
	rm -rf $(RELEASE_VIEWS_BUILD)
	mkdir -p $(RELEASE_VIEWS_BUILD)/tables
	for corner in slow fast; do \
		$(call measure_arrival,$$corner,$(RELEASE_140)/final.def,$(RELEASE_140)/final_$$corner.spef,$(TREE_3_0)/constraints/func.sdc,$(RELEASE_VIEWS_BUILD)/clock_arrival_$$corner.tsv); \
	done
	python3 scripts/views_reference.py tables --lef $(RELEASE_140)/handoff/turtledove_hdr_140.lef \
		--liberty slow=$(RELEASE_140)/handoff/turtledove_hdr_140_slow.lib --liberty fast=$(RELEASE_140)/handoff/turtledove_hdr_140_fast.lib \
		--arrival $(RELEASE_VIEWS_BUILD)/clock_arrival_slow.tsv --arrival $(RELEASE_VIEWS_BUILD)/clock_arrival_fast.tsv \
		--source "$(RELEASE_VIEWS_SOURCE)" --out $(RELEASE_VIEWS_BUILD)/tables
	diff -r -x README.rst $(RELEASE_VIEWS) $(RELEASE_VIEWS_BUILD)/tables

# the speed grade's pins, placed by the floorplan where release 3.0 has them
.PHONY: release-3.0-pins
release-3.0-pins:
	@mkdir -p $(RELEASE_VIEWS_BUILD)
	python3 scripts/freeze_pins.py $(RELEASE_140)/final.def $(RELEASE_VIEWS_BUILD)/pins_140.tcl \
		--source "release 3.0's final DEF (commit be14630, run 49), built by make release-3.0"
	diff flow/pins_140.tcl $(RELEASE_VIEWS_BUILD)/pins_140.tcl

ifeq ($(CHECKED),140)
ARRIVAL := $(MEASURE)/clock_arrival
RELEASE_VIEWS_BAD := $(VIEWS_CHECK)/release_3_0

.PHONY: check-pins check-pins-selftest check-port-timing check-port-timing-selftest \
	check-clock-arrival check-clock-arrival-selftest

check-pins:
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/views_reference.py pins --lef $(VIEWS_DIR)/$(CHECKED_TOP).lef --reference $(RELEASE_VIEWS) \
		2>&1 | tee $(VIEWS_CHECK)/pins.log

check-port-timing:
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/views_reference.py port-timing --liberty slow=$(VIEWS_DIR)/$(CHECKED_TOP)_slow.lib \
		--liberty fast=$(VIEWS_DIR)/$(CHECKED_TOP)_fast.lib --reference $(RELEASE_VIEWS) 2>&1 | tee $(VIEWS_CHECK)/port_timing.log

# s_axis_tvalid moved by one track and m_axis_tvalid on the other layer of
# its direction, and in both models the setup arc of m_axi_arready left out
# and the late delays of m_axis_tvalid raised by 0.3 ns
$(RELEASE_VIEWS_BAD)/$(CHECKED_TOP).lef: FORCE
	rm -rf $(RELEASE_VIEWS_BAD)
	python3 tests/cases/bad_views/make_moved_views.py $(VIEWS_DIR) $(FINAL_DEF) $(RELEASE_VIEWS_BAD) $(CHECKED_TOP)

check-pins-selftest: $(RELEASE_VIEWS_BAD)/$(CHECKED_TOP).lef
	! python3 scripts/views_reference.py pins --lef $< --reference $(RELEASE_VIEWS) > $(RELEASE_VIEWS_BAD)/pins.check 2>&1
	grep -E '^  s_axis_tvalid moved: Metal3 .*FAIL$$' $(RELEASE_VIEWS_BAD)/pins.check
	grep -E '^  m_axis_tvalid on another layer: Metal5 .*release 3.0 Metal3 .*FAIL$$' $(RELEASE_VIEWS_BAD)/pins.check
	grep -E '^PINS FAIL, faults: 2$$' $(RELEASE_VIEWS_BAD)/pins.check

# The bad models are held to tables of the views that they were made from,
# so that the raised delays move by exactly 0.3 ns whatever the layout.
check-port-timing-selftest: $(RELEASE_VIEWS_BAD)/$(CHECKED_TOP).lef $(ARRIVAL)_slow.tsv $(ARRIVAL)_fast.tsv
	python3 scripts/views_reference.py tables --lef $(VIEWS_DIR)/$(CHECKED_TOP).lef \
		--liberty slow=$(VIEWS_DIR)/$(CHECKED_TOP)_slow.lib --liberty fast=$(VIEWS_DIR)/$(CHECKED_TOP)_fast.lib \
		--arrival $(ARRIVAL)_slow.tsv --arrival $(ARRIVAL)_fast.tsv --source "the checked views" \
		--out $(RELEASE_VIEWS_BAD)/reference
	! python3 scripts/views_reference.py port-timing --liberty slow=$(RELEASE_VIEWS_BAD)/$(CHECKED_TOP)_slow.lib \
		--liberty fast=$(RELEASE_VIEWS_BAD)/$(CHECKED_TOP)_fast.lib --reference $(RELEASE_VIEWS_BAD)/reference \
		> $(RELEASE_VIEWS_BAD)/port_timing.check 2>&1
	test $$(grep -cE '^  m_axi_arready: setup_rising from pix_clk, (rise|fall)_constraint, missing  FAIL$$' \
		$(RELEASE_VIEWS_BAD)/port_timing.check) = 4
	test $$(grep -cE '^  m_axis_tvalid: rising_edge from pix_clk, late cell_(rise|fall), moved by \+0.300 ns.*LISTED$$' \
		$(RELEASE_VIEWS_BAD)/port_timing.check) = 4
	grep -E '^PORT TIMING FAIL, faults: 4$$' $(RELEASE_VIEWS_BAD)/port_timing.check

$(ARRIVAL)_slow.tsv $(ARRIVAL)_fast.tsv: $(ARRIVAL)_%.tsv:
	@mkdir -p $(MEASURE)
	$(call measure_arrival,$*,$(FINAL_DEF),$(if $(filter slow,$*),$(FINAL_SPEF_SLOW),$(FINAL_SPEF_FAST)),$(CHECKED_CONSTRAINTS)/func.sdc,$@)

check-clock-arrival:
	rm -f $(ARRIVAL)_slow.tsv $(ARRIVAL)_fast.tsv
	$(MAKE) --no-print-directory $(ARRIVAL)_slow.tsv $(ARRIVAL)_fast.tsv
	python3 scripts/views_reference.py clock-arrival --arrival $(ARRIVAL)_slow.tsv --arrival $(ARRIVAL)_fast.tsv \
		--reference $(RELEASE_VIEWS) 2>&1 | tee $(ARRIVAL).log

# The layout's own arrivals made 0.2 ns later, which every mean must miss by
# exactly that much on any layout; a table of release 3.0's moved by 0.2 ns
# missed it by the layout's own change as well.
check-clock-arrival-selftest: $(ARRIVAL)_slow.tsv $(ARRIVAL)_fast.tsv
	@mkdir -p $(MEASURE)/bad_reference
	awk -F'\t' -v OFS='\t' 'FNR == 1 && NR > 1 { next } $$1 == "corner" { print; next } \
		{ $$4 = sprintf("%.3f", $$4 + 0.2); $$5 = sprintf("%.3f", $$5 + 0.2); $$6 = sprintf("%.3f", $$6 + 0.2); print }' \
		$(ARRIVAL)_slow.tsv $(ARRIVAL)_fast.tsv > $(MEASURE)/bad_reference/clock_arrival.tsv
	test $$(grep -cE '^(slow|fast)\s' $(MEASURE)/bad_reference/clock_arrival.tsv) = 4
	! python3 scripts/views_reference.py clock-arrival --arrival $(ARRIVAL)_slow.tsv --arrival $(ARRIVAL)_fast.tsv \
		--reference $(MEASURE)/bad_reference > $(MEASURE)/bad_reference/clock_arrival.check 2>&1
	test $$(grep -cE '^  (flops|SRAMs) at the (slow|fast) corner: mean .* moved by -0.200 ns .*FAIL$$' \
		$(MEASURE)/bad_reference/clock_arrival.check) = 4
	grep -E '^CLOCK ARRIVAL FAIL, faults: 4$$' $(MEASURE)/bad_reference/clock_arrival.check
endif

# cells and flops by unit, and the cells that the layout adds

include tools/units.mk

UNITS := build/units_$(CHECKED)
SIGNOFF_REPORT ?= $(CHECKED_SIGNOFF)/report.json

.PHONY: count-cells
count-cells: $(CHECKED_SYNTH) $(CHECKED_RTL_LIST)
	@mkdir -p $(UNITS)
	$(UNIT_SYNTHESIS) $(CHECKED_RTL_LIST) $(CHECKED_CONSTRAINTS)/func.sdc $(UNITS) $(THREADS) $(CHECKED_TOP) "$(CHECKED_SRAMS)" \
		2>&1 | tee $(UNITS)/synth.log
	! grep -E '$(SDC_WARNINGS)' $(UNITS)/synth.log
	python3 scripts/count_cells.py --units $(UNITS)/units.v --flat $(CHECKED_SYNTH) --top $(CHECKED_TOP) --scope "$(CHECKED_SCOPE)" \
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
POWER_SPLIT_ARGUMENTS = --results $(POWER_SPLIT) --corner slow --def $(FINAL_DEF) --synth $(CHECKED_SYNTH) --scope "$(CHECKED_SCOPE)" \
	--lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(CHECKED_SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)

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

# The cause record of the load-dependent power: both corners measured again
# from the activity of the last measure-power run, with a table of every
# instance, and the beats of each window counted on the same netlist run.
# Its reports must equal that run's. The record must reject a count with a
# window missing.
POWER_CAUSES := $(POWER)/causes
POWER_CAUSES_ARGUMENTS = --results $(POWER_CAUSES) --activity $(POWER) --def $(FINAL_DEF) --synth $(CHECKED_SYNTH) \
	--scope "$(CHECKED_SCOPE)" --gates $(POWER_CAUSES)/gates.tsv \
	--lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(CHECKED_SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)
POWER_WINDOW_ARGUMENTS = $(foreach window,full partial idle,$(foreach end,from to,\
	+$(window)_$(end)_ns=$$(sed -n 's/^FIGURE $(window)_$(end)_ns //p' $(POWER)/workload.log)))

.PHONY: power-causes power-causes-selftest
power-causes power-causes-selftest: CHECK_TOP = tb_beats

power-causes:
	@mkdir -p $(POWER_CAUSES)
	printf '%s\n' $$(cat $(POWER)/netlist.f) tb/power/beat_counts.sv > $(POWER_CAUSES)/netlist.f
	$(ACTIVITY_SIMULATOR) -f $(POWER_CAUSES)/netlist.f +test=$(CHECKED_WORKLOAD) $(CHECKED_WORKLOAD_ARGS) \
		$(POWER_WINDOW_ARGUMENTS) > $(POWER_CAUSES)/beats.log 2>&1
	grep -q '^BENCH PASS$$' $(POWER_CAUSES)/beats.log
	$(foreach corner,$(POWER_CORNERS),\
		INSTANCE_POWER=1 $(call power_at_corner,$(corner),$(POWER)/workload.log,$(POWER_WINDOWS),$(POWER_CAUSES)) \
			> $(POWER_CAUSES)/measure_$(corner).log 2>&1 || grep -q '^POWER FAIL ($(corner))' $(POWER_CAUSES)/measure_$(corner).log || exit 1;)
	for report in $(foreach window,full partial idle,power_$(window).rpt power_$(window)_slow.rpt); do \
		cmp $(POWER)/$$report $(POWER_CAUSES)/$$report || exit 1; \
	done
	python3 scripts/power_causes.py $(POWER_CAUSES_ARGUMENTS) --beats $(POWER_CAUSES)/beats.log \
		| tee $(POWER_CAUSES)/causes.rst
	grep -q '^POWER CAUSES PASS$$' $(POWER_CAUSES)/causes.rst

power-causes-selftest:
	grep -v '^BEATS partial ' $(POWER_CAUSES)/beats.log > $(POWER_CAUSES)/no_partial.log
	! python3 scripts/power_causes.py $(POWER_CAUSES_ARGUMENTS) --beats $(POWER_CAUSES)/no_partial.log \
		> $(POWER_CAUSES)/no_partial.check 2>&1
	grep -E '^FAIL: .* no beat count for partial' $(POWER_CAUSES)/no_partial.check

# warnings of every stage
include tools/warnings.mk

# Release 1.3's warnings are held to the dispositions of its own tree: those
# of the synthesis of its RTL, of every stage of its start layout and of the
# ECO and hand-off stages. Its negative test is that of the same tree, on the
# start layout's logs.
BASE_STAGES := synth floorplan scan pdn global_place place spares cts global_route fill detail_route eco final gds
RELEASE_STAGES := metal_eco gds views_slow views_fast constraints_func constraints_shift
RELEASE_CHECK_WARNINGS = cd $(TREE_1_3) && python3 tools/check_warnings.py --table tools/warnings.toml --doc tools/warnings.rst

.PHONY: check-release-warnings check-release-warnings-selftest check-140-warnings check-140-warnings-selftest
check-release-warnings:
	@mkdir -p $(WARNINGS_CHECK)
	status=0; \
	($(RELEASE_CHECK_WARNINGS) --logs build/$(RELEASED)/logs --stages synth) 2>&1 | tee $(WARNINGS_CHECK)/release_synth.log || status=1; \
	($(RELEASE_CHECK_WARNINGS) --logs $(CURDIR)/$(BASE)/logs --stages "$(BASE_STAGES)") 2>&1 \
		| tee $(WARNINGS_CHECK)/release_start.log || status=1; \
	($(RELEASE_CHECK_WARNINGS) --logs $(RELEASE_IN_TREE)/logs --stages "$(RELEASE_STAGES)") 2>&1 \
		| tee $(WARNINGS_CHECK)/release_eco.log || status=1; \
	exit $$status

check-release-warnings-selftest:
	$(call tree_make,$(TREE_1_3)) check-warnings-selftest LOGS=$(CURDIR)/$(BASE)/logs

# the speed grade's warnings, of every stage that the make files write
check-140-warnings:
	$(MAKE) --no-print-directory check-warnings LOGS=$(BUILD)/logs STAGES=all

check-140-warnings-selftest:
	$(MAKE) --no-print-directory check-warnings-selftest LOGS=$(BUILD)/logs
