# ORFS settings for crm

export DESIGN_NAME = crm
export DESIGN_NICKNAME = crm
export PLATFORM = asap7

CRM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(CRM_ROOT)/rtl/*.sv))
export SDC_FILE = $(CRM_ROOT)/constraints/crm_func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Libraries
# LVT comes first, so flops, ties and the clock tree are LVT.
# SLVT serves only where ABC needs the speed.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Synthesis
# The stock adder map (FAx1, HAxp5) builds ripple chains that missed the
# core period by 312 ps at SS. Without it, ABC's speed script still missed
# by 23 ps, while its area script, which maps for delay, met the period with
# 53 ps to spare and 10% SLVT.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Resources
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
