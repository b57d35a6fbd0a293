# LATENCY
# Strobe to region edge and crossbar latency, measured on the RTL.
LATENCY_OUT ?= build/checks

.PHONY: latency latency-fault

latency:
	scripts/latency_check.sh rtl $(LATENCY_OUT)/latency

# A copy of the RTL whose estimator gate takes its enable one cycle late must fail.
latency-fault:
	rm -rf $(LATENCY_OUT)/late_region_enable
	mkdir -p $(LATENCY_OUT)/late_region_enable
	cp -r rtl $(LATENCY_OUT)/late_region_enable/rtl
	patch -d $(LATENCY_OUT)/late_region_enable/rtl -p1 < tests/cases/late_region_enable.patch
	if scripts/latency_check.sh $(LATENCY_OUT)/late_region_enable/rtl $(LATENCY_OUT)/late_region_enable \
	  > $(LATENCY_OUT)/late_region_enable.log; then \
	  echo "latency-fault: the check passed a late region enable"; exit 1; fi
	grep -q "^latency: FAIL estimator, .*: 4 cycles where other regions take 3$$" $(LATENCY_OUT)/late_region_enable.log
	@echo "latency-fault: the late region enable was caught"
