#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build and run one testbench with Verilator
# ============================================================================
#
# Usage: [BENCH_ENGINES=N] [BENCH_BUILD=DIR] tb/run_bench.sh engine|top [+plusarg ...]
# Run from the project root. With no plusargs the bench runs +case=basic
# (engine) or +case=workload (top).

set -euo pipefail

level=${1:?usage: tb/run_bench.sh engine|top [+plusarg ...]}
shift

case "$level" in
  engine) design=designs/cdec_engine.json ; bench=cdec_engine_tb ; default_case=+case=basic ;;
  top)    design=designs/cdec_top.json    ; bench=cdec_top_tb    ; default_case=+case=workload ;;
  *)      echo "unknown level $level" >&2 ; exit 2 ;;
esac

build=build/bench/$level
defines=()

# Another engine count for the top is built in its own folder. Without
# BENCH_ENGINES the bench keeps the design's own parameters.
engines=${BENCH_ENGINES:-}
if [ -n "$engines" ]; then
  case "$level:$engines" in
    top:6|top:7|top:8) ;;
    *) echo "BENCH_ENGINES=$engines is not an engine count of the top (6 to 8)" >&2 ; exit 2 ;;
  esac
  defines=("+define+BENCH_ENGINES=$engines")
  build=build/bench/top-e$engines
fi

build=${BENCH_BUILD:-$build}
mkdir -p "$build"

# Sign-off brings its own model of the clock-gate cell. This one is only
# for local runs and lives in the build folder.
cat > "$build/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

verilator --binary --timing -Wno-fatal -j 4 "${defines[@]}" \
  --top-module "$bench" -Mdir "$build/obj" -o sim \
  "$build/icg_model.sv" rtl/macros/*.sv $rtl_files \
  tb/bench_pkg.sv tb/axi_read_slave.sv "tb/$bench.sv" \
  > "$build/verilator.log" 2>&1 || { tail -n 30 "$build/verilator.log" >&2 ; exit 1 ; }

if [ $# -eq 0 ]; then
  set -- "$default_case"
fi

"$build/obj/sim" "$@" +period_ns=1.25 | tee "$build/run.log"
! grep -q 'BENCH FAIL' "$build/run.log" && grep -q '^BENCH PASS$' "$build/run.log"
