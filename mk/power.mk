# POWER
# Standard-cell power of an uplink slot against full load, from the gate-level
# workload run on the routed netlists with their SPEFs. Until the top is
# routed, POWER_TOP_ODB=build/top/dplace.odb takes the placed top.
# The databases are no prerequisites, so that a check never starts the flow.
# A missing file fails the check.
POWER_OUT ?= build/checks
POWER_TOP_ODB ?= build/top/final.odb
POWER_BRANCH_ODB ?= build/branch/final.odb
POWER_ENV = TOP_ODB=$(POWER_TOP_ODB) BRANCH_ODB=$(POWER_BRANCH_ODB)

.PHONY: power-ratio power-ratio-fault

power-ratio:
	rm -f $(POWER_OUT)/power_ratio/activity.done
	$(POWER_ENV) scripts/power_ratio.sh $(POWER_OUT)/power_ratio

# The uplink term taken over the full-load window gives a ratio of 100%, which
# must fail. It reuses the activity of the last power-ratio run on the same
# databases.
power-ratio-fault:
	mkdir -p $(POWER_OUT)
	if $(POWER_ENV) scripts/power_ratio.sh $(POWER_OUT)/power_ratio fullload > $(POWER_OUT)/power_ratio_fault.log; then \
	  echo "power-ratio-fault: the check passed a ratio of 100%"; exit 1; fi
	grep -q "^power_ratio: FAIL ratio 100.0% above 15%$$" $(POWER_OUT)/power_ratio_fault.log
	@echo "power-ratio-fault: the full-load uplink term was caught"
