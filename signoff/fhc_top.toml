# Ghaghara-FHC top
include = "signoff/fhc_top.limits.toml"
design = "designs/fhc_top.json"
# Its tools' time-outs, multiplied for a design of this size
patience = 4

[vars]
# The database to judge; an early look at crossings can name 3_place
stage = "6_final"

[files]
synth = "build/fhc_top/results/asap7/fhc_top/base/1_2_yosys.v"
odb = "build/fhc_top/results/asap7/fhc_top/base/$stage.odb"
gds = "build/fhc_top/results/asap7/fhc_top/base/6_final.gds"

# Drivers and loads of the specification's ports, and the project's budgets for the scan ports

[[timing.port]]
name = "dfe*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "m_axis_t*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 0.814]
load_ff = 5

[[timing.port]]
name = "scan_in[31]"
modes = ["func"]
input_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[31]"
modes = ["func"]
output_ns = [0.0, 0.814]
load_ff = 5

[[timing.port]]
name = "scan_in[47]"
modes = ["func"]
input_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[47]"
modes = ["func"]
output_ns = [0.0, 0.814]
load_ff = 5

[[timing.port]]
name = "scan_in[63]"
modes = ["func"]
input_ns = [0.0, 0.814]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[63]"
modes = ["func"]
output_ns = [0.0, 0.814]
load_ff = 5

[[timing.port]]
name = "scan_in[75]"
modes = ["func"]
input_ns = [0.0, 1.024]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[75]"
modes = ["func"]
output_ns = [0.0, 1.024]
load_ff = 5

[[timing.port]]
name = "scan_in[76]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[76]"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.235]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.235]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "dfe*"
modes = ["shift"]
input_ns = [0.0, 0.915]

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 1.02]

[[timing.port]]
name = "m_axis_t*"
modes = ["shift"]
output_ns = [0.0, 1.28]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "core_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mac_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# FRAMES carried into its upper half by 65,636 frames. The run takes 0.48 ms of traffic and about a
# minute, so it stays out of the bench's own runs and out of gate-level simulation.
[[extra_bench]]
top = "fhc_top_count_tb"
files = ["tb/top/fhc_top_count_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=frames"]

# The rate loop at its reset values under the carrier's load: one lane of short packets beside
# three of long ones, random-walk levels on all 32 ports, and scheduled allocations of 2 to 24
# PRBs on all 32 ports over two symbols. Each run takes 30 to 75 us of traffic and 20 to 40
# seconds.
[[extra_bench]]
top = "fhc_top_rate_tb"
files = ["tb/top/fhc_top_rate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=alternate +seed=1", "+test=walk +seed=2", "+test=allocations +seed=3"]

# Mutants
# A lane's answer_valid stuck at 1 (fhc_lane.sv, in u_lane0) changes no output of the top. The lane
# then writes the entry of the last answer in every cycle, but top_ctab loads each lane's answer
# port, parity and row only with an answer and holds them until the next, so the entry gets the
# row that it already holds. The lane's own bench drives noise on the answer bus between answers
# and catches the same fault there. The proof does not settle this within its time, and the mutant
# stays a survivor.

[[mode]]
name = "func"
sdc = ["constraints/fhc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fhc_lane"
lef = "build/fhc_lane/results/asap7/fhc_lane/base/fhc_lane.lef"
gds = "build/fhc_lane/results/asap7/fhc_lane/base/6_final.gds"
lib = { slow = "build/fhc_lane/results/asap7/fhc_lane/base/fhc_lane_slow.lib", typical = "build/fhc_lane/results/asap7/fhc_lane/base/fhc_lane_typ.lib", fast = "build/fhc_lane/results/asap7/fhc_lane/base/fhc_lane_fast.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is ignored, as the interface description's port table states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement, in the lanes and at the top; the RTL ties every scan output low"

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "mac_rst_n", "apb_rst_n"]
to = ["u_core_rstsync.stage", "u_apb_rstsync.stage", "u_axis.u_read_rstsync.stage", "u_axis.u_write_rstsync.stage", "u_axis.u_stage_rstsync.stage"]
reason = "each reset asserts asynchronously and is released through fhc_rstsync in every domain that uses it"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "dfe_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.dfe_rst_n"]
reason = "the lanes release their resets through their own synchronizers, which the lane's own run checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_axis.write_gray", "u_axis.write_bin[3]", "u_axis.read_gray"]
reason = "output FIFO pointers in Gray code, each through a two-flop synchronizer; synthesis shares the top Gray bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.core_ack"]
reason = "four-phase request and acknowledge between apb_clk and core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rstsync.stage[1]", "u_axis.u_read_rstsync.stage[1]"]
reason = "the state of a reset, taken into the other side of a crossing through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axis.g_entry[*].entry_value"]
reason = "FIFO beats stay in their entry until the synchronized write pointer shows them to the mac_clk side"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write", "u_apb.core_rdata", "u_apb.core_err"]
reason = "address, data and answer are held stable from before the request or acknowledge toggles until the other side has taken them"
