# equivalence of two synthesized netlists, register by register

RELEASE_EQUIVALENCE_JOB = tools/equivalence_release.yaml

# $(1) file list, $(2) folder, $(3) top, $(4) macros
define synthesize_netlist
	@mkdir -p $(2)
	taskset -c $(CORES) $(SYNTHESIS) $(1) $(SDC) $(2) $(THREADS) $(3) "$(4)" > $(2)/synth.log 2>&1
	! grep -E '$(SDC_WARNINGS)' $(2)/synth.log
endef

# The parameterized row cache selects its macros in a generate block, which
# adds gen_macros to the six macro paths. The golden copy takes the same
# paths, so that the macros pair by name and a difference ends as exit 1
# rather than as no answer under a guessed pairing.
# $(1) job folder, $(2) golden netlist, $(3) candidate netlist
define check_netlists
	rm -rf $(1)
	mkdir -p $(1)/in
	sed -E 's/^(  RM_IHPSG13_1P_512x(64|16)_c2_bm_bist \\u_row_cache\.)(u_[a-z_]+\.u_macro )/\1gen_macros.\3/' \
		$(2) > $(1)/in/release.v
	test "$$(grep -c '^  RM_IHPSG13_1P_512x[0-9]*_c2_bm_bist \\u_row_cache\.gen_macros\.u_[a-z_]*\.u_macro ' $(1)/in/release.v)" = 6
	cp $(3) $(1)/in/defaults.v
	sed -e 's|$$PDK_ROOT|$(PDK_ROOT)|g' -e 's|$$THREADS|$(THREADS)|g' $(RELEASE_EQUIVALENCE_JOB) > $(1)/job.yaml
	folder="$$(realpath $(1))" && cd "$$folder" && \
		{ timeout $(EQUIVALENCE_TIMEOUT) taskset -c $(CORES) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_status; }
	grep -h 'Verdict:' $(1)/eqcheck.log || echo "no verdict in $(1)/eqcheck.log"
endef

# Exit 0 is the only pass, with no point left open.
define prove_netlists_equal
	$(call check_netlists,$(1),$(2),$(3))
	test "$$(cat $(1)/exit_status)" = 0
	python3 -c 'import json, sys; points = [d["compare_points"] for d in json.load(open(sys.argv[1]))["designs"]]; \
		print("compare points:", points[0]["collected"], "open:", sum(p["open"] + p["agreed_open"] for p in points)); \
		sys.exit(any(p["open"] or p["agreed_open"] or p["one_sided"] for p in points))' $(1)/report.json
endef

# for a netlist that is known to differ, at the register named by $(4)
define prove_netlists_unequal
	$(call check_netlists,$(1),$(2),$(3))
	test "$$(cat $(1)/exit_status)" = 1
	grep -E 'points that differ.*$(4)' $(1)/eqcheck.log
endef
