# Synthesis settings of the reset-term check's own case, for ORFS on ASAP7
# BLOCK_CONFIG picks planted (reset terms, one-stage copies and the ready input in front of registers) or mended.
BLOCK_CONFIG ?= planted
CASE_DIR := $(PROJECT_ROOT)/tests/cases/reset_terms

export DESIGN_NAME = reset_terms_case
export DESIGN_NICKNAME = reset_terms_$(BLOCK_CONFIG)
export PLATFORM = asap7
export ASAP7_USE_VT = RVT

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(CASE_DIR)/rtl/files.f))
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export CLOCK_GATE_MIN_REGISTERS = 4
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS :=
export CORNER = WC
ifeq ($(BLOCK_CONFIG),planted)
export VERILOG_TOP_PARAMS = PLANTED 1
else ifeq ($(BLOCK_CONFIG),mended)
export VERILOG_TOP_PARAMS = PLANTED 0
else
$(error BLOCK_CONFIG must be planted or mended)
endif

export SDC_FILE = $(CASE_DIR)/sdc/case.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
