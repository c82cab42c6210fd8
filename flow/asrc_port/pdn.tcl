# SUPPLY NETS
# The macros' array supply VDDARRAY! shares VDD with their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND TOPMETAL1 STRAPS
# Vertical TopMetal1 straps cross the whole partition, macros included, and are its supply
# pins. At a 37.8 um pitch three straps of each net pass over the narrowest macro.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 13.60
add_pdn_connect -grid core_grid -layers [list $rail_layer TopMetal1]

# METAL5 STRAPS
# The Metal5 straps stand in a grid of their own, because the grid builder drops the rails'
# via stacks near a Metal5 strap of the same grid. Each strap lies midway between two rails,
# clear of both rails' via stacks.
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width 1.60 -pitch 68.04 -offset 16.21
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# MACRO GRIDS
# Turned to R90 or R270, a macro's Metal4 supply stripes run east and west, parallel to the
# Metal5 straps. Each macro's grid joins its stripes by via stacks to the TopMetal1 straps
# that cross it.
foreach name [concat $west_macros $east_macros] {
  define_pdn_grid -name grid_$name -macro -instances $name -voltage_domains CORE -halo 0
  add_pdn_connect -grid grid_$name -layers [list Metal4 $macro_strap_layer]
}

pdngen
