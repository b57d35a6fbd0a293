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

# FIFO TIMING
# Write-to-read distances of the converter FIFOs, asserted by a monitor bound
# into the RTL's dac_fifo during the bench's fifo and workload runs.
.PHONY: fifo-timing fifo-timing-fault fifo-gate-fault

fifo-timing:
	scripts/fifo_timing.sh rtl $(LATENCY_OUT)/fifo_timing

# A copy of the RTL that loads R three converter cycles ahead must fail.
fifo-timing-fault:
	rm -rf $(LATENCY_OUT)/early_read
	mkdir -p $(LATENCY_OUT)/early_read
	cp -r rtl $(LATENCY_OUT)/early_read/rtl
	patch -d $(LATENCY_OUT)/early_read/rtl -p1 < tests/cases/early_read.patch
	if scripts/fifo_timing.sh $(LATENCY_OUT)/early_read/rtl $(LATENCY_OUT)/early_read \
	  > $(LATENCY_OUT)/early_read.log; then \
	  echo "fifo-timing-fault: the check passed a read three cycles early"; exit 1; fi
	grep -q "^FIFO TIMING FAIL .*converter cycles after its write$$" $(LATENCY_OUT)/early_read.log
	@echo "fifo-timing-fault: the early read was caught"

# A copy of the RTL whose read side leaves the closed state while idle, so
# that the clk_dac idle gate stays open through every idle, must fail.
fifo-gate-fault:
	rm -rf $(LATENCY_OUT)/open_idle_gate
	mkdir -p $(LATENCY_OUT)/open_idle_gate
	cp -r rtl $(LATENCY_OUT)/open_idle_gate/rtl
	patch -d $(LATENCY_OUT)/open_idle_gate/rtl -p1 < tests/cases/open_idle_gate.patch
	if scripts/fifo_timing.sh $(LATENCY_OUT)/open_idle_gate/rtl $(LATENCY_OUT)/open_idle_gate \
	  > $(LATENCY_OUT)/open_idle_gate.log; then \
	  echo "fifo-gate-fault: the check passed an idle gate left open"; exit 1; fi
	grep -q "^FIFO TIMING FAIL .*idle gate still open" $(LATENCY_OUT)/open_idle_gate.log
	@echo "fifo-gate-fault: the open idle gate was caught"

