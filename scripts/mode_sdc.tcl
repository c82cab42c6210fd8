# CONSTRAINTS OF ONE MODE FOR THE HAND-OFF
# Reads a level's final database with the kit's slow libraries (the top with the partition's
# abstract and slow view) and the sign-off extraction at the slow RC corner, then the
# committed SDC in one mode with the tree taken as built, and writes the constraints as the
# timer holds them. The port budgets then name the register nearest the mean clock arrival
# as their reference pin, and every clock is propagated.
# Environment: DESIGN (asrc_port or asrc_top), DB, SPEF, SDC, MODE and OUT; the top also
# needs PORT_VIEWS.
set level $::env(DESIGN)
source flow/$level/setup.tcl
if {$design ne $level} { error "flow/$level/setup.tcl names design $design" }
set lib_corners slow
if {$level eq "asrc_top"} {
  source flow/asrc_top/corners.tcl
} else {
  source flow/common/corners.tcl
}
read_db $::env(DB)

# PARASITICS
# Read ahead of the constraints, so that the mean clock arrival is taken on extracted wires.
source flow/common/parasitics.tcl
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
puts "PARASITICS: [string trim $annotation]"

# CONSTRAINTS
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 3

# OUTPUT
# The compatible form is the one that other timers read. The writer gives numbers in the
# kit's Liberty units and does not name them, so a set_units line ahead of the constraints
# says which they are, and a timer whose library counts otherwise warns at it.
write_sdc -compatible -no_timestamp -digits 6 $::env(OUT)
set file [open $::env(OUT)]
set lines [split [read $file] \n]
close $file
set first [lsearch -regexp $lines {^current_design }]
if {$first < 0} { error "no current_design in $::env(OUT)" }
set lines [linsert $lines $first "set_units -time ns -capacitance pF"]
set file [open $::env(OUT) w]
puts -nonewline $file [join $lines \n]
close $file

# SUMMARY
set references {}
foreach line $lines {
  if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references "$clock $pin" 1
  }
}
foreach reference [dict keys $references] {
  puts "REFERENCE $::env(MODE) $reference"
}
puts "SDC $::env(MODE) [file size $::env(OUT)] bytes, clocks [lmap clock [all_clocks] {get_name $clock}]"
