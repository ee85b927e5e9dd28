# simulator runs of the power measurement

# The workload on a netlist, with the simulator of the netlist checks, pinned
# to the layout's cores like every other run.
ACTIVITY_SIMULATOR = taskset -c $(CORES) $(CHECK_SIMULATOR) --seed 1 --threads 1 --build-threads 1

define netlist_workload
	$(ACTIVITY_SIMULATOR) -f $(1) +test=workload > $(2) 2>&1
endef

# Activity of the dut's nets and cell pins from $(3) to $(4) ns, written as
# SAIF to $(2). The simulator counts time in ticks of the finest precision,
# 1 ps here, and ends the run at the time limit with exit status 1, so the
# status is not judged. The power script checks that the file covers the
# whole window.
define activity_window
	$(ACTIVITY_SIMULATOR) -f $(1) +test=workload --activity $(2) --activity-scope tb.dut \
		--activity-from $$(awk -v ns=$(3) 'BEGIN { printf "%d", ns * 1000 }') \
		-timeout $$(awk -v ns=$(4) 'BEGIN { printf "%d", ns * 1000 }') > $(2:.saif=.log) 2>&1 || true
endef
