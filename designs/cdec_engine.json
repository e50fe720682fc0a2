{
  "top": "cdec_engine",
  "files": [
    "rtl/common/cdec_clock_gate.sv",
    "rtl/engine/engine_bist_collar.sv",
    "rtl/engine/engine_sram_256x128.sv",
    "rtl/engine/engine_sram_256x64.sv",
    "rtl/engine/engine_regfile_128x64.sv",
    "rtl/engine/engine_regfile_64x64.sv",
    "rtl/engine/engine_fetch_fifo.sv",
    "rtl/engine/engine_config.sv",
    "rtl/engine/engine_counts.sv",
    "rtl/engine/engine_dequant.sv",
    "rtl/engine/engine_bool_decoder.sv",
    "rtl/engine/engine_walker_prob_cache.sv",
    "rtl/engine/engine_walker_neighbours.sv",
    "rtl/engine/engine_token_walker.sv",
    "rtl/engine/cdec_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cdec_engine_tb",
    "files": ["tb/bench_pkg.sv", "tb/cdec_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+case=workload",
      "+case=basic",
      "+case=basic +drop=10 +latency=2 +latency_max=30 +gap=20 +seed=3",
      "+case=basic +latency=2 +latency_max=1000 +gap=30 +seed=1",
      "+case=zero_runs +drop=20 +seed=5",
      "+case=segments +drop=30 +latency=1 +latency_max=12 +seed=17",
      "+case=frames +bist=1 +drop=3 +seed=11",
      "+case=spill +hold_count=50000",
      "+case=queue +hold_count=30000",
      "+case=errors +drop=5 +latency=1 +latency_max=60 +seed=7",
      "+case=reset +first_access=1",
      "+case=reset +first_access=1 +reset_low=16 +drop=8 +latency=10 +latency_max=50 +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/engine/config.mk", "sdc": ["constraints/cdec_engine.sdc"]},
  "goal": {"figure": "bench_decisions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
