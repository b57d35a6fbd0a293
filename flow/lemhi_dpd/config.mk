export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = lemhi_dpd
export DESIGN_NICKNAME  = lemhi_dpd

# SOURCES
# The partition's own RTL is read too, but the Liberty view below makes
# dpd_branch a black box.
TOP_MODULES = lemhi_pkg clock_gate sync_2ff reset_sync table_index gain_tables complex_mult \
  branch_combiner dac_fifo dpd_branch actuator_capture axi_lite_slave capture_ctrl \
  capture_orx capture_read clock_regions conj_mult estimator estimator_ctrl lemhi_observe \
  lemhi_regs sample_ingress sram_128x64 sram_256x128 sram_256x64 table_loader \
  xbar_select lemhi_dpd
export VERILOG_FILES      = $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/lemhi_dpd_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS AND CELLS
# The partition is read as the abstract of its placement, the SRAMs as the kit's views.
# Two RVT libraries are read but never mapped to: the sequential one for the
# ICG that the clock gate wrapper instantiates, and the buffers for the SDC's
# port driver.
SRAMS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
  $(PROJECT_ROOT)/build/branch/place_views/dpd_branch.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) \
  $(PROJECT_ROOT)/build/branch/place_views/dpd_branch_SS.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS  = 888.8
# The top is synthesized flat, its instances named with '.' between the
# levels (u_regions.u_cg_branch0.u_icg). With the hierarchy kept, a register
# that drives a module's output carried the child's name in the netlist
# (u_capture_read.mem_resp) and the parent's net in the RTL that signoff
# reads (cap_resp), registers merged inside a module kept the other copy's
# name, and signoff's register comparison paired neither: run 028's rtl
# check left 24 RTL registers without a partner and 257 next states
# unproved behind them. The same netlist synthesized flat passes it.
export SYNTH_HIERARCHICAL      = 0
