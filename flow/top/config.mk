# ============================================================================
# config.mk : ORFS settings of the top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = cdec_top
export DESIGN_NICKNAME = cdec_top

TOP_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/designs/cdec_top.json))

export SDC_FILE  = $(PROJECT_ROOT)/constraints/cdec_top.sdc
export CDEC_SDC  = $(SDC_FILE)
export NUM_CORES = 4

# ----------------------------------------------------------------------------
# Engine partition
# ----------------------------------------------------------------------------

# The engine is a hardened block. Its abstract replaces the engine RTL once
# the engine build has written it. Until then the RTL is read and the module
# is turned into a black box, so both give the same netlist. slang still
# elaborates the black box, so the SRAM views must be known in that case.
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/engine
ENGINE_LEF    = $(ENGINE_VIEWS)/cdec_engine.lef
ENGINE_LIB    = $(ENGINE_VIEWS)/cdec_engine_slow.lib
SRAM_MACROS   = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

ifneq ($(wildcard $(ENGINE_LEF)),)
export VERILOG_FILES   = $(filter-out $(PROJECT_ROOT)/rtl/engine/%,$(TOP_FILES))
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_LIB)
else
export VERILOG_FILES    = $(TOP_FILES)
export SYNTH_BLACKBOXES = cdec_engine
export ADDITIONAL_LIBS  = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
endif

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
# (FAx1, HAxp5) is left out, since its adders are too slow at this clock.
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
