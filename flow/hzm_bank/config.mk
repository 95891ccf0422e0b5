# hzm_bank synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = hzm_bank
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/hzm_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/flow/sdc/hzm_bank.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/hzm_synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The stock full and half adder map gives slow carry chains at 1 GHz.
export ADDER_MAP_FILE =
