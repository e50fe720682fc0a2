# ============================================================================
# bench.mk : top testbench runs at each engine count
# ============================================================================

BENCH_ROOT ?= build/bench

.PHONY: bench-engines

# ============================================================================
# Runs
# ============================================================================

# One run a line: the engine count, then the plusargs
define ENGINE_COUNT_RUNS
6 +case=reset_held_e6
6 +case=reset_held_e6 +gap=30 +drop=10 +latency=20 +latency_max=200 +seed=5
7 +case=reset_edge_e7
7 +case=reset_edge_e7 +gap=20 +drop=20 +ar_ready=40 +seed=9
8 +case=reset_edge_e8
8 +case=reset_edge_e8 +gap=30 +drop=10 +seed=3
8 +case=reset_held_e8
8 +case=reset_held_e8 +gap=20 +drop=10 +r_gap=30 +seed=11
endef
export ENGINE_COUNT_RUNS

# ============================================================================
# Target
# ============================================================================

# The runs of one count share a build folder, and the simulator skips the
# rebuild while no source has changed. Every run is made, and the target
# fails at the end if any of them failed.
bench-engines:
	@printf '%s\n' "$$ENGINE_COUNT_RUNS" | { \
	  failed=0; run=0; \
	  while read -r engines plusargs; do \
	    run=$$((run + 1)); \
	    folder=$(BENCH_ROOT)/top-e$$engines; \
	    log=$$folder/run$$run.log; \
	    mkdir -p $$folder; \
	    if BENCH_ENGINES=$$engines BENCH_BUILD=$$folder tb/run_bench.sh top $$plusargs > $$log 2>&1; then \
	      echo "ENGINES=$$engines $$plusargs: BENCH PASS"; \
	    else \
	      failed=$$((failed + 1)); \
	      verdict=$$(grep -m 1 'BENCH FAIL' $$log || echo "no verdict, see $$log"); \
	      echo "ENGINES=$$engines $$plusargs: $$verdict"; \
	    fi; \
	  done; \
	  test $$failed -eq 0; \
	}
