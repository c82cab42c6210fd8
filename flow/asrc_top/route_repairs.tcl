# ANTENNAS ON DETAILED ROUTES
# Antenna violations that the check on global routes passed are mended where they stand, and
# the route goes on from its wires, for up to three rounds.
proc repair_routed_antennas {stage drc_report} {
  for {set round 0} {$round < 3} {incr round} {
    set count [check_antennas]
    if {!$count} break
    puts "$stage antenna round $round: $count nets"
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_placement
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
}

# ROUTE FAULTS
proc report_route_faults {stage antenna_report drc_report} {
  check_antennas -report_file $antenna_report
  puts "$stage antenna violations: [check_antennas]"
  set drc [open $drc_report]
  puts "$stage router violations: [regexp -all -line {^violation type:} [read $drc]]"
  close $drc
}
