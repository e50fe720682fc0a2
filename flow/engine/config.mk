# ============================================================================
# config.mk : ORFS settings of the engine partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = cdec_engine
export DESIGN_NICKNAME = cdec_engine

# The RTL list is read from the design file that sign-off reads, so the two
# never differ.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/designs/cdec_engine.json))

# ORFS drops SDC_FILE after synthesis. CDEC_SDC keeps the path for the hooks
# that source the constraints again once the clock tree is built.
export SDC_FILE  = $(PROJECT_ROOT)/constraints/cdec_engine.sdc
export CDEC_SDC  = $(SDC_FILE)
export NUM_CORES = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SRAM_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeregfile macros ship without a layout, so the GDS merge skips them
# as it skips the fakeram macros.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The RTL uses SystemVerilog that the built-in reader rejects (functions
# with return, size casts), so slang reads it.
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL     = 0

# LVT comes first, so flops and clock buffers are LVT. The stock adder map
# (FAx1, HAxp5) is left out, since its adders are too slow for the decision
# loop at this clock.
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
