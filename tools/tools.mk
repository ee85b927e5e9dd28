# synthesis, layout and the checks of their logs

SYNTHESIS = gatesyn tools/synth.tcl

# Layout runs are pinned to a fixed set of cores, so that a stage repeats
# exactly with the same thread count.
CORES ?= 0-$(shell expr $(THREADS) - 1)
LAYOUT = taskset -c $(CORES) laypnr -exit

# Constraint lines that match nothing, or name a port of the wrong kind, are
# only warnings in both tools. The flow treats them as errors.
SDC_WARNINGS = SDC-002|STA-0366|STA-0440|STA-0472|STA-0473|STA-0474|STA-3486

# $(1) file list, $(2) folder, $(3) top, $(4) macros
define synthesize_netlist
	@mkdir -p $(2)
	taskset -c $(CORES) $(SYNTHESIS) $(1) $(SDC) $(2) $(THREADS) $(3) "$(4)" > $(2)/synth.log 2>&1
	! grep -E '$(SDC_WARNINGS)' $(2)/synth.log
endef

# $(3) gives further environment settings of a stage, such as its corner,
# and $(4) a build folder other than the main one.
define lay_out
	@mkdir -p $(or $(4),$(BUILD))/logs
	LAYOUT_DESIGN=$(DESIGN) BUILD_DIR=$(or $(4),$(BUILD)) SDC_FILE=$(SDC) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl $(3) $(LAYOUT) $(1) 2>&1 | tee $(or $(4),$(BUILD))/logs/$(2).log
	! grep -E '$(SDC_WARNINGS)' $(or $(4),$(BUILD))/logs/$(2).log
endef

# A stage of a released tree's own scripts, run in that tree at the release's
# thread count: $(1) tree, $(2) script, $(3) build folder inside the tree,
# $(4) log name, $(5) further settings.
RELEASE_LAYOUT = taskset -c 0-$(shell expr $(RELEASE_THREADS) - 1) laypnr -exit

define lay_out_in_tree
	@mkdir -p $(1)/$(3)/logs
	cd $(1) && BUILD_DIR=$(3) SDC_FILE=constraints/func.sdc THREADS=$(RELEASE_THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl $(5) \
		$(RELEASE_LAYOUT) $(2) 2>&1 | tee $(3)/logs/$(4).log
	! grep -E '$(SDC_WARNINGS)' $(1)/$(3)/logs/$(4).log
endef
