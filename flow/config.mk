# dcr_bank synthesis in OpenROAD-flow-scripts

export DESIGN_NAME = dcr_bank
export PLATFORM = ihp-sg13g2
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
# A patched copy of the RTL (revision 2) comes in through RTL_DIR
ISSUE_INTERVAL ?= 2
RTL_DIR ?= $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/dcr_pkg.sv \
    $(filter-out %/dcr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export VERILOG_TOP_PARAMS = ISSUE_INTERVAL $(ISSUE_INTERVAL)
export SDC_FILE = $(PROJECT_DIR)/constraints/dcr_bank_flow.sdc

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Mapping uses the slow corner, where setup binds.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# The area script maps for delay and gives faster logic on this kit than the
# stock speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
