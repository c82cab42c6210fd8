# PINS AS RELEASED
# The pin order is part of the hand-off, so a new netlist must not move a pin. The placer's
# own pin placement follows the netlist, and each pin is then put back where the committed
# pin list of the level has it: same edge, layer and centre. The pin keeps the size that the
# placer gave it, turned to the layer's direction. A pin that the list lacks, or a row that
# names no port, stops the floorplan.
proc place_released_pins {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set file [open $path]
  set rows [split [string trim [read $file]] "\n"]
  close $file

  set placed {}
  foreach row $rows {
    if {[string match #* $row] || [string match edge,* $row]} continue
    lassign [split $row ,] edge index name layer_name x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "released pin $name is no port of [$block getName]" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "released pin $name is on an unknown layer $layer_name" }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pin $name has [llength $bpins] shapes, not one" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set sizes [lsort -integer [list [$box getDX] [$box getDY]]]
    lassign $sizes short long
    if {[$layer getDirection] eq "VERTICAL"} {
      set width $short
      set height $long
    } else {
      set width $long
      set height $short
    }
    odb::dbBPin_destroy [lindex $bpins 0]
    set bpin [odb::dbBPin_create $bterm]
    set center_x [expr {round($x * $dbu)}]
    set center_y [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin $layer [expr {$center_x - $width / 2}] [expr {$center_y - $height / 2}] \
      [expr {$center_x + $width / 2}] [expr {$center_y + $height / 2}]
    $bpin setPlacementStatus PLACED
    dict set placed $name 1
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} { error "pin [$bterm getName] is not in $path" }
  }
  puts "PINS [dict size $placed] placed as released in $path"
}
