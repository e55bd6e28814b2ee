# ORFS settings for the synthesis of vrx, which our own Tcl stages take on from

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = vrx
export DESIGN_NICKNAME = vrx
export PLATFORM = asap7

# Sources and constraints
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_arrays.tcl

# Macros
SRAMS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

# Slow corner, LVT for flops and clock buffers, SLVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# ABC maps the adders for delay, where the stock adder map gives slow ripple chains.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
