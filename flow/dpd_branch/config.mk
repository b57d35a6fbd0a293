export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = dpd_branch
export DESIGN_NICKNAME  = dpd_branch

# SOURCES
include $(PROJECT_ROOT)/flow/dpd_branch/modules.mk
export VERILOG_FILES      = $(foreach module,$(BRANCH_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/dpd_branch_func.sdc
export SYNTH_HDL_FRONTEND = slang

# CELLS
# Two RVT libraries are read but never mapped to: the sequential one for the
# ICG that the clock gate wrapper instantiates, and the buffers for the SDC's
# port driver.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SYNTHESIS
# Every module keeps its hierarchy, so that the synchronizers keep the names
# that the constraints and the scan script look for.
export ABC_CLOCK_PERIOD_IN_PS  = 888.8
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
