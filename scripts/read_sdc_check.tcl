# READ-BACK OF A HAND-OFF SDC
# Reads a level's netlist with its Liberty in a fresh session, as an integrator's timer would,
# then the SDC. Any error or warning on the way (a name that matches nothing, a cell that no
# library holds, units other than the libraries') fails the check. The constraints are then
# written again and compared with the file, so that one dropped on the way in shows too.
# Environment: DESIGN, NETLIST, LIBS (a list), SDC and WORK (a folder for the copy).
set sdc $::env(SDC)
# The label names the SDC and the first library, whose name holds the corner.
set label "$sdc with [file tail [lindex $::env(LIBS) 0]]"
file mkdir $::env(WORK)
set messages_file $::env(WORK)/[file rootname [file tail $sdc]]_messages.txt
sta::redirect_file_begin $messages_file
set failed [catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_sdc $sdc
} error]
sta::redirect_file_end
if {$failed} {
  puts "FAIL $label: $error"
  exit 1
}
set file [open $messages_file]
set messages [split [string trim [read $file]] \n]
close $file
set faults [lsearch -all -inline -regexp $messages {(?i)warning|error}]
foreach fault $faults {
  puts "FAIL $label: $fault"
}

# ROUND TRIP
# Both files come from OpenSTA's writer, so the same constraints give the same lines apart
# from comments and the units, which the writer leaves out and set_units has checked above.
set copy $::env(WORK)/[file tail $sdc]
if {[file normalize $copy] eq [file normalize $sdc]} { error "WORK must not be the SDC's own folder" }
write_sdc -no_timestamp -digits 6 $copy
set in_copy {}
set in_file {}
proc constraint_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#|$)|^set_units }]
  close $file
  return $lines
}
set written [constraint_lines $sdc]
set read_back [constraint_lines $copy]
foreach line $read_back { dict incr in_copy $line }
foreach line $written { dict incr in_file $line }
set lost [lmap line $written { if {[dict exists $in_copy $line]} continue; set line }]
set gained [lmap line $read_back { if {[dict exists $in_file $line]} continue; set line }]
foreach line [lrange $lost 0 9] { puts "FAIL $label: not read back: $line" }
foreach line [lrange $gained 0 9] { puts "FAIL $label: read back differently: $line" }

set counts "[llength [all_clocks]] clocks, [llength $written] constraint lines"
if {[llength $faults] || [llength $lost] || [llength $gained]} {
  puts "FAIL $label: [llength $faults] messages, [llength $lost] lines lost, [llength $gained] changed; $counts"
  exit 1
}
puts "PASS $label: $counts read back unchanged"
