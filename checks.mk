# CHECKS
# The README's test command is 'make ci'. Every signoff run gets its own
# output folder, because a run empties it first.
SIGNOFF_OUT = build/checks
BRANCH_SCAN_CHAINS = clk_core 0 clk_dac 1

.PHONY: ci bench mutants early check-floorplan check-floorplan-fault

bench:
	signoff run signoff/dpd_branch.toml --only lock,design,bench --out $(SIGNOFF_OUT)/dpd_branch_bench
	signoff run signoff/lemhi_dpd.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/lemhi_dpd_bench

mutants:
	signoff run signoff/lemhi_dpd.toml --only mutants --out $(SIGNOFF_OUT)/lemhi_dpd_mutants

early: build/branch/gplace.odb build/top/synth.v
	signoff run signoff/dpd_branch.toml --early build/branch/gplace.odb --out $(SIGNOFF_OUT)/dpd_branch_early
	signoff run signoff/lemhi_dpd.toml --early build/top/synth.v --out $(SIGNOFF_OUT)/lemhi_dpd_early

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
