# cdec_top: the coefficient decoder block, eight engine partitions around the top's own logic
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the top's own planned 14,000

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% rail budget; each engine has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25                # asynchronous reset pin to its synchronizer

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

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["config_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["count_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["coef_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["test_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_decisions_per_cycle"   # FIGURE decisions_per_cycle: the slowest engine over a dense tile
min = 0.8

[[goal]]
figure = "bench_merge_cycles"          # FIGURE merge_cycles: end-of-frame merge, count stream always ready
max = 700

[[goal]]
figure = "bench_bist_cycles"           # FIGURE bist_cycles: start packet accepted to pass reported
max = 39999
