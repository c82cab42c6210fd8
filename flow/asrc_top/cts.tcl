source flow/asrc_top/setup.tcl
set lib_corners {slow fast}
source flow/asrc_top/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

source flow/asrc_top/clock_balance.tcl

# CLOCK TREE
# The builder balances each partition's clock pin against its view's latest internal arrival
# on placement estimates. The delay chains at the partitions' clock pins then match the
# port registers' mean arrival to the facing registers'.
estimate_parasitics -placement
source $::env(LAYOUT_HOOKS)
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers {*}[clock_tree_options $cts_max_skew]

# AXI CLOCK ROOT
# The builder reaches the AXI registers through the test input of the AXI clock mux and
# balances them from there, while axi_clk enters the mux straight from its pin. Buffers go on
# the functional input while they bring the worse of its slow and fast offsets from the test
# input nearer zero, so that the timed paths between axi_clk and core_clk see little skew
# from the two roots. The buffers gain more delay from fast to slow than the tree does, so
# the two corners cannot both be met exactly.
proc axi_root_offset {mux} {
  tcl::mathfunc::max {*}[lmap corner {slow fast} {
    expr {abs([rise_arrival $mux/A0 $corner] - [rise_arrival $mux/A1 $corner])}
  }]
}
set axi_mux u_axi_clock_mux.u_cell
set dbu [$block getDefUnits]
set mux_box [[$block findInst $axi_mux] getBBox]
set mux_location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]
estimate_parasitics -placement
set worst [axi_root_offset $axi_mux]
set stages 0
while {$stages < 16} {
  insert_buffer -net [[[$block findITerm $axi_mux/A0] getNet] getName] -buffer_cell sg13g2_buf_4 \
    -location $mux_location -buffer_name axi_clk_delay_${stages}_ -net_name axi_clk_delayed_${stages}_
  estimate_parasitics -placement
  set trial [axi_root_offset $axi_mux]
  if {$trial >= $worst} {
    remove_stage [[[[[$block findITerm $axi_mux/A0] getNet] getFirstOutput] getInst] getName]
    break
  }
  set worst $trial
  incr stages
}
estimate_parasitics -placement
foreach corner $lib_corners {
  puts "AXI ROOT $corner: $stages buffers, functional input [format %.3f [rise_arrival $axi_mux/A0 $corner]] ns, test input [format %.3f [rise_arrival $axi_mux/A1 $corner]] ns"
}

# STREAM CLOCK BUFFERS
# Each stream clock reaches one partition pin and gets no tree, so it gets one buffer.
foreach port {0 1 2 3} {
  insert_buffer -net stream${port}_clk -buffer_cell sg13g2_buf_8 -buffer_name stream${port}_clk_buffer \
    -net_name stream${port}_clk_buffered
}

# PARTITION CLOCK DELAY
balance_partition_clocks {estimate_parasitics -placement}
report_partition_clocks cts

# PORT BUDGETS AFTER THE TREE
# Reading the constraints again moves the port delays onto the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 3

# TIMING REPAIR
# Hold waits for the extracted wires. Estimated here and on global routes, the tree's
# arrivals were 0.3 to 0.5 ns off those of the routed layout, and hold repair on them
# added some 4,000 buffers for skew that the routed tree did not have.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
global_connect

# CHECKS
# Endpoints are checked at placement. Once the port delays count from a reference pin, the
# timer lists the unused AXI address bits (s_axi_awaddr[1:0], s_axi_araddr[1:0]), which drive
# nothing, as unconstrained endpoints.
check_placement
check_sdc_matches
check_supplies $supply_nets

# FACING REGISTERS AGAINST THE PARTITIONS
estimate_parasitics -placement
report_partition_clocks repaired

# TIMING AFTER THE TREE
report_clock_latency -digits 3
report_clock_latency -digits 3 -include_internal_latency
report_stage_timing $reports cts full_clock_expanded
report_design_area

write_db $::env(RESULTS)/4_cts.odb
