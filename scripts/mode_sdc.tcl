# CONSTRAINTS OF ONE MODE AND CORNER FOR THE HAND-OFF
# Reads a level's final database with the kit's libraries of one corner (the top with the
# partition's abstract and view of that corner) and the sign-off extraction at the same RC
# corner, then the committed SDC in one mode with the tree taken as built, and writes the
# constraints as the timer holds them. The port budgets then name the register nearest that
# corner's mean clock arrival as their reference pin, and every clock is propagated.
# Environment: DESIGN (asrc_port or asrc_top), DB, SPEF, SDC, MODE, CORNER (slow, typ or
# fast) and OUT; the top also needs PORT_VIEWS. SETUP names the setup of a layout other than
# the design's own, such as flow/asrc_top_2x2/setup.tcl.
set setup [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$::env(DESIGN)/setup.tcl"}]
source $setup
if {$design ne $::env(DESIGN)} { error "$setup names design $design" }
set lib_corners [list $::env(CORNER)]
if {$design eq "asrc_top"} {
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
# Each reference pin with its clock's mean arrival and its own offset from that mean, which
# it takes as the mean of its early and late rising arrival, as the helper does.
set references {}
foreach line $lines {
  if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references [list $clock $pin] 1
  }
}
foreach reference [dict keys $references] {
  lassign $reference clock pin
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  set mean [mean_clock_arrival $clock]
  puts "REFERENCE $::env(MODE) $::env(CORNER) $clock $pin: mean arrival [format %.3f $mean] ns,\
    reference [format %+.1f [expr {1000 * (($early + $late) / 2 - $mean)}]] ps"
}
puts "SDC $::env(MODE) $::env(CORNER) [file size $::env(OUT)] bytes, clocks [lmap clock [all_clocks] {get_name $clock}]"
