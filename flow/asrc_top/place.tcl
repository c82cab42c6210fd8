source $::env(SETUP)
source flow/asrc_top/read.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $::env(RESULTS)/2_scan.odb
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

# RESET TRUNKS
# The clusters come from the scan stage's first placement. A second level, if the setup
# gives one, splits each trunk's net again, and any other net with as many reset pins.
source flow/asrc_top/reset_trunks.tcl
foreach {min_loads per_trunk master_name} $reset_trunks prefix {reset_trunk reset_branch} {
  if {$min_loads eq ""} break
  puts "RESET TRUNKS [build_reset_trunks $min_loads $per_trunk $master_name $prefix] buffers"
}

# GLOBAL PLACEMENT
global_placement -timing_driven {*}$place_options -density $place_density

# PORT BUFFERS AND DESIGN REPAIR
# Every switching port gets a buffer of its own. Repair then plans the buffers of every net
# anew, because scan_en, the resets and the broadcast enable reach the facing registers over
# the whole width of the strip, more than 4 mm, and buffer trees grown only where a limit
# breaks miss the period on them.
estimate_parasitics -placement
buffer_ports

# Later timing repair takes out buffers that gain it nothing, port buffers too, so these are
# kept as they are. Where the floorplan gives a pin strip a region of its own, the port
# buffers in it join that region, so that no other cell is legalized there.
set pin_regions [lmap region [[ord::get_db_block] getRegions] {
  expr {[string match pins_* [$region getName]] ? $region : [continue]}
}]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set_dont_touch [$inst getName]
    lassign [$inst getLocation] x y
    foreach region $pin_regions {
      set box [lindex [$region getBoundaries] 0]
      if {$y >= [$box yMin] && $y < [$box yMax]} { $region addInst $inst }
    }
  }
}
repair_design -pre_placement

# TIMING REPAIR
# Pins are not swapped, because rebuilt cones left long wires on weak drivers here.
repair_timing -setup -skip_pin_swap
source flow/common/clock_gates.tcl
place_clock_gates sg13g2_slgcp_1
detailed_placement

# SPARE CELLS
# The grid covers the strip of the top's logic, which the level's setup gives.
source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [logic_strip $block] strip_west strip_south strip_east strip_north
set spare_area [lmap edge [list $strip_west $strip_south $strip_east $strip_north] { expr {$edge / double($dbu)} }]
puts "SPARES [place_spare_groups $spare_area {*}$spare_grid $spare_grid_clock $spare_sites] groups"

# The port buffers in the pin strips are held while the spares are legalized. With spare
# groups in both the facing and the slice regions, the legalizer moved 340 of them 1.6 mm
# into the facing regions, far from their pins.
set held [lmap inst [$block getInsts] {
  set box [$inst getBBox]
  expr {[$inst getPlacementStatus] eq "PLACED" && ([$box yMax] <= $strip_south
    || ("north" in $pin_strips && [$box yMin] >= $strip_north)) ? $inst : [continue]}
}]
foreach inst $held { $inst setPlacementStatus FIRM }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
fix_spare_cells
report_spare_cells
global_connect

# CHECKS
check_sdc_matches
check_constrained
check_macros
check_supplies $supply_nets

# TIMING AFTER PLACEMENT
estimate_parasitics -placement
report_stage_timing $reports place
report_design_area

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/placed.def
write_verilog $::env(RESULTS)/placed.v
