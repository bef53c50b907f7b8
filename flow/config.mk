# ulm on ASAP7, design configuration for OpenROAD-flow-scripts

ULM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = ulm
export DESIGN_NICKNAME = ulm
export PLATFORM = asap7

# sources and constraints
export VERILOG_FILES := $(addprefix $(ULM_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ULM_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ULM_ROOT)/constraints/ulm_func.sdc
export LAYER_PARASITICS_FILE = $(ULM_ROOT)/flow/setup.tcl

# bank macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(ULM_ROOT)/flow/synth_banks.tcl

include $(ULM_ROOT)/flow/layout.mk
include $(ULM_ROOT)/flow/clock.mk
include $(ULM_ROOT)/flow/route.mk
