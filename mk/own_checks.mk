# OWN CHECKS
# The short simulations that signoff does not run. Each fault target feeds its
# check a broken input and fails unless the check fails on it.
# Databases and run folders are no prerequisites, so that a check never
# starts the flow or a signoff run. A missing one fails the check.
OWN_CHECKS_OUT ?= build/checks
SCAN_BRANCH_ODB ?= build/branch/final.odb
SCAN_TOP_ODB ?= build/top/final.odb
SCAN_BRANCH_CHAINS = clk_core 0 clk_dac 1
SCAN_TOP_CHAINS = clk_core 8 clk_axi 9 clk_orx 10 \
  u_branch0:0 0 u_branch0:1 1 u_branch1:0 2 u_branch1:1 3 \
  u_branch2:0 4 u_branch2:1 5 u_branch3:0 6 u_branch3:1 7

.PHONY: four-state four-state-fault scan-shift scan-shift-fault ir-split ir-split-fault

four-state:
	scripts/four_state_reset.sh rtl $(OWN_CHECKS_OUT)/four_state

# A copy of the RTL in which axi_bvalid has lost its reset must fail.
four-state-fault:
	rm -rf $(OWN_CHECKS_OUT)/lost_reset
	mkdir -p $(OWN_CHECKS_OUT)/lost_reset
	cp -r rtl $(OWN_CHECKS_OUT)/lost_reset/rtl
	patch -d $(OWN_CHECKS_OUT)/lost_reset/rtl -p1 < tests/cases/lost_reset.patch
	if scripts/four_state_reset.sh $(OWN_CHECKS_OUT)/lost_reset/rtl $(OWN_CHECKS_OUT)/lost_reset \
	  > $(OWN_CHECKS_OUT)/lost_reset.log; then \
	  echo "four-state-fault: the check passed a flop without reset"; exit 1; fi
	grep -q "axi_bvalid is x" $(OWN_CHECKS_OUT)/lost_reset.log
	@echo "four-state-fault: the lost reset was caught"

# The top links the partition netlist of the first run, so that chains 0 to 7
# are shifted through the top's ports as well.
scan-shift:
	scripts/scan_shift.sh $(SCAN_BRANCH_ODB) $(OWN_CHECKS_OUT)/scan_branch '$(SCAN_BRANCH_CHAINS)'
	PARTITION_RUN=$(OWN_CHECKS_OUT)/scan_branch \
	  scripts/scan_shift.sh $(SCAN_TOP_ODB) $(OWN_CHECKS_OUT)/scan_top '$(SCAN_TOP_CHAINS)'

# A partition whose clk_core chain skips one flop must fail.
scan-shift-fault:
	mkdir -p $(OWN_CHECKS_OUT)/broken_chain
	ODB=$(SCAN_BRANCH_ODB) BAD_ODB=$(OWN_CHECKS_OUT)/broken_chain/broken_chain.odb \
	  openroad -no_init -no_splash -exit tests/cases/broken_chain.tcl
	if scripts/scan_shift.sh $(OWN_CHECKS_OUT)/broken_chain/broken_chain.odb $(OWN_CHECKS_OUT)/broken_chain \
	  '$(SCAN_BRANCH_CHAINS)' > $(OWN_CHECKS_OUT)/broken_chain.log; then \
	  echo "scan-shift-fault: the check passed a broken chain"; exit 1; fi
	grep -q "^scan_shift: chain 0, .*, fail$$" $(OWN_CHECKS_OUT)/broken_chain.log
	@echo "scan-shift-fault: the broken chain was caught"

# IR SPLIT
# Each level's static drop from its own signoff run, against its share of the
# 3% per rail, and the two added.
IR_BRANCH_RUN ?= build/signoff/dpd_branch
IR_TOP_RUN ?= build/signoff/lemhi_dpd

ir-split:
	scripts/ir_split.py dpd_branch=$(IR_BRANCH_RUN) lemhi_dpd=$(IR_TOP_RUN)

# A partition report whose VDD drop is 1.32% must fail.
ir-split-fault:
	rm -rf $(OWN_CHECKS_OUT)/ir_over_share
	mkdir -p $(OWN_CHECKS_OUT)/ir_over_share
	cp tests/cases/ir_over_share.json $(OWN_CHECKS_OUT)/ir_over_share/report.json
	if scripts/ir_split.py dpd_branch=$(OWN_CHECKS_OUT)/ir_over_share lemhi_dpd=$(IR_TOP_RUN) \
	  > $(OWN_CHECKS_OUT)/ir_over_share.log; then \
	  echo "ir-split-fault: the check passed a drop over the share"; exit 1; fi
	grep -q "^ir_split: FAIL dpd_branch VDD 1.320% above its share of 1%$$" $(OWN_CHECKS_OUT)/ir_over_share.log
	@echo "ir-split-fault: the drop over the share was caught"

# IR OF THE TOP WITH SPREAD PARTITION CURRENTS
# Signoff's ir check feeds each partition's current in at the partition's
# centre; scripts/ir_top_spread.sh spreads it over the partition's straps,
# after its centre model has reproduced signoff's figures.
IR_BRANCH_ODB ?= build/branch/final.odb
IR_TOP_ODB ?= build/top/final.odb
IR_SPREAD_OUT ?= $(OWN_CHECKS_OUT)/ir_top_spread

.PHONY: ir-top-spread ir-top-spread-fault ir-split-spread

ir-top-spread:
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/ir_top_spread.sh $(IR_BRANCH_ODB) $(IR_BRANCH_RUN) $(IR_TOP_ODB) $(IR_TOP_RUN) $(IR_SPREAD_OUT)

# Each partition's current in one sink at its centre must fail.
ir-top-spread-fault:
	mkdir -p $(OWN_CHECKS_OUT)
	if PLATFORM_DIR=$(PLATFORM_DIR) scripts/ir_top_spread.sh $(IR_BRANCH_ODB) $(IR_BRANCH_RUN) $(IR_TOP_ODB) $(IR_TOP_RUN) \
	  $(OWN_CHECKS_OUT)/ir_top_lumped lumped > $(OWN_CHECKS_OUT)/ir_top_lumped.log; then \
	  echo "ir-top-spread-fault: the check passed the lumped partition currents"; exit 1; fi
	grep -q "^ir_top_spread: FAIL VDD lumped .* above 2.0%$$" $(OWN_CHECKS_OUT)/ir_top_lumped.log
	@echo "ir-top-spread-fault: the lumped partition currents were caught"

# The split with the top's figures from the spread model.
ir-split-spread:
	scripts/ir_split.py dpd_branch=$(IR_BRANCH_RUN) lemhi_dpd=$(IR_TOP_RUN) spread=$(IR_SPREAD_OUT)/figures.tsv
