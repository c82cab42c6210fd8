include = "signoff/asrc_top.limits.toml"
design = "$design"
# The decks run over some 7 mm2 of die.
patience = 3

# The derivative layout of the top, the partitions in two rows of two, from the row layout's
# netlist. Its modes, bench, partition and crossings are the row layout's.
[vars]
design = "design.json"
synthesis = "build/asrc_top/synth.v"
layout = "build/asrc_top_2x2/final.def"
stream = "build/asrc_top_2x2/final.gds"
port_views = "build/asrc_port/views"
port_stream = "build/asrc_port/final.gds"
port_report = "build/signoff/asrc_port/report.json"

[files]
synth = "$synthesis"
def = "$layout"
gds = "$stream"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/asrc_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/asrc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 0 to 3 stand in the RTL with their outputs tied low; the layout swaps the top's flops for scan flops and stitches them into four chains"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is 32 bits wide and word aligned, so bits 1..0 of both AXI addresses are ignored"

# PARTITION
[[macro]]
name = "asrc_port"
lef = "$port_views/asrc_port.lef"
gds = "$port_stream"
lib = { slow = "$port_views/asrc_port_slow.lib", typical = "$port_views/asrc_port_typ.lib", fast = "$port_views/asrc_port_fast.lib" }
report = "$port_report"

# MACROS INSIDE THE PARTITION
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
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset pin is sampled by the core domain's two-flop reset synchronizer at the top, and by each partition's own"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage1"]
reason = "the AXI reset pin is sampled by the AXI domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "each partition takes the raw core reset and samples it with its own two-flop reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["stream*_rst_n"]
to = ["u_port*.stream_rst_n"]
reason = "each stream reset goes only to its own partition, which asserts it asynchronously and releases it through the stream domain's reset synchronizer"

# POWER
# The goals of release 1.5, as for the row layout, with each partition at its own run's figure.
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 10.0
