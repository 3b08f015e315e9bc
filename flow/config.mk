# ORFS settings for the synthesis of orsay_eq_l2; the later stages are the flow's own Tcl
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = orsay_eq_l2
export DESIGN_NICKNAME = orsay_eq_l2
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow/orfs

# Sources (the macro models under rtl/mem/model are for simulation only)
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/mem/*.v)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAM macros, black boxes from their LEF and Liberty
MACRO_NAMES = fakeram7_64x21 fakeram7_64x28 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Slow corner, three threshold voltages with LVT flops and clock cells
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT

# The stock half and full adders are slow at 1 GHz, so ABC maps the adders itself, in its
# one pass against the Liberty files
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL = 0
