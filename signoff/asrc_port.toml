include = "signoff/asrc_port.limits.toml"
design = "$design"

# The layout defaults to the routed design; -D layout=build/asrc_port/placed.def judges the
# placed one, for crossings before routing, and -D stream=... a copy of the GDS.
[vars]
design = "designs/asrc_port.json"
synthesis = "build/asrc_port/synth.v"
layout = "build/asrc_port/final.def"
stream = "build/asrc_port/final.gds"

[files]
synth = "$synthesis"
def = "$layout"
gds = "$stream"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/asrc_port.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/asrc_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_port.sdc"]

# PORT BUDGETS
# The south interface carries the top's 4.3 ns plus the wire from the partition edge to the
# top's pins. Every other port has 45% of the core period, north inputs with a hold budget.
[[timing.port]]
name = "out_*"
input_ns = [0.1, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.1, 3.906]
output_ns = [0.0, 3.906]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with the outputs tied low; the layout swaps the flops for scan flops and stitches three chains"

# MACROS
# The kit's behavioural core behind our macro pins, so that the testbench can corrupt a word
# between a BIST write and its read. Each list names every file that its model needs.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/asrc_memory_fault.sv", "tb/memories/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/asrc_memory_fault.sv", "tb/memories/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/asrc_memory_fault.sv", "tb/memories/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ncts.stream_toggle"]
reason = "each port sample instant toggles in the stream domain and enters the core domain through a two-flop asrc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ncts.stream_stamp"]
to = ["u_ncts.stamp_data"]
reason = "the stream-clock stamp is held for at least 8 stream cycles after its toggle and is taken when the synchronized toggle changes"

[[crossing]]
scheme = "static"
from = ["rate_inc"]
reason = "the register interface refuses RATE_INC writes while the port is enabled, so the value is steady whenever the stream domain reads it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset pin is sampled by the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["stream_rst_n"]
to = ["u_stream_reset.stage1", "u_stream_reset.stage2"]
reason = "the stream reset asserts asynchronously and is released through the stream domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_stream_reset.stage2"]
reason = "the synchronized stream reset enters the core domain through a two-flop asrc_sync, which holds off the sample-instant edge detector"

# TEST-MODE EXIT
# The exit flip-flops' clear, test_mode, is held by case analysis in every mode, so its fall
# into them is no crossing here, and an entry that names it matches nothing. The testbench's
# exit runs and the delay simulation cover that two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["u_stream_reset.exit_stage2"]
reason = "the stream domain's second exit flip-flop releases the synchronized stream reset, which enters the core domain through the same two-flop asrc_sync as the synchronizer's second stage"

# POWER
# Release 1.5's own goal, from 18.75 mW in release 1.4, measured as that release was: sign-off's
# default power run on the whole workload at the typical corner.
[[goal]]
figure = "power_mw"
max = 10.0
