kind = "block"
kit = "ihp-sg13g2"
cells = 230000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["rx3_clk"]
modes = ["otu3", "otu2", "shift"]
period_ns = 7.4388
uncertainty_ns = [0.05, 0.22316]

[[timing.clock]]
name = ["rx2_clk"]
modes = ["otu3", "otu2", "shift"]
period_ns = 28.84
uncertainty_ns = [0.05, 0.8652]

[[timing.clock]]
name = ["scan_clk"]
modes = ["otu3", "otu2", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["otu3", "otu2", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["rx_*"]
modes = ["otu3", "otu2"]
input_pct = [0, 45]

[[timing.port]]
name = ["tx_*"]
modes = ["otu3", "otu2"]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_*"]
modes = ["otu3", "otu2"]
input_ns = [0, 16]
output_ns = [0, 16]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_words_per_cycle"
min = 1.0
