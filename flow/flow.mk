SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
RTL = $(wildcard rtl/*.sv)

# SYNTHESIS
# ORFS synthesis at the slow corner. Multipliers are Booth coded and ABC maps
# for delay (ABC_AREA selects its delay script): the stock mapping left the
# 16 x 9 partial products 110 ps short before any wire. The platform sets
# DONT_USE_CELLS itself, so it goes on the command line. DFFHQx4 has no scan
# twin, and the RVT cells are read only for the RTL's clock gates and the SDC's
# port driver.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R
OPERATIONS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  CORNER=WC ADDER_MAP_FILE= SYNTH_ARGS=-noabc ABC_AREA=1 NUM_CORES=$(NUM_CORES) \
  SYNTH_OPERATIONS_ARGS='$(OPERATIONS)' DONT_USE_CELLS='$(DONT_USE)'

# build/LEVEL/synth.v from flow/NAME/config.mk: level folder, design name, Vt list
define synthesis
build/$(1)/synth.v: $(RTL) flow/$(2)/config.mk $(wildcard constraints/$(2)_*.sdc) $(4)
	mkdir -p build/$(1)/logs
	$(ORFS) DESIGN_CONFIG=$(abspath flow/$(2)/config.mk) WORK_HOME=$(abspath build/$(1)) ASAP7_USE_VT='$(3)' clean_synth
	$(ORFS) DESIGN_CONFIG=$(abspath flow/$(2)/config.mk) WORK_HOME=$(abspath build/$(1)) ASAP7_USE_VT='$(3)' synth
	cp build/$(1)/results/asap7/$(2)/base/1_2_yosys.v $$@
	cp build/$(1)/reports/asap7/$(2)/base/synth_stat.txt build/$(1)/synth_stat.txt
endef

# STAGES
# Each stage reads the database of the one before from build/LEVEL.
define stage
build/$(1)/$(2).odb: build/$(1)/$(3) flow/$(4) flow/setup.tcl $(5)
	mkdir -p build/$(1)/logs
	$$($(1)_ENV) $(OPENROAD) flow/$(4) 2>&1 | tee build/$(1)/logs/$(2).log
endef

define timing
build/$(1)/reports/$(2)_timing.rpt: build/$(1)/$(2).odb flow/timing.tcl $(3)
	$$($(1)_ENV) STAGE=$(2) $(OPENROAD) flow/timing.tcl 2>&1 | tee build/$(1)/logs/$(2)_timing.log
endef

# PARTITION
branch_ENV = DESIGN=dpd_branch BUILD_DIR=build/branch MACRO_LEFS= MACRO_LIBS= SDC=constraints/dpd_branch_func.sdc \
  SLVT_ALLOWED=0 PLACE_DENSITY=0.68 \
  SCAN_CHAINS='clk_core 0 clk_dac 1' \
  SCAN_EXCLUDE='*_sync/*'
BRANCH_SDC = $(wildcard constraints/dpd_branch_*.sdc)

$(eval $(call synthesis,branch,dpd_branch,LVT))
$(eval $(call stage,branch,floorplan,synth.v,dpd_branch/floorplan.tcl,$(BRANCH_SDC)))
$(eval $(call stage,branch,pdn,floorplan.odb,dpd_branch/pdn.tcl))
$(eval $(call stage,branch,scan,pdn.odb,scan.tcl))
$(eval $(call stage,branch,gplace,scan.odb,global_place.tcl,$(BRANCH_SDC)))
$(eval $(call stage,branch,dplace,gplace.odb,detail_place.tcl))
$(eval $(call timing,branch,gplace,$(BRANCH_SDC)))
$(eval $(call timing,branch,dplace,$(BRANCH_SDC)))

.PHONY: branch-synth branch-floorplan branch-pdn branch-scan branch-gplace branch-dplace branch-place
branch-synth: build/branch/synth.v
branch-floorplan: build/branch/floorplan.odb
branch-pdn: build/branch/pdn.odb
branch-scan: build/branch/scan.odb
branch-gplace: build/branch/gplace.odb build/branch/reports/gplace_timing.rpt
branch-dplace: build/branch/dplace.odb build/branch/reports/dplace_timing.rpt
branch-place: branch-dplace

# PARTITION VIEWS
# LEF and Liberty of the placed partition for the top, one corner a session.
build/branch/dpd_branch.lef build/branch/dpd_branch_SS.lib &: build/branch/dplace.odb flow/abstract.tcl
	$(branch_ENV) SDC=constraints/dpd_branch_views.sdc LIB_CORNER=SS $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/branch/logs/abstract_SS.log
build/branch/dpd_branch_TT.lib: build/branch/dplace.odb flow/abstract.tcl
	$(branch_ENV) SDC=constraints/dpd_branch_views.sdc LIB_CORNER=TT $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/branch/logs/abstract_TT.log
build/branch/dpd_branch_FF.lib: build/branch/dplace.odb flow/abstract.tcl
	$(branch_ENV) SDC=constraints/dpd_branch_views.sdc LIB_CORNER=FF $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/branch/logs/abstract_FF.log

.PHONY: branch-views
branch-views: build/branch/dpd_branch.lef build/branch/dpd_branch_SS.lib build/branch/dpd_branch_TT.lib build/branch/dpd_branch_FF.lib

# TOP
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SRAMS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
top_ENV = DESIGN=lemhi_dpd BUILD_DIR=build/top SDC=constraints/lemhi_dpd_func.sdc \
  MACRO_LEFS='$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) build/branch/dpd_branch.lef' \
  MACRO_LIBS='$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) build/branch/dpd_branch_CORNER.lib' \
  SLVT_ALLOWED=0 PLACE_DENSITY=0.60 \
  SCAN_CHAINS='clk_core 8 clk_axi 9 clk_orx 10' \
  SCAN_EXCLUDE='*_sync/*'
TOP_SDC = $(wildcard constraints/lemhi_dpd_*.sdc)
TOP_VIEWS = build/branch/dpd_branch.lef build/branch/dpd_branch_SS.lib build/branch/dpd_branch_TT.lib build/branch/dpd_branch_FF.lib

$(eval $(call synthesis,top,lemhi_dpd,LVT,$(TOP_VIEWS)))
$(eval $(call stage,top,floorplan,synth.v,lemhi_dpd/floorplan.tcl,$(TOP_SDC)))
$(eval $(call stage,top,pdn,floorplan.odb,lemhi_dpd/pdn.tcl))
$(eval $(call stage,top,scan,pdn.odb,scan.tcl))
$(eval $(call stage,top,gplace,scan.odb,global_place.tcl,$(TOP_SDC)))
$(eval $(call stage,top,dplace,gplace.odb,detail_place.tcl))
$(eval $(call timing,top,gplace,$(TOP_SDC)))
$(eval $(call timing,top,dplace,$(TOP_SDC)))

.PHONY: top-synth top-floorplan top-pdn top-scan top-gplace top-dplace top-place
top-synth: build/top/synth.v
top-floorplan: build/top/floorplan.odb
top-pdn: build/top/pdn.odb
top-scan: build/top/scan.odb
top-gplace: build/top/gplace.odb build/top/reports/gplace_timing.rpt
top-dplace: build/top/dplace.odb build/top/reports/dplace_timing.rpt
top-place: top-dplace
