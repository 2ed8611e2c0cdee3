# Ghaghara-FHC lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = "dfe_clk"
modes = ["func"]
period_ns = 2.0346
uncertainty_ns = [0.008, 0.06104]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "bench_lane_re_per_kcycle"
min = 990

# Outline at 58% starting utilization of the frozen RTL's scan-swapped cell area, with room for
# the closure changes to the pool read
[[goal]]
figure = "die_area_um2"
max = 15800
