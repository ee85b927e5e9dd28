# warnings of the stage logs against their dispositions, and the proof that
# the disposition of the output queue's index rests on

WARNINGS_CHECK := build/warnings_check
LOGS ?= $(BUILD)/logs
# all, ci (synthesis to global placement) or a list of stage names
STAGES ?= all
check_warnings_of = python3 tools/check_warnings.py --table tools/warnings.toml --doc tools/warnings.rst --design $(1)
CHECK_WARNINGS = $(call check_warnings_of,$(DESIGN))

.PHONY: check-warnings check-warnings-selftest prove-output-queue prove-output-queue-selftest

check-warnings:
	@mkdir -p $(WARNINGS_CHECK)
	$(CHECK_WARNINGS) --logs $(LOGS) --stages "$(STAGES)" 2>&1 | tee $(WARNINGS_CHECK)/check.log

# Each bad set of logs is made from the logs in LOGS and must be rejected with
# the line given after it. The power-up warning is moved to another register
# in the scope of the checked design's units, and one line is added to a
# class that the design's logs hold a set number of times.
BAD_LOGS := $(WARNINGS_CHECK)/bad_logs
WARNING_SCOPE = $(subst .,\.,$(CHECKED_SCOPE))
EXTRA_STAGE := pdn
EXTRA_CODE := PDN-0110
EXTRA_CLASS := east-strap-vias
EXTRA_COUNT := 13
ifeq ($(CHECKED),4k)
EXTRA_STAGE := floorplan
EXTRA_CODE := MPL-0036
EXTRA_CLASS := turned-macro-snap
EXTRA_COUNT := 2
endif

check-warnings-selftest:
	rm -rf $(BAD_LOGS)
	mkdir -p $(BAD_LOGS)/unknown_class $(BAD_LOGS)/missing_log $(BAD_LOGS)/other_instance $(BAD_LOGS)/extra_instance \
		$(BAD_LOGS)/unknown_stage
	cat $(LOGS)/synth.log tests/cases/bad_logs/unknown_class.log > $(BAD_LOGS)/unknown_class/synth.log
	! $(CHECK_WARNINGS) --logs $(BAD_LOGS)/unknown_class --stages synth > $(BAD_LOGS)/unknown_class.check 2>&1
	grep -E '^FAIL synth: class XYZ-0917 has no disposition: synth.log:[0-9]+: \[WARNING XYZ-0917\]' $(BAD_LOGS)/unknown_class.check
	! $(CHECK_WARNINGS) --logs $(BAD_LOGS)/missing_log --stages ci > $(BAD_LOGS)/missing_log.check 2>&1
	grep -E '^FAIL floorplan: log missing' $(BAD_LOGS)/missing_log.check
	sed 's/from $(WARNING_SCOPE)u_row_cache\.delay_write_entry /from $(CHECKED_SCOPE)u_row_cache.pass_entry /' $(LOGS)/synth.log \
		> $(BAD_LOGS)/other_instance/synth.log
	! cmp -s $(LOGS)/synth.log $(BAD_LOGS)/other_instance/synth.log
	! $(CHECK_WARNINGS) --logs $(BAD_LOGS)/other_instance --stages synth > $(BAD_LOGS)/other_instance.check 2>&1
	grep -E '^FAIL synth: class FLOW-064 \(row-cache-power-up\) at an instance outside its disposition' $(BAD_LOGS)/other_instance.check
	sed '0,/\[WARNING $(EXTRA_CODE)\]/{/\[WARNING $(EXTRA_CODE)\]/p}' $(LOGS)/$(EXTRA_STAGE).log > $(BAD_LOGS)/extra_instance/$(EXTRA_STAGE).log
	! $(CHECK_WARNINGS) --logs $(BAD_LOGS)/extra_instance --stages $(EXTRA_STAGE) > $(BAD_LOGS)/extra_instance.check 2>&1
	grep -E '^FAIL $(EXTRA_STAGE): class $(EXTRA_CODE) \($(EXTRA_CLASS)\) has $(shell expr $(EXTRA_COUNT) + 1) instances, its disposition covers $(EXTRA_COUNT)' \
		$(BAD_LOGS)/extra_instance.check
	cp $(LOGS)/synth.log $(BAD_LOGS)/unknown_stage/retime.log
	! $(CHECK_WARNINGS) --logs $(BAD_LOGS)/unknown_stage --stages all > $(BAD_LOGS)/unknown_stage.check 2>&1
	grep -E '^FAIL retime: log of a stage that the make files do not write' $(BAD_LOGS)/unknown_stage.check

# k-induction on the output queue alone
FORMAL := build/formal
PROOF = sby -f -d $(1)/prove $(2) prove > $(1).log 2>&1; status=$$?; grep -E 'DONE|failed assertion' $(1).log; exit $$status

prove-output-queue:
	@mkdir -p $(FORMAL)
	$(call PROOF,$(FORMAL)/output_queue,formal/output_queue/output_queue.sby)

# the index wrapped one entry late must fail the proof
prove-output-queue-selftest:
	@mkdir -p $(FORMAL)/output_queue_mutant
	sed "s/INDEX_WIDTH'(ENTRIES - 1)/INDEX_WIDTH'(ENTRIES)/" rtl/hdr_output_stage.sv > $(FORMAL)/output_queue_mutant/hdr_output_stage.sv
	! cmp -s rtl/hdr_output_stage.sv $(FORMAL)/output_queue_mutant/hdr_output_stage.sv
	sed 's@^rtl/hdr_output_stage.sv@$(FORMAL)/output_queue_mutant/hdr_output_stage.sv@' formal/output_queue/output_queue.sby \
		> $(FORMAL)/output_queue_mutant/output_queue.sby
	! ($(call PROOF,$(FORMAL)/output_queue_mutant,$(FORMAL)/output_queue_mutant/output_queue.sby))
	grep -E 'failed assertion .*output_queue_bounds.sv' $(FORMAL)/output_queue_mutant.log
