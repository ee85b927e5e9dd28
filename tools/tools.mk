# synthesis, layout and the checks of their logs

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit

# Constraint lines that match nothing, or name a port of the wrong kind, are
# only warnings in both tools. The flow treats them as errors.
SDC_WARNINGS = SDC-002|STA-0366|STA-0440|STA-0472|STA-0473|STA-0474|STA-3486

define synthesize
	$(SYNTHESIS) $(RTL_LIST) $(SDC) $(BUILD) $(THREADS) 2>&1 | tee $(BUILD)/logs/synth.log
	! grep -E '$(SDC_WARNINGS)' $(BUILD)/logs/synth.log
endef

define lay_out
	BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) THREADS=$(THREADS) $(LAYOUT) $(1) 2>&1 | tee $(BUILD)/logs/$(2).log
	! grep -E '$(SDC_WARNINGS)' $(BUILD)/logs/$(2).log
endef
