# Ghaghara-FHC lane partition
include = "signoff/fhc_lane.limits.toml"
design = "designs/fhc_lane.json"
# Its tools' time-outs, multiplied for a design of this size
patience = 2

[vars]
# The database to judge; an early look at crossings can name 3_place
stage = "6_final"

[files]
synth = "build/fhc_lane/results/asap7/fhc_lane/base/1_2_yosys.v"
odb = "build/fhc_lane/results/asap7/fhc_lane/base/$stage.odb"
gds = "build/fhc_lane/results/asap7/fhc_lane/base/6_final.gds"

# Port budgets, counted from the lane's clock pins as its SDC derives them from the top's windows
[[timing.port]]
name = "dfe_*"
input_ns = [0.0, 0.945]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "sec_r*"
input_ns = [0.06, 0.48]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "rl_offset*"
input_ns = [0.06, 0.48]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "cfg_req"
input_ns = [0.06, 0.48]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "cfg_write"
input_ns = [0.06, 0.48]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.06, 0.48]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.06, 0.48]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "q_*"
output_ns = [-0.09, 0.495]
load_ff = 5
against = "pin"

[[timing.port]]
name = "sec_*"
output_ns = [-0.09, 0.495]
load_ff = 5
against = "pin"

[[timing.port]]
name = "cfg_*"
output_ns = [-0.09, 0.495]
load_ff = 5
against = "pin"

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 0.814]
load_ff = 5
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.06, 0.39]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.075, 0.22]
load_ff = 5
against = "pin"

[[timing.port]]
name = "scan_in[15]"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "scan_out[15]"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.06, 4.155]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.075, 3.985]
load_ff = 5
against = "pin"

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# Status counters carried into their upper halves by about 66,000 events each. The run takes 1.1 ms
# of traffic, which is kept out of the bench's own runs and so out of gate-level simulation.
[[extra_bench]]
top = "fhc_lane_tb"
files = ["tb/lane/fhc_lane_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=counters"]

# Mutants
# The width selector's energy_msb_held loads only in STEP_ENCODE. A mutant that loads it in
# STEP_IDLE instead (lane_widthsel.sv, 'step == STEP_ENCODE' with bit 0 of the constant inverted)
# changes no output: the step leaves STEP_IDLE for STEP_ENCODE only with a token waiting, and the
# token register holds that token until the job is sent, so both cycles load the same energy. The
# proof does not settle this within its time, and the mutant stays a survivor.
# The unpacker's delay line clears its valid bits on the core reset. A mutant that drops that
# clear (lane_unpack.sv, 'delay_valid[stage] <= 1'b0' with the reset stuck inactive) changes no
# output: while the reset is held every source of stage 0 is in reset and low, so the line shifts
# in zeros and is empty after its 8 stages, and the core reset's minimum length is 40 ns, about 42
# core_clk cycles. No test can reach the difference without breaking that minimum.

[[mode]]
name = "func"
sdc = ["constraints/fhc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_lane.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["sec_rdata[43]", "sec_rdata[44]", "sec_rdata[45]", "sec_rdata[46]", "sec_rdata[47]", "sec_rdata[48]", "sec_rdata[49]", "sec_rdata[50]", "sec_rdata[51]", "sec_rdata[52]", "sec_rdata[53]", "sec_rdata[54]", "sec_rdata[55]", "sec_rdata[56]", "sec_rdata[57]", "sec_rdata[58]", "sec_rdata[59]", "sec_rdata[60]", "sec_rdata[61]", "sec_rdata[62]", "sec_rdata[63]"]
reason = "bits 63 to 43 of a section-table row are kept as written and not used, as the interface description's section row gives"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "dfe_rst_n"]
reason = "each reset asserts asynchronously and is released through fhc_rstsync in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.write_gray", "u_rx.write_bin[3]", "u_rx.read_gray"]
reason = "input FIFO pointers in Gray code, each through a two-flop synchronizer; synthesis shares the top Gray bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.read_ready", "u_rx.overflow_toggle"]
reason = "the level that opens the write side once the read side is out of reset, and the overflow toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx.g_entry[*].stored"]
reason = "FIFO words stay in their entry until the synchronized write pointer shows them to the read side"
