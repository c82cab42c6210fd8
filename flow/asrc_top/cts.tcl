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

# Mean of the early and late rising arrival at a pin, in ns.
proc rise_arrival {pin corner} {
  set object [get_pins -quiet $pin]
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $object }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $pin at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

# CLOCK TREE
# The partitions' views carry their insertion delay, which the tree builder takes into the
# balance, so the top's registers come out as late as the partitions' own registers.
estimate_parasitics -placement
source $::env(LAYOUT_HOOKS)
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[clock_tree_options $cts_max_skew]

# AXI CLOCK ROOT
# The builder reaches the AXI registers through the test input of the AXI clock mux and
# balances them from there, while axi_clk enters the mux straight from its pin. Buffers go on
# the functional input until it is as late as the test input at the slow corner, so that the
# timed paths between axi_clk and core_clk see no skew from the two roots.
set axi_mux u_axi_clock_mux.u_cell
set dbu [$block getDefUnits]
set mux_box [[$block findInst $axi_mux] getBBox]
set mux_location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]
estimate_parasitics -placement
set target [rise_arrival $axi_mux/A1 slow]
set axi_net axi_clk
set stages 0
while {[rise_arrival $axi_mux/A0 slow] < $target - 0.02 && $stages < 12} {
  insert_buffer -net $axi_net -buffer_cell sg13g2_buf_4 -location $mux_location \
    -buffer_name axi_clk_delay -net_name axi_clk_delayed
  set axi_net [[[$block findITerm $axi_mux/A0] getNet] getName]
  estimate_parasitics -placement
  incr stages
}
foreach corner $lib_corners {
  puts "AXI ROOT $corner: $stages buffers, functional input [format %.3f [rise_arrival $axi_mux/A0 $corner]] ns, test input [format %.3f [rise_arrival $axi_mux/A1 $corner]] ns"
}

# STREAM CLOCK BUFFERS
# Each stream clock reaches one partition pin and gets no tree, so it gets one buffer.
foreach port {0 1 2 3} {
  insert_buffer -net stream${port}_clk -buffer_cell sg13g2_buf_8 -buffer_name stream${port}_clk_buffer \
    -net_name stream${port}_clk_buffered
}

# PORT BUDGETS AFTER THE TREE
# Reading the constraints again moves the port delays onto the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 3

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at the fast corner while setup holds at the
# slow one.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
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
# Mean clock arrival of each partition's facing registers and the arrival at the partition's
# clock pin, behind which its views add the partition's own insertion delay. Repair buffers
# join the regions too and are left out.
estimate_parasitics -placement
foreach corner $lib_corners {
  foreach name [lsort [lmap region [$block getRegions] { $region getName }]] {
    set partition [string range $name [string length facing_] end]
    set times {}
    foreach inst [[$block findRegion $name] getRegionInsts] {
      if {[$inst findITerm CLK] ne "NULL"} { lappend times [rise_arrival [$inst getName]/CLK $corner] }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts "FACING $corner $partition: [llength $times] registers, mean [format %.3f $mean] ns, spread [format %.3f $spread] ns, partition pin [format %.3f [rise_arrival $partition/core_clk $corner]] ns"
  }
}

# TIMING AFTER THE TREE
report_clock_latency -digits 3
report_clock_latency -digits 3 -include_internal_latency
report_stage_timing $reports cts full_clock_expanded
report_design_area

write_db $::env(RESULTS)/4_cts.odb
