# Themisto-LDP synthesis settings for ORFS

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = themisto_ldp
export DESIGN_NICKNAME = themisto_ldp
export PLATFORM = asap7

# Sources, in the order of design.json
VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Memories, from the run-time copies that flow/scripts/memory_setup.tcl builds
MEMORIES = fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MEMORIES),$(PROJECT_ROOT)/build/memories/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MEMORIES),$(PROJECT_ROOT)/build/memories/lib/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Threshold voltages: LVT first, so flops, ties and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# Map at the slow corner
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Map flops from the LVT library only. DFFHQx4 (no scan twin) is barred on make's command
# line, because the platform assigns DONT_USE_CELLS after this file is read.
export DFF_LIB_FILE = $(word 1,$(WC_NLDM_DFF_LIB_FILE))

# Keep the stock adder map out and let ABC map the whole datapath for delay
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Clock gates are instantiated in the RTL
export SYNTH_HIERARCHICAL = 0
