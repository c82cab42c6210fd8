source $::env(SETUP)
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
# balances them from there, while axi_clk enters the mux straight from its pin. The
# functional input gets a copy of the tree's path from the core_clk pin to the test input,
# the same buffers in the same order, each placed one row above its counterpart so that it
# drives about as much wire. A chain of buf_4 next to the mux, sized here on placement
# estimates, which give a wire one RC at every corner, came out 0.07 ns early once routed.
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tree_path {}
set iterm [$block findITerm $axi_clock_mux/A1]
while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} { error "the core tree reaches the AXI clock mux through $master" }
  lassign [$inst getLocation] x y
  set tree_path [linsert $tree_path 0 [list $master [expr {$x / double($dbu)}] [expr {($y + $row_height) / double($dbu)}]]]
  set iterm [$inst findITerm A]
}
set stage 0
foreach step $tree_path {
  lassign $step master x y
  insert_buffer -net [[[$block findITerm $axi_clock_mux/A0] getNet] getName] -buffer_cell $master \
    -location [list $x $y] -buffer_name axi_clk_delay_${stage}_ -net_name axi_clk_delayed_${stage}_
  incr stage
}
puts "AXI ROOT chain: [join [lmap step $tree_path { lindex $step 0 }] {, }]"
estimate_parasitics -placement
report_axi_root cts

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
