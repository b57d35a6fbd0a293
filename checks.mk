# CHECKS
# The README's test command is 'make ci'. Every signoff run gets its own
# output folder, because a run empties it first.
SIGNOFF_OUT = build/checks
BRANCH_SCAN_CHAINS = clk_core 0 clk_dac 1

.PHONY: ci bench mutants faults early check-floorplan check-floorplan-fault

bench:
	signoff run signoff/dpd_branch.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/dpd_branch_bench
	signoff run signoff/lemhi_dpd.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/lemhi_dpd_bench

mutants:
	signoff run signoff/lemhi_dpd.toml --only mutants --out $(SIGNOFF_OUT)/lemhi_dpd_mutants

# The faults that the top's configuration plants, each in a copy of the project.
faults:
	signoff run signoff/lemhi_dpd.toml --only faults --out $(SIGNOFF_OUT)/lemhi_dpd_faults

# The top's early run reads the views of the placed partition, which CI builds.
early: build/branch/gplace.odb build/top/synth.v $(PLACE_VIEWS)
	signoff run signoff/dpd_branch.toml --early build/branch/gplace.odb --out $(SIGNOFF_OUT)/dpd_branch_early
	signoff run signoff/lemhi_dpd.toml --early build/top/synth.v -D views=build/branch/place_views \
	  --out $(SIGNOFF_OUT)/lemhi_dpd_early

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: build/branch/scan.odb build/branch/gplace.odb
	LEVEL=dpd_branch STAGE=floorplan ODB=build/branch/scan.odb $(CHECK_FLOORPLAN)
	LEVEL=dpd_branch STAGE=placed ODB=build/branch/gplace.odb SCAN_CHAINS='$(BRANCH_SCAN_CHAINS)' $(CHECK_FLOORPLAN)

# The check must fail on a partition with a pin moved to the wrong edge.
check-floorplan-fault: build/branch/gplace.odb
	mkdir -p $(SIGNOFF_OUT)
	ODB=build/branch/gplace.odb BAD_ODB=$(SIGNOFF_OUT)/misplaced_pin.odb \
	  openroad -no_init -no_splash -exit tests/cases/misplaced_pin.tcl
	if LEVEL=dpd_branch STAGE=placed ODB=$(SIGNOFF_OUT)/misplaced_pin.odb SCAN_CHAINS='$(BRANCH_SCAN_CHAINS)' \
	  $(CHECK_FLOORPLAN) > $(SIGNOFF_OUT)/misplaced_pin.log; then \
	  echo "check-floorplan-fault: the check passed a misplaced pin"; exit 1; fi
	grep -q "FAIL pin_sides" $(SIGNOFF_OUT)/misplaced_pin.log
	@echo "check-floorplan-fault: the misplaced pin was caught"

ci:
	scripts/ci.sh

# FLOW GATE
# The partition's placement must have no unmatched constraint, unconstrained
# endpoint, illegal macro or loose supply pin; the gate must fail on a
# constraint that matches nothing. Shift mode is left to signoff's early run:
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
# gated clk_dac flops show as unconstrained there though they are timed.
BRANCH_GATE_ENV = BUILD_DIR=build/branch MACRO_LEFS= MACRO_LIBS= DESIGN=dpd_branch SLVT_ALLOWED=0 ODB=build/branch/gplace.odb

.PHONY: flow-gate flow-gate-fault
flow-gate: build/branch/gplace.odb
	mkdir -p $(SIGNOFF_OUT)
	$(BRANCH_GATE_ENV) SDC=constraints/dpd_branch_func.sdc scripts/flow_gate.sh $(SIGNOFF_OUT)/flow_gate_func.log

flow-gate-fault: build/branch/gplace.odb
	mkdir -p $(SIGNOFF_OUT)
	if $(BRANCH_GATE_ENV) SDC=tests/cases/unmatched_constraint.sdc scripts/flow_gate.sh $(SIGNOFF_OUT)/flow_gate_fault.log; then \
	  echo "flow-gate-fault: the gate passed a constraint that matches nothing"; exit 1; fi
	grep -q "smp_tdata_spare" $(SIGNOFF_OUT)/flow_gate_fault.log
	@echo "flow-gate-fault: the unmatched constraint was caught"

# SLVT SHARE AND UTILIZATION
# Both judge the final databases. They are no prerequisites, so that a check
# never starts the flow, and a missing one fails. Until the top is routed,
# FINAL_TOP_ODB=build/top/dplace.odb takes the placed top.
FINAL_BRANCH_ODB ?= build/branch/final.odb
FINAL_TOP_ODB ?= build/top/final.odb

.PHONY: slvt-share slvt-share-fault utilization utilization-fault
slvt-share:
	ODB=$(FINAL_BRANCH_ODB) LEVEL=dpd_branch openroad -no_init -no_splash -exit scripts/slvt_share.tcl
	ODB=$(FINAL_TOP_ODB) LEVEL=lemhi_dpd openroad -no_init -no_splash -exit scripts/slvt_share.tcl

# A partition with every LVT cell swapped to SLVT must fail.
slvt-share-fault:
	mkdir -p $(SIGNOFF_OUT)
	ODB=$(FINAL_BRANCH_ODB) BAD_ODB=$(SIGNOFF_OUT)/slvt_swap.odb openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl
	if ODB=$(SIGNOFF_OUT)/slvt_swap.odb LEVEL=dpd_branch openroad -no_init -no_splash -exit scripts/slvt_share.tcl \
	  > $(SIGNOFF_OUT)/slvt_swap.log; then \
	  echo "slvt-share-fault: the check passed an SLVT partition"; exit 1; fi
	grep -q "^slvt_share dpd_branch: FAIL above 28%" $(SIGNOFF_OUT)/slvt_swap.log
	@echo "slvt-share-fault: the SLVT partition was caught"

utilization:
	ODB=$(FINAL_BRANCH_ODB) LEVEL=dpd_branch openroad -no_init -no_splash -exit scripts/utilization.tcl
	ODB=$(FINAL_TOP_ODB) LEVEL=lemhi_dpd openroad -no_init -no_splash -exit scripts/utilization.tcl

# A partition whose core has twice its rows must fail.
utilization-fault:
	mkdir -p $(SIGNOFF_OUT)
	ODB=$(FINAL_BRANCH_ODB) BAD_ODB=$(SIGNOFF_OUT)/oversized_core.odb \
	  openroad -no_init -no_splash -exit tests/cases/oversized_core.tcl
	if ODB=$(SIGNOFF_OUT)/oversized_core.odb LEVEL=dpd_branch openroad -no_init -no_splash -exit scripts/utilization.tcl \
	  > $(SIGNOFF_OUT)/oversized_core.log; then \
	  echo "utilization-fault: the check passed an oversized core"; exit 1; fi
	grep -q "^utilization: FAIL dpd_branch" $(SIGNOFF_OUT)/oversized_core.log
	@echo "utilization-fault: the oversized core was caught"
