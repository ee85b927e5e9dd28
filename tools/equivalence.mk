# equivalence of a netlist against the RTL

EQUIVALENCE = eqcheck
EQUIVALENCE_REFERENCE = gatesyn ref
EQUIVALENCE_TIMEOUT = 1500

KIT_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# The job runs in the real folder behind the build link, with its inputs one
# folder below, because eqcheck refuses paths through a symbolic link and
# inputs in its working folder. scan_out leaves both designs, since the RTL
# drives it low and the netlist gates the chain ends with scan_en.
define check_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(EQUIVALENCE_REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(KIT_LIBERTY)) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v -f $(RTL_LIST) > $(1)/reference.log 2>&1
	test -d $(BUILD)/stages
	cp -r $(BUILD)/stages $(1)/in/stages
	python3 scripts/netlist_edit.py drop-output $(2) $(1)/in/net.v scan_out
	sed -e 's|$$PDK_ROOT|$(PDK_ROOT)|g' -e 's|$$THREADS|$(THREADS)|g' -e 's|$$TOP|$(DESIGN)|g' tools/equivalence.yaml > $(1)/job.yaml
	folder="$$(realpath $(1))" && cd "$$folder" && \
		{ timeout $(EQUIVALENCE_TIMEOUT) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_status; }
	grep -h 'Verdict:' $(1)/run.log || echo "no verdict in $(1)/run.log"
endef

# Exit 0 is the only pass. 1 is a difference, 2 no answer, 3 to 5 a refusal.
define prove_equal
	$(call check_equivalence,$(1),$(2))
	test "$$(cat $(1)/exit_status)" = 0
endef

# for a netlist that is known to differ
define prove_unequal
	$(call check_equivalence,$(1),$(2))
	test "$$(cat $(1)/exit_status)" = 1
endef
