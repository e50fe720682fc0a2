# ============================================================================
# Makefile : build, test and sign-off of Spurge-CDEC
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF   ?= signoff
PYTHON    ?= python3

export FLOW_HOME

.PHONY: all cases test mutants mutants-engine mutants-top synth-engine synth-top placed ci-flow early early-engine early-top \
        views signoff-engine signoff-top own-checks signoff rebuild clean

all: signoff

# ============================================================================
# Test cases and benches
# ============================================================================

cases:
	$(PYTHON) model/gen_cases.py

test:
	$(SIGNOFF) run signoff/cdec_engine.toml -j 4 --only lock,design,bench,coverage --out build/signoff/engine-test
	$(SIGNOFF) run signoff/cdec_top.toml -j 4 --only lock,design,bench,coverage --out build/signoff/top-test
	$(MAKE) --no-print-directory bench-engines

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

# Own checks: gate-level BIST, four-state simulation, flat timing and the
# targets that sign-off does not measure.
-include make/*.mk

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

# Hand-off views of both levels: GDS, netlist and SPEF, and for the engine
# its LEF and one Liberty model per corner. The constraints are the files in
# constraints/.
views: build/engine/cdec_engine.gds build/engine/cdec_engine.spef abstract-engine \
       build/top/cdec_top.gds build/top/cdec_top.spef \
       build/engine/cdec_engine_final.png build/top/cdec_top_final.png

# The engine is judged whole before the top, which reads its views and its
# verdict. Sign-off ends OPEN while misses stand in signoff/pending.
signoff-engine: build/engine/cdec_engine.gds abstract-engine
	$(SIGNOFF) run signoff/cdec_engine.toml -j 8

signoff-top: build/top/cdec_top.gds | signoff-engine
	$(SIGNOFF) run signoff/cdec_top.toml -j 8

# The project's own scripts read the layouts and the sign-off outputs.
own-checks: scan-sim-engine scan-sim-top gate-bist four-state flat-timing check-targets

signoff: views
	$(MAKE) signoff-engine
	$(MAKE) signoff-top
	$(MAKE) -k own-checks

# Every result from committed files: cases, both levels to GDS, sign-off and
# the own checks.
rebuild: clean
	$(MAKE) cases
	$(MAKE) signoff

clean:
	rm -rf build/synth-engine build/synth-top build/engine build/top build/signoff
