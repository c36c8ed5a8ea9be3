export PLATFORM    = asap7
export DESIGN_NAME = lomond_dpdo
export DESIGN_NICKNAME = lomond_dpdo

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# SOURCES
include $(PROJECT_ROOT)/flow/sources.mk
export VERILOG_FILES = $(RTL_PATHS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/lomond_dpdo.func.sdc

# SYNTHESIS
# Hierarchy is kept down to the smallest module, so lane and bank registers keep their names.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
# The stock adder map (FAx1, HAxp5) and ABC inside synth give slow carry chains at 1 GHz.
# Multipliers are Booth encoded. The array multipliers of the filter, basis, residual and lanes held about 820 ps of
# logic at SS and set the worst setup paths after the tree (-34.2 ps, cts-12). Booth encoded, with the same flow, they
# met setup after the tree (+0.8 ps, cts-13) with 1.6% less cell area at synthesis.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth
# Register arrays are mapped before synth, so every flop keeps its RTL name.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonicalize.tcl
# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# MACROS
MACRO_MASTERS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
