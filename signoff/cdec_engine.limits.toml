# cdec_engine: the engine partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the engine's planned 24,000

[limits]
ir_drop_pct = 0.5                  # the engine's share of the 2% rail budget; the top has 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_decisions_per_cycle"   # FIGURE decisions_per_cycle, dense-tile workload
min = 0.8
