SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
RTL = $(wildcard rtl/*.sv)
include flow/dpd_branch/modules.mk
BRANCH_RTL = $(foreach module,$(BRANCH_MODULES),rtl/$(module).sv)

# SOURCE STAMPS
# A stage is built again when the content of a committed source changes, not
# its date: a fresh checkout dates every file anew, while the build folder may
# be kept. Each source named by 'stamp' has a file under build/stamps that
# holds its checksum; it is written when make reads this file, and only when
# the checksum changed, and the stages depend on it. Files under build/ and
# installed files (absolute paths) count by date as before.
STAMPS = build/stamps
stamp_refresh = $(shell f='$(1)'; s='$(STAMPS)/$(1).md5'; if [ -f "$$f" ]; then mkdir -p "$$(dirname "$$s")"; \
  md5sum "$$f" | cmp -s - "$$s" || md5sum "$$f" > "$$s"; fi)
stamp = $(foreach file,$(1),$(if $(filter build/% /%,$(file)),$(file),$(call stamp_refresh,$(file))$(STAMPS)/$(file).md5))

# SYNTHESIS
# ORFS synthesis at the slow corner. Multipliers are Booth coded and ABC maps
# for delay (ABC_AREA selects its delay script): the stock mapping left the
# 16 x 9 partial products 110 ps short before any wire. The platform sets
# DONT_USE_CELLS itself, so it goes on the command line. DFFHQx4 has no scan
# twin, and the RVT cells are read only for the RTL's clock gates and the SDC's
# port driver.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R
OPERATIONS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# ORFS runs one job at a time: its rule for 1_2_yosys.v and 1_2_yosys.sdc
# names two targets without grouping them, so under make -j both start
# yosys and their copies of the SDC collide ('cp: cannot create regular
# file ... File exists').
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  CORNER=WC ADDER_MAP_FILE= SYNTH_ARGS=-noabc ABC_AREA=1 NUM_CORES=$(NUM_CORES) \
  SYNTH_OPERATIONS_ARGS='$(OPERATIONS)' DONT_USE_CELLS='$(DONT_USE)'

# build/LEVEL/synth.v from flow/NAME/config.mk: level folder, design name, Vt list,
# further inputs, RTL files
define synthesis
build/$(1)/synth.v: $(call stamp,$(5) flow/$(2)/config.mk $(wildcard constraints/$(2)_*.sdc) $(4))
	mkdir -p build/$(1)/logs
	$(ORFS) DESIGN_CONFIG=$(abspath flow/$(2)/config.mk) WORK_HOME=$(abspath build/$(1)) ASAP7_USE_VT='$(3)' clean_synth
	$(ORFS) DESIGN_CONFIG=$(abspath flow/$(2)/config.mk) WORK_HOME=$(abspath build/$(1)) ASAP7_USE_VT='$(3)' synth
	cp build/$(1)/results/asap7/$(2)/base/1_2_yosys.v $$@
	cp build/$(1)/reports/asap7/$(2)/base/synth_stat.txt build/$(1)/synth_stat.txt
endef

# STAGES
# Each stage reads the database of the one before from build/LEVEL. The sixth
# argument adds settings of that stage alone.
define stage
build/$(1)/$(2).odb: build/$(1)/$(3) $(call stamp,flow/$(4) flow/setup.tcl $(5))
	mkdir -p build/$(1)/logs
	$$($(1)_ENV) $(6) $(OPENROAD) flow/$(4) 2>&1 | tee build/$(1)/logs/$(2).log
endef

# A timing report of a stage, at the slow corner or at the one named.
define timing
build/$(1)/reports/$(2)$(if $(4),_$(4))_timing.rpt: build/$(1)/$(2).odb $(call stamp,flow/timing.tcl $(3))
	$$($(1)_ENV) $(5) STAGE=$(2) $(if $(4),LIB_CORNER=$(4)) $(OPENROAD) flow/timing.tcl 2>&1 | tee build/$(1)/logs/$(2)$(if $(4),_$(4))_timing.log
endef

# The routed database (after the ECO where the level has one), its DEF,
# netlist and parasitics, then the GDS streamed
# from the DEF with the platform's layer map. KLayout finds the LEFs relative
# to the DEF's folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

define final
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: build/$(1)/$(7).odb $(call stamp,flow/final.tcl flow/setup.tcl)
	$$($(1)_ENV) $(6) FINAL_FROM=$(7) $(OPENROAD) flow/final.tcl 2>&1 | tee build/$(1)/logs/final.log

build/$(1)/final.gds: build/$(1)/final.def $(5)
	mkdir -p build/$(1)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/objects/klayout.lyt --lef-files $(CELL_LEFS) $(3) --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='$(4)' klayout -zz -rd design_name=$(2) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(5)" -rd seal_file= -rd layer_map= -rd out_file=$$@ \
	  -rd tech_file=build/$(1)/objects/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/gds.log
endef

# PARTITION
branch_ENV = DESIGN=dpd_branch BUILD_DIR=build/branch MACRO_LEFS= MACRO_LIBS= SDC=constraints/dpd_branch_func.sdc \
  SLVT_ALLOWED=0 PLACE_DENSITY=0.68 \
  SCAN_CHAINS='clk_core 0 clk_dac 1' \
  SCAN_EXCLUDE='*_sync/*'
BRANCH_SDC = $(wildcard constraints/dpd_branch_*.sdc)

$(eval $(call synthesis,branch,dpd_branch,LVT,,$(BRANCH_RTL)))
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

# PARTITION CLOCK TREE AND ROUTING
# Repair after the tree and at global route sees the slow and fast corners
# together. The multipliers missed setup by about 40 ps once the tree was
# built, so repair at global route may swap critical cells to SLVT, within
# the 28% limit. The partition routes up to M5, its clocks on M4 and M5.
BRANCH_REPAIR = CORNERS='SS FF'
branch_ENV += TOP_LAYER=M5 CLOCK_LAYERS=M4-M5 LAYER_ADJUSTMENTS='M2 0.25 M3 0.25 M4 0.25 M5 0.25'

$(eval $(call stage,branch,cts,dplace.odb,dpd_branch/cts.tcl,$(BRANCH_SDC) flow/scan_order.tcl,$(BRANCH_REPAIR)))
$(eval $(call stage,branch,groute,cts.odb,global_route.tcl,$(BRANCH_SDC),$(BRANCH_REPAIR) SLVT_ALLOWED=1))
$(eval $(call stage,branch,route,groute.odb,detail_route.tcl))
$(eval $(call stage,branch,eco,route.odb,eco.tcl,$(BRANCH_SDC) flow/extract.tcl,$(BRANCH_REPAIR) SLVT_ALLOWED=1))
# The threshold stage mends any register clock pin over 54 ps at TT and keeps
# setup and hold by swaps, as at the top. After the FIFO change the idle
# gate's enable register shared a leaf with the ungated flops 107 um away at
# the north edge and reached 66.6 ps (run 020).
$(eval $(call stage,branch,eco_vt,eco.odb,eco_vt.tcl,$(BRANCH_SDC) flow/extract.tcl,CORNERS='SS TT FF' SLVT_ALLOWED=1 ECO_SLEW_TARGET=54 ECO_SETUP_MARGIN=0))
$(eval $(call final,branch,dpd_branch,,,,,eco_vt))
$(eval $(call timing,branch,cts,$(BRANCH_SDC)))
$(eval $(call timing,branch,groute,$(BRANCH_SDC)))
$(eval $(call timing,branch,final,$(BRANCH_SDC) build/branch/final.spef,SS))
$(eval $(call timing,branch,final,$(BRANCH_SDC) build/branch/final.spef,FF))

.PHONY: branch-cts branch-groute branch-route branch-eco branch-final
branch-cts: build/branch/cts.odb build/branch/reports/cts_timing.rpt
branch-groute: build/branch/groute.odb build/branch/reports/groute_timing.rpt
branch-route: build/branch/route.odb
branch-eco: build/branch/eco.odb build/branch/eco_vt.odb
branch-final: build/branch/final.odb build/branch/final.gds \
  build/branch/reports/final_SS_timing.rpt build/branch/reports/final_FF_timing.rpt

# PARTITION VIEWS
# LEF and Liberty for the top, one corner a session, from the SDC without port
# drivers. The top is placed against views of the placed partition, so that it
# can start before the partition is routed, and is built from its clock trees
# on with views of the routed one. Both abstracts block M1 to M5 over the whole
# partition, so the LEF does not change.
define views
build/branch/$(1)/dpd_branch.lef build/branch/$(1)/dpd_branch_SS.lib &: build/branch/$(2).odb $(call stamp,flow/abstract.tcl constraints/dpd_branch_views.sdc $(3))
	$$(branch_ENV) SDC=constraints/dpd_branch_views.sdc VIEW_STAGE=$(2) VIEW_DIR=build/branch/$(1) LIB_CORNER=SS $$(OPENROAD) flow/abstract.tcl 2>&1 | tee build/branch/logs/$(1)_SS.log
build/branch/$(1)/dpd_branch_TT.lib: build/branch/$(2).odb $(call stamp,flow/abstract.tcl constraints/dpd_branch_views.sdc $(3))
	$$(branch_ENV) SDC=constraints/dpd_branch_views.sdc VIEW_STAGE=$(2) VIEW_DIR=build/branch/$(1) LIB_CORNER=TT $$(OPENROAD) flow/abstract.tcl 2>&1 | tee build/branch/logs/$(1)_TT.log
build/branch/$(1)/dpd_branch_FF.lib: build/branch/$(2).odb $(call stamp,flow/abstract.tcl constraints/dpd_branch_views.sdc $(3))
	$$(branch_ENV) SDC=constraints/dpd_branch_views.sdc VIEW_STAGE=$(2) VIEW_DIR=build/branch/$(1) LIB_CORNER=FF $$(OPENROAD) flow/abstract.tcl 2>&1 | tee build/branch/logs/$(1)_FF.log
endef
$(eval $(call views,place_views,dplace,))
$(eval $(call views,views,final,build/branch/final.spef))

PLACE_VIEWS = $(foreach view,dpd_branch.lef dpd_branch_SS.lib dpd_branch_TT.lib dpd_branch_FF.lib,build/branch/place_views/$(view))
ROUTED_VIEWS = $(foreach view,dpd_branch.lef dpd_branch_SS.lib dpd_branch_TT.lib dpd_branch_FF.lib,build/branch/views/$(view))

.PHONY: branch-views branch-place-views
branch-place-views: $(PLACE_VIEWS)
branch-views: $(ROUTED_VIEWS)

# TOP
SRAMS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
top_ENV = DESIGN=lemhi_dpd BUILD_DIR=build/top SDC=constraints/lemhi_dpd_func.sdc \
  MACRO_LEFS='$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) build/branch/place_views/dpd_branch.lef' \
  MACRO_LIBS='$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) build/branch/place_views/dpd_branch_CORNER.lib' \
  SLVT_ALLOWED=0 PLACE_DENSITY=0.60 \
  SCAN_CHAINS='clk_core 8 clk_axi 9 clk_orx 10' \
  SCAN_EXCLUDE='*_sync.*'
TOP_SDC = $(wildcard constraints/lemhi_dpd_*.sdc)

$(eval $(call synthesis,top,lemhi_dpd,LVT,$(PLACE_VIEWS),$(RTL)))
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

# TOP CLOCK TREES AND ROUTING
# From the clock trees on, the top reads the views of the routed partition.
# As in the partition, repair from global route on may swap cells to SLVT,
# and the top repairs slew again after its hold buffers.
# The top uses 10% of its routing, but the strip between the partitions and
# the capture SRAMs overflowed M2, M4 and M6 with the partition's adjustment of
# 0.25 (run 008), so the top derates its layers less.
# The SRAMs have no layout of their own, so their cells stay empty in the GDS.
TOP_ROUTED = CORNERS='SS FF' \
  MACRO_LIBS='$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) build/branch/views/dpd_branch_CORNER.lib' \
  BRANCH_VIEW_SS=build/branch/views/dpd_branch_SS.lib
top_ENV += TOP_LAYER=M7 CLOCK_LAYERS=M4-M7 \
  LAYER_ADJUSTMENTS='M2 0.2 M3 0.2 M4 0.1 M5 0.1 M6 0.05 M7 0.05'
TOP_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) build/branch/views/dpd_branch.lef

$(eval $(call stage,top,cts,dplace.odb,lemhi_dpd/cts.tcl,$(TOP_SDC) $(ROUTED_VIEWS) flow/scan_order.tcl,$(TOP_ROUTED)))
$(eval $(call stage,top,groute,cts.odb,global_route.tcl,$(TOP_SDC),$(TOP_ROUTED) SLVT_ALLOWED=1 REPAIR_AFTER_HOLD=1))
$(eval $(call stage,top,route,groute.odb,detail_route.tcl,,$(TOP_ROUTED)))
# The top's ECO first mends its clock leaves and partition pins on the
# extracted wires (flow/lemhi_dpd/eco_clock.tcl), then repairs on a fresh
# extraction with 20 ps of setup margin, and routes again only the nets of
# the cells that changed. Each detailed route still takes about an hour at
# the top, so there are two rounds.
TOP_ECO = ECO_ROUNDS='clock repair' ECO_REROUTE=changed ECO_CLOCK_TCL=flow/lemhi_dpd/eco_clock.tcl \
  ECO_CLOCK_SLEW=50 ECO_SETUP_MARGIN=20
$(eval $(call stage,top,eco,route.odb,eco.tcl,$(TOP_SDC) flow/extract.tcl flow/lemhi_dpd/eco_clock.tcl,$(TOP_ROUTED) SLVT_ALLOWED=1 $(TOP_ECO)))
# Last, on the extracted ECO database, the threshold stage (flow/eco_vt.tcl).
# The partition pins' trunks are trimmed at SS and FF together
# (flow/lemhi_dpd/eco_clock_vt.tcl). Register clock pins over 54 ps at TT
# then get their load split or their buffer sized, and only those nets are
# routed again: run 017 left 12 pins at up to 69.5 ps against signoff's 60 ps.
# Setup and hold are repaired last by threshold swaps, which change no wire.
# The setup margin is 20 ps because the partition's timing view leaves out
# the wire behind each input pin: flat timing read a crossbar select path
# into u_branch3 at -4.9 ps where the top's own timing had about +11 ps
# (run 017). The final stage fails on any clock pin over 60 ps at TT.
$(eval $(call stage,top,eco_vt,eco.odb,eco_vt.tcl,$(TOP_SDC) flow/extract.tcl flow/lemhi_dpd/eco_clock_vt.tcl,$(TOP_ROUTED) CORNERS='SS TT FF' SLVT_ALLOWED=1 ECO_SETUP_MARGIN=20 ECO_SLEW_TARGET=54 ECO_VT_REGISTERS=1 ECO_VT_CLOCK_TCL=flow/lemhi_dpd/eco_clock_vt.tcl))
$(eval $(call final,top,lemhi_dpd,$(TOP_LEFS),fake.*,build/branch/final.gds,$(TOP_ROUTED),eco_vt))
TOP_VIEW_LIBS = MACRO_LIBS='$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) build/branch/views/dpd_branch_CORNER.lib'
$(eval $(call timing,top,cts,$(TOP_SDC),,$(TOP_VIEW_LIBS)))
$(eval $(call timing,top,groute,$(TOP_SDC),,$(TOP_VIEW_LIBS)))
$(eval $(call timing,top,final,$(TOP_SDC) build/top/final.spef,SS,$(TOP_VIEW_LIBS)))
$(eval $(call timing,top,final,$(TOP_SDC) build/top/final.spef,FF,$(TOP_VIEW_LIBS)))

.PHONY: top-cts top-groute top-route top-eco top-final
top-cts: build/top/cts.odb build/top/reports/cts_timing.rpt
top-groute: build/top/groute.odb build/top/reports/groute_timing.rpt
top-route: build/top/route.odb
top-eco: build/top/eco.odb build/top/eco_vt.odb
top-final: build/top/final.odb build/top/final.gds \
  build/top/reports/final_SS_timing.rpt build/top/reports/final_FF_timing.rpt

# HAND-OFF
# The block's LEF and one Liberty view per corner, each corner in a session
# of its own from the functional SDC without port drivers, as for the
# partition. The hand-off folder then holds both levels' GDS, netlists and
# SPEF, the views, and each mode's SDC of both levels as the routed
# databases resolve it.
TOP_FINAL_ENV = $(top_ENV) MACRO_LEFS='$(TOP_LEFS)' $(TOP_VIEW_LIBS)
TOP_VIEWS_ENV = $(TOP_FINAL_ENV) SDC=constraints/lemhi_dpd_views.sdc VIEW_STAGE=final VIEW_DIR=build/top/views
TOP_VIEW_SOURCES = build/top/final.odb build/top/final.spef $(ROUTED_VIEWS) $(call stamp,flow/abstract.tcl $(TOP_SDC))
build/top/views/lemhi_dpd.lef build/top/views/lemhi_dpd_SS.lib &: $(TOP_VIEW_SOURCES)
	$(TOP_VIEWS_ENV) LIB_CORNER=SS $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/top/logs/views_SS.log
build/top/views/lemhi_dpd_TT.lib: $(TOP_VIEW_SOURCES)
	$(TOP_VIEWS_ENV) LIB_CORNER=TT $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/top/logs/views_TT.log
build/top/views/lemhi_dpd_FF.lib: $(TOP_VIEW_SOURCES)
	$(TOP_VIEWS_ENV) LIB_CORNER=FF $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/top/logs/views_FF.log

HANDOFF = build/handoff
$(HANDOFF)/lemhi_dpd_%.sdc: build/top/final.odb build/top/final.spef $(ROUTED_VIEWS) $(call stamp,flow/handoff_sdc.tcl $(TOP_SDC))
	mkdir -p $(HANDOFF)
	$(TOP_FINAL_ENV) SDC=constraints/lemhi_dpd_$*.sdc HANDOFF_SDC=$@ LIB_CORNER=SS \
	  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee build/top/logs/handoff_$*.log

# The partition's own constraints, which a flat analysis of both netlists
# needs for the crossings inside each copy.
$(HANDOFF)/dpd_branch_%.sdc: build/branch/final.odb build/branch/final.spef $(call stamp,flow/handoff_sdc.tcl $(BRANCH_SDC))
	mkdir -p $(HANDOFF)
	$(branch_ENV) SDC=constraints/dpd_branch_$*.sdc HANDOFF_SDC=$@ LIB_CORNER=SS \
	  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee build/branch/logs/handoff_$*.log

HANDOFF_COPIES = $(foreach file,lemhi_dpd.lef lemhi_dpd_SS.lib lemhi_dpd_TT.lib lemhi_dpd_FF.lib,build/top/views/$(file)) \
  $(ROUTED_VIEWS)
.PHONY: handoff
handoff: $(HANDOFF_COPIES) $(foreach mode,func shift,$(HANDOFF)/lemhi_dpd_$(mode).sdc $(HANDOFF)/dpd_branch_$(mode).sdc) \
  build/top/final.gds build/top/final.v build/top/final.spef build/branch/final.gds build/branch/final.v build/branch/final.spef
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_COPIES) $(HANDOFF)/
	cp build/top/final.gds $(HANDOFF)/lemhi_dpd.gds
	cp build/top/final.v $(HANDOFF)/lemhi_dpd.v
	cp build/top/final.spef $(HANDOFF)/lemhi_dpd.spef
	cp build/branch/final.gds $(HANDOFF)/dpd_branch.gds
	cp build/branch/final.v $(HANDOFF)/dpd_branch.v
	cp build/branch/final.spef $(HANDOFF)/dpd_branch.spef
	ls -l $(HANDOFF)
