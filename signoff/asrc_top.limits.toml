kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.68

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 17.360
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "stream*_clk"
modes = ["func", "bist"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORT BUDGETS
[[timing.port]]
name = "up_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "port*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_latency_cycles"   # worst port sample request to its output frame, core cycles, 2 MAC lanes
max = 300

[[goal]]
figure = "bench_missed_frames"    # requests not answered before the same port's next one, four ports at 192 kHz
max = 0

[[goal]]
figure = "bench_bist_cycles"      # core cycles of one complete march run over all 20 macros
max = 12000

# Release 1.1, area recovery: the north strip sized by the top's own logic, not by wires
# crossing it once per partition. 4162.08 um wide, this leaves the strip about 223 um.
[[goal]]
figure = "die_area_um2"
max = 7300000
