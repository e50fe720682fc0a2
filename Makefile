# ============================================================================
# Makefile : build, test and sign-off of Spurge-CDEC
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF   ?= signoff
PYTHON    ?= python3

export FLOW_HOME

.PHONY: all cases test mutants mutants-engine mutants-top synth-engine synth-top placed ci-flow early early-engine early-top signoff rebuild clean

all: signoff

# ============================================================================
# Test cases and benches
# ============================================================================

cases:
	$(PYTHON) model/gen_cases.py

test:
	$(SIGNOFF) run signoff/cdec_engine.toml -j 4 --only lock,design,bench --out build/signoff/engine-test
	$(SIGNOFF) run signoff/cdec_top.toml -j 4 --only lock,design,bench --out build/signoff/top-test

mutants: mutants-engine mutants-top

mutants-engine:
	$(SIGNOFF) run signoff/cdec_engine.toml -j 4 --only mutants --out build/signoff/engine-mutants

mutants-top:
	$(SIGNOFF) run signoff/cdec_top.toml -j 4 --only mutants --out build/signoff/top-mutants

# ============================================================================
# Synthesis
# ============================================================================

# DFFHQx4 is the only flop with a Q output, and it has no scan twin. The
# platform sets DONT_USE_CELLS with "=", so it is extended on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DONT_USE_CELLS="$(DONT_USE_CELLS)"

rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

# ORFS does not track its own settings, so each synthesis starts clean.
ENGINE_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk WORK_HOME=$(CURDIR)/build/synth-engine
ENGINE_RESULTS = build/synth-engine/results/asap7/cdec_engine/base

build/synth-engine/cdec_engine.v: $(call rtl_files,designs/cdec_engine.json) designs/cdec_engine.json \
                                  flow/engine/config.mk constraints/cdec_engine.sdc
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) synth
	cp $(ENGINE_RESULTS)/1_synth.odb build/synth-engine/cdec_engine.odb
	cp $(ENGINE_RESULTS)/1_synth.sdc build/synth-engine/cdec_engine.sdc
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/synth/report.tcl RUN_LOG_NAME_STEM=1_4_synth_report
	cp build/synth-engine/reports/asap7/cdec_engine/base/synth_summary.txt build/synth-engine/summary.txt
	cp $(ENGINE_RESULTS)/1_2_yosys.v $@

synth-engine: build/synth-engine/cdec_engine.v

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's netlist is built with the engine as a black box. Its database
# and timing summary need the engine abstract, so they follow it.
TOP_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/build/synth-top
TOP_RESULTS = build/synth-top/results/asap7/cdec_top/base

build/synth-top/cdec_top.v: $(call rtl_files,designs/cdec_top.json) designs/cdec_top.json \
                            flow/top/config.mk constraints/cdec_top.sdc
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@

build/synth-top/summary.txt: build/synth-top/cdec_top.v build/engine/cdec_engine.lef \
                             build/engine/cdec_engine_slow.lib flow/synth/report.tcl
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_synth.odb build/synth-top/cdec_top.odb
	cp $(TOP_RESULTS)/1_synth.sdc build/synth-top/cdec_top.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/synth/report.tcl RUN_LOG_NAME_STEM=1_4_synth_report
	cp build/synth-top/reports/asap7/cdec_top/base/synth_summary.txt $@

synth-top: build/synth-top/cdec_top.v

# ============================================================================
# Floorplan, placement and abstracts
# ============================================================================

-include flow/stages.mk

# Both levels through detailed placement, with reports, abstracts and
# pictures: the results recorded in runs/.
placed: report-engine abstract-engine ci-flow-engine build/synth-top/summary.txt report-top check-floorplan

# ============================================================================
# Continuous integration
# ============================================================================

# The engine is taken through global placement and judged there. The top is
# judged on its netlist, since CI does not place it.
ENGINE_PLACED = build/engine/5_global_place.odb

ci-flow: $(ENGINE_PLACED) ci-flow-engine build/synth-top/cdec_top.v

early: early-engine early-top

early-engine: $(ENGINE_PLACED)
	$(SIGNOFF) run signoff/cdec_engine.toml -j 4 --early $(ENGINE_PLACED) --out build/signoff/engine-early

early-top: build/synth-top/cdec_top.v
	$(SIGNOFF) run signoff/cdec_top.toml -j 4 --early build/synth-top/cdec_top.v --out build/signoff/top-early

# ============================================================================
# Sign-off
# ============================================================================

# The layouts named in the sign-off configurations are the final stage of
# each level. The engine is judged first, because the top reads its views.
signoff: build/engine/cdec_engine.gds build/top/cdec_top.gds
	$(SIGNOFF) run signoff/cdec_engine.toml
	$(SIGNOFF) run signoff/cdec_top.toml

# Every result that the flow reaches today, from committed files. The
# layouts that 'signoff' reads need the routing stage, which is not written
# yet.
rebuild: clean
	$(MAKE) cases
	$(MAKE) placed

clean:
	rm -rf build/synth-engine build/synth-top build/engine build/top build/signoff
