# ============================================================================
# flat_timing.mk : flat timing of both levels
# ============================================================================

# The sessions read the layouts of both levels as they stand and never build
# them, so these targets have no file prerequisites. A missing netlist or
# SPEF fails the run.
FLAT_TIMING      = $(PYTHON) scripts/flat_timing.py
FLAT_TIMING_ARGS ?=

.PHONY: flat-timing flat-timing-flow flat-timing-synth collar-select

# Final netlists and parasitics of a whole sign-off run of each level
flat-timing:
	$(FLAT_TIMING) --source signoff $(FLAT_TIMING_ARGS)

# The flow's own final netlists and SPEFs
flat-timing-flow:
	$(FLAT_TIMING) --source flow --out build/flat/flow $(FLAT_TIMING_ARGS)

# Synthesized netlists without parasitics, which never pass
flat-timing-synth:
	$(FLAT_TIMING) --source synth --out build/flat/synth $(FLAT_TIMING_ARGS)

# The engine's collar select paths in BIST mode on its last sign-off run,
# setup and hold at SS and FF (build/collar_select/)
collar-select:
	for corner in SS FF; do \
	  SELECT_CORNER=$$corner SELECT_OUT=build/collar_select sta -no_init -exit scripts/collar_select_paths.tcl \
	    > build/collar_select_$$corner.log 2>&1 || { tail -20 build/collar_select_$$corner.log; exit 1; }; \
	  grep '^collar select:' build/collar_select_$$corner.log; \
	done
