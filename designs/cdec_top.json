{
  "top": "cdec_top",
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
    "rtl/engine/cdec_engine.sv",
    "rtl/top/top_reset_sync.sv",
    "rtl/top/top_stream_fifo.sv",
    "rtl/top/top_spine_stage.sv",
    "rtl/top/top_fetch_arbiter.sv",
    "rtl/top/top_config_decoder.sv",
    "rtl/top/top_merge_node.sv",
    "rtl/top/top_count_merge.sv",
    "rtl/top/top_bist_controller.sv",
    "rtl/top/cdec_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cdec_top_tb",
    "files": ["tb/bench_pkg.sv", "tb/axi_read_slave.sv", "tb/cdec_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+case=workload",
      "+case=merge",
      "+case=bist",
      "+case=errors +latency=2 +latency_max=600 +seed=2",
      "+case=counters +hold_count=30000",
      "+case=config_hold",
      "+case=reset +first_access=1 +latency=200 +latency_max=500",
      "+case=reset +first_access=1 +reset_low=16 +drop=5 +gap=20 +seed=4",
      "+case=merge +drop=10 +seed=8",
      "+case=errors +drop=10 +r_gap=30 +ar_ready=30 +seed=2",
      "+case=bist +drop=10 +gap=30 +seed=6 +bist_fault=1",
      "+case=config_hold +drop=20 +latency=20 +latency_max=200 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": ["cdec_engine", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/cdec_top.sdc"]},
  "goal": {"figure": "bench_decisions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
