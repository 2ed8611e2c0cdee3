# Ghaghara-FHC top: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[timing]

# Functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = "dfe_clk*"
modes = ["func"]
period_ns = 2.0346
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# DFE buses: each cluster sends its clock with its bus
[[timing.port]]
name = "dfe0_*"
modes = ["func"]
input_ns = [0.0, 0.915]
against = "pin"

[[timing.port]]
name = "dfe1_*"
modes = ["func"]
input_ns = [0.0, 0.915]
against = "pin"

[[timing.port]]
name = "dfe2_*"
modes = ["func"]
input_ns = [0.0, 0.915]
against = "pin"

[[timing.port]]
name = "dfe3_*"
modes = ["func"]
input_ns = [0.0, 0.915]
against = "pin"

# AXI4-Stream on mac_clk
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 1.02]

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
output_ns = [0.0, 1.28]

# APB3 on apb_clk
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 6.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_axis_gbps"
min = 47.5

# Outline: four lanes at their 58% outline along the north edge, channels of at most 12 um,
# the queue SRAMs upright below them
[[goal]]
figure = "die_area_um2"
max = 127500
