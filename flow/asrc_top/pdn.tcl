# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# TopMetal1 straps serve the rails of both strips. TopMetal2 straps cross the whole die and
# are the top's supply pins. Each pair of them is spaced so that the first pair falls inside
# the south strip, whose rails reach no other strap.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.00 -spacing 6.00 -pitch 50.40 -offset 5.00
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
