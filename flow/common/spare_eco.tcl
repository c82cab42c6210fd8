source $::env(SETUP)
set lib_corners {slow fast}
source $::env(CORNERS)
source flow/common/checks.tcl

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $::env(ECO_OUT)

# CHANGE LIST
# A change list only rewires pins. Every instance and its place stay as released, so the
# base layers do not change, and each net that loses or gains a pin is listed for rerouting.
set eco_nets {}
set eco_spares {}

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::eco_nets [$net getName] $net }
}

# A spare cell and its tie net are kept from repair until a change list takes them.
proc eco_move_pin {iterm net} {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  puts "ECO [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"
}

# The register's flip-flop, by its RTL name, with or without the suffix that synthesis adds.
proc eco_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "${name}\$" $inst_name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "register $name matches [llength $found] instances" }
  lindex $found 0
}

# Whether a load of a register's output leads back to the same register through gates alone.
proc eco_feeds_back {iterm register} {
  set queue [list [$iterm getInst]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {$inst eq $register} { return 1 }
    if {[dict exists $seen [$inst getName]] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend queue [$load getInst] }
      }
    }
  }
  return 0
}

# The nearest spare of this master whose inputs all sit on its group's ties.
proc eco_spare {master x y} {
  set best NULL
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[dict exists $::eco_spares [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} { set free 0 }
    }
    if {!$free} continue
    lassign [$inst getOrigin] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no free spare $master" }
  dict set ::eco_spares [$best getName] $best
  puts "ECO spare [$best getName] at [format %.1f [expr {$best_distance / double($::dbu)}]] um"
  return $best
}

# An inverter from a spare cell between a register's output and the loads that read it out.
# The scan data input and the register's own next-state logic keep the true value.
proc eco_invert_register_read {name} {
  set register [eco_register $name]
  set net [[$register findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[eco_feeds_back $iterm $register]} {
      puts "ECO [[$iterm getInst] getName]/[[$iterm getMTerm] getName] feeds $name back and keeps its value"
      continue
    }
    lappend loads $iterm
  }
  if {![llength $loads]} { error "register $name has no load that reads it out" }
  lassign [$register getOrigin] x y
  set inverter [eco_spare sg13g2_inv_1 $x $y]
  set inverted [odb::dbNet_create $::block eco_[regsub -all {[^A-Za-z0-9]+} $name _]_inverted]
  eco_move_pin [$inverter findITerm A] $net
  [$inverter findITerm Y] connect $inverted
  eco_touch $inverted
  foreach iterm $loads { eco_move_pin $iterm $inverted }
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_CHANGES)
if {[llength [$block getInsts]] != $cells_before} { error "the change list added or removed cells" }
puts "ECO [dict size $eco_spares] spare cells connected, [dict size $eco_nets] nets touched"

# REROUTE OF THE TOUCHED NETS
# The global router routes only the nets that lost their wires, and the detailed router then
# routes those nets on the released wiring.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1

# CHECKS
check_placement
check_supplies $supply_nets
puts "ECO antenna violations: [check_antennas -report_file $::env(ECO_OUT)/antennas.rpt]"
set drc [open $::env(ECO_OUT)/route_drc.rpt]
puts "ECO router violations: [regexp -all -line {^violation type:} [read $drc]]"
close $drc
puts "ECO nets rerouted: [join [dict keys $eco_nets] { }]"

# TIMING ON ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# OUTPUTS
write_db $::env(ECO_OUT)/6_final.odb
write_def $::env(ECO_OUT)/final.def
write_verilog -remove_cells $fill_cells $::env(ECO_OUT)/final.v
