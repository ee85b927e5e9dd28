DESIGN := turtledove_hdr
BUILD := build/$(DESIGN)
THREADS ?= 4

RTL_LIST := rtl/rtl.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST))
SDC := constraints/func.sdc
FLOW_COMMON := flow/design.tcl flow/libraries.tcl $(SDC)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.PHONY: synth floorplan place ci-flow clean-layout FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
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

clean-layout:
	rm -f $(BUILD)/*.sum $(BUILD)/*.odb $(BUILD)/*.def

FORCE:
