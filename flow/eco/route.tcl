source $::env(SETUP)
set lib_corners {slow}
source $::env(CORNERS)
source flow/common/checks.tcl

# The router starts from the connected DEF, which is also what the comparison takes as the
# router's input, so a net that differs between the two was changed by the router.
set out $::env(ECO_OUT)
read_def $out/connected.def

proc eco_stop {message} {
  puts "ECO STOP: $message"
  error $message
}

# ROUTE
# A net that gains a pin keeps its wiring and its pins, and the router adds a branch from the
# nearest point of the net. The global router gives the changed nets guides below the held
# layers. The detailed router keeps the released layer range, since a narrower one reroutes
# every net that has wiring above it, and the comparison after this stage refuses any change
# on the held layers.
set tech [[ord::get_db] getTech]
set bottom_layer [lindex [split $signal_layers -] 0]
set eco_top_layer $bottom_layer
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] in $::env(ECO_HELD_LAYERS)} continue
  if {[$layer getRoutingLevel] <= [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]} {
    set eco_top_layer [$layer getName]
  }
}
set_routing_layers -signal $bottom_layer-$eco_top_layer
set_global_routing_layer_adjustment $bottom_layer-$eco_top_layer $route_adjustment
if {[catch { global_route } message]} { eco_stop "the global router failed: $message" }
set_routing_layers -signal $signal_layers
set cells_before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
detailed_route -output_drc $out/route_drc.rpt -verbose 0
set report [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

if {$violations} { eco_stop "the router left $violations violations" }
puts "ECO router violations 0"

# The router mends an antenna with a diode in place of fill, which a metal-only change can't
# have.
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getName] ni $cells_before} { lappend added "[$inst getName] ([[$inst getMaster] getName])" }
}
if {[llength $added]} { eco_stop "the router added cells against antennas: [join $added {, }]" }

# CHECKS AND OUTPUTS
check_placement
check_supplies $supply_nets
set antennas [check_antennas -report_file $out/antennas.rpt]
if {$antennas} { eco_stop "$antennas nets break the antenna rule" }
puts "ECO antenna violations 0"
write_db $out/routed.odb
write_def $out/routed.def
write_verilog -remove_cells $fill_cells $out/routed.v
