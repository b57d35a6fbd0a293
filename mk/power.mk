# POWER
# Standard-cell power of an uplink slot against full load, from the gate-level
# workload run on the placed netlists. The check always simulates afresh.
POWER_OUT ?= build/checks
POWER_ODBS = build/top/dplace.odb build/branch/dplace.odb

.PHONY: power-ratio power-ratio-fault

power-ratio: $(POWER_ODBS)
	rm -f $(POWER_OUT)/power_ratio/activity.done
	scripts/power_ratio.sh $(POWER_OUT)/power_ratio

# The uplink term taken over the full-load window gives a ratio of 100%, which
# must fail. It reuses the activity of the last power-ratio run on the same
# databases.
power-ratio-fault: $(POWER_ODBS)
	mkdir -p $(POWER_OUT)
	if scripts/power_ratio.sh $(POWER_OUT)/power_ratio fullload > $(POWER_OUT)/power_ratio_fault.log; then \
	  echo "power-ratio-fault: the check passed a ratio of 100%"; exit 1; fi
	grep -q "^power_ratio: FAIL ratio 100.0% above 15%$$" $(POWER_OUT)/power_ratio_fault.log
	@echo "power-ratio-fault: the full-load uplink term was caught"
