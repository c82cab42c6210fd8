source flow/asrc_port/setup.tcl
set lib_corners {slow fast}
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing $reports grt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect

# DETAILED ROUTE
# The first route leaves antenna violations on about a hundred long nets that the check on
# global routes passed. They are mended where they stand, and the route goes on from its wires.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antenna_round 0
while {[set antenna_count [check_antennas]] && $antenna_round < 3} {
  puts "ROUTE antenna round $antenna_round: $antenna_count nets"
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr antenna_round
}

# ROUTER VIOLATIONS
# A spacing fault can stay at the memories' crowded pin rows, where a further call keeps the
# same wires. The nets that it names lose their wires and are routed again.
set violation_round 0
while {$violation_round < 3} {
  set drc [open $reports/route_drc.rpt]
  set markers [read $drc]
  close $drc
  set nets [lsort -unique [regexp -all -inline {net:\S+} $markers]]
  if {![llength $nets]} break
  set nets [lmap net $nets { string range $net 4 end }]
  puts "ROUTE violation round $violation_round: [regexp -all -line {^violation type:} $markers] markers on $nets"
  foreach net $nets {
    set wire [[[ord::get_db_block] findNet $net] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr violation_round
}

check_antennas -report_file $reports/route_antennas.rpt
puts "ROUTE antenna violations: [check_antennas]"
set drc [open $reports/route_drc.rpt]
puts "ROUTE router violations: [regexp -all -line {^violation type:} [read $drc]]"
close $drc

write_db $::env(RESULTS)/5_route.odb
