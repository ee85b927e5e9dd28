# synthesis, layout and the checks of their logs

SYNTHESIS = gatesyn tools/synth.tcl

# Layout runs are pinned to a fixed set of cores, so that a stage repeats
# exactly with the same thread count.
CORES ?= 0-$(shell expr $(THREADS) - 1)
LAYOUT = taskset -c $(CORES) laypnr -exit

# Constraint lines that match nothing, or name a port of the wrong kind, are
# only warnings in both tools. The flow treats them as errors.
SDC_WARNINGS = SDC-002|STA-0366|STA-0440|STA-0472|STA-0473|STA-0474|STA-3486

define synthesize
	$(SYNTHESIS) $(RTL_LIST) $(SDC) $(BUILD) $(THREADS) 2>&1 | tee $(BUILD)/logs/synth.log
	! grep -E '$(SDC_WARNINGS)' $(BUILD)/logs/synth.log
endef

# $(3) gives further environment settings of a stage, such as its corner,
# and $(4) a build folder other than the main one.
define lay_out
	@mkdir -p $(or $(4),$(BUILD))/logs
	BUILD_DIR=$(or $(4),$(BUILD)) SDC_FILE=$(SDC) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl $(3) $(LAYOUT) $(1) 2>&1 | tee $(or $(4),$(BUILD))/logs/$(2).log
	! grep -E '$(SDC_WARNINGS)' $(or $(4),$(BUILD))/logs/$(2).log
endef
