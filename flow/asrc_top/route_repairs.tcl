# ANTENNAS ON DETAILED ROUTES
# Antenna violations that the check on global routes passed are mended where they stand, and
# the route goes on from its wires, for up to three rounds.
proc repair_routed_antennas {stage drc_report} {
  set antenna_report [file rootname $drc_report]_antenna_rounds.rpt
  for {set round 0} {$round < 3} {incr round} {
    set count [check_antennas -report_file $antenna_report]
    if {!$count} break
    puts "$stage antenna round $round: $count nets"
    # Only the new diodes move in legalization, so that no routed cell leaves its wires.
    set routed [lmap inst [[ord::get_db_block] getInsts] {
      expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}
    }]
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    global_route -start_incremental
    if {$round >= $::block_pin_diode_round} {
      puts "$stage antenna round $round: [place_block_pin_diodes $antenna_report] diodes at partition pins"
    }
    foreach inst $routed { $inst setPlacementStatus FIRM }
    detailed_placement
    foreach inst $routed { $inst setPlacementStatus PLACED }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
  }
}

# DIODES AT PARTITION PINS
# The repair finds no row along a wire that runs over the top's channels into a partition's
# pin, and leaves the net. Each gate inside a partition that the check still fails in round
# block_pin_diode_round or later gets a diode of its own on the row beside the pin, outside
# the partition and in the pin's region, and the router joins it to the net there, below the
# layer that breaks the rule.
proc place_block_pin_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  set net_name ""
  set pin ""
  set failing {}
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
      set pin [list $net_name $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set failing $pin 1
    }
  }

  set count 0
  foreach key [dict keys $failing] {
    lassign $key net_name inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set partition [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMax] >= [$partition yMax]} {
      set y [$partition yMax]
    } else {
      set y [expr {[$partition yMin] - [$master getHeight]}]
    }
    # A bus pin's index goes into the name without brackets. The database keeps the netlist's
    # brackets escaped, and the timer found no diode named with bare ones in the extracted
    # SPEF, which left the net partly annotated.
    set name [string map {\[ _ \] {}} antenna_${inst_name}_$pin_name]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set net [$block findNet $net_name]
    [$diode findITerm A] connect $net
    # The net is routed again in full, on guides that reach the diode.
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y + [$master getHeight] > [$box yMin] && $y < [$box yMax]} {
          $region addInst $diode
        }
      }
    }
    incr count
  }
  return $count
}

# ROUTE FAULTS
proc report_route_faults {stage antenna_report drc_report} {
  check_antennas -report_file $antenna_report
  puts "$stage antenna violations: [check_antennas]"
  set drc [open $drc_report]
  puts "$stage router violations: [regexp -all -line {^violation type:} [read $drc]]"
  close $drc
}
