# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SUPPLY PAIRS
# The TopMetal2 pairs are the top's supply pins and cross the whole die. Their pitch is the
# nearest to supply_pair_pitch that puts a whole pair at the middle of both pin strips, whose
# rails reach no other strap.
set pair_width 4.00
set pair_spacing 6.00
set pair_height [expr {2 * $pair_width + $pair_spacing}]
set core [$block getCoreArea]
set south_middle [expr {([$core yMin] + [$south_box yMin]) / 2.0 / $dbu}]
set north_middle [expr {([$north_box yMax] + [$core yMax]) / 2.0 / $dbu}]
set pair_count [expr {round(($north_middle - $south_middle) / $supply_pair_pitch)}]
set pair_pitch [expr {round(100.0 * ($north_middle - $south_middle) / $pair_count) / 100.0}]
# The offset gives the first strap's centre above the core's edge.
set pair_offset [expr {round(100.0 * ($south_middle - $pair_height / 2.0 + $pair_width / 2.0 - [microns [$core yMin]])) / 100.0}]
set first_pair [expr {[microns [$core yMin]] + $pair_offset - $pair_width / 2.0}]
set last_pair [expr {$first_pair + $pair_count * $pair_pitch}]
puts "POWER TopMetal2 pairs at pitch [format %.2f $pair_pitch] um, pair 0 at [format %.2f $first_pair] to\
  [format %.2f [expr {$first_pair + $pair_height}]] um, pair $pair_count at [format %.2f $last_pair] to [format %.2f [expr {$last_pair + $pair_height}]] um"
if {$last_pair < [microns [$north_box yMax]] || $last_pair + $pair_height > [microns [$core yMax]]} {
  error "no whole supply pair in the north pin strip"
}

# RAILS AND STRAPS
# TopMetal1 straps serve the rails of the strips, and TopMetal2 joins them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $pair_width -spacing $pair_spacing -pitch $pair_pitch -offset $pair_offset
add_pdn_connect -grid core_grid -layers [list $rail_layer TopMetal1]
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# PARTITION GRIDS
# Each partition's supply pins are its vertical TopMetal1 straps, which the TopMetal2 straps
# cross and join by vias.
foreach name $partitions {
  define_pdn_grid -name grid_$name -macro -instances $name -voltage_domains CORE -halo 0
  add_pdn_connect -grid grid_$name -layers {TopMetal1 TopMetal2}
}

pdngen
