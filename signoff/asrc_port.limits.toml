kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.68

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "stream_clk"
modes = ["func", "bist"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# OUTLINE
# Frozen with the RTL: 56% utilization, 1.5 times as tall as wide (die 1002.72 x 1500.66 um).
[[goal]]
figure = "die_area_um2"
min = 1504000
max = 1504742
