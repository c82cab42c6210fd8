source scripts/scan_trace.tcl

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::faults
  }
}

proc microns {value} { expr {$value / double($::dbu)} }

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ROUTING LAYERS
# Signals may use Metal1 to TopMetal1. TopMetal2 carries power alone, and the supply pins.
proc check_routing_layers {block} {
  global signal_layers supply_nets supply_pin_layer
  set signal_allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  lassign [split $signal_layers -] lowest highest
  result [expr {$lowest in $signal_allowed && $highest in $signal_allowed}] "signal layers $signal_layers within Metal1-TopMetal1"
  set supply_layers {}
  foreach name $supply_nets {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  result [expr {[dict keys $supply_layers] eq $supply_pin_layer}] \
    "supply pins on [dict keys $supply_layers] (wanted $supply_pin_layer)"
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_allowed} { incr high_wires }
    }
  }
  result [expr {$high_wires == 0}] "no signal wire on TopMetal2 ($high_wires found)"
}

# FACING REGISTERS
# The flop that drives a partition input directly, or through buffers.
proc drivers_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return {} }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} { return [$driver getInst] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# SCAN CHAINS
# Follow each top chain from its input port through scan data pins, buffers and inverters to
# its output port. Repair may have resized the scan flops, so every drive strength counts.
# Chains 4 + 3N to 6 + 3N run straight from the scan pins through partition N.
proc check_scan_chains {block partitions} {
  global scan_flop_map scan_chain_count scan_in_port scan_out_port sync_first_stage scan_unswapped scan_cells
  set scan_cells [regsub {_[0-9]+$} [lindex $scan_flop_map 1] {_*}]

  set lengths {}
  set chained 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_name "$scan_in_port\[$chain\]"
    set out_name "$scan_out_port\[$chain\]"
    set stops [next_stops [list [[$block findBTerm $in_name] getNet] 0]]
    set length 0
    set last ""
    set broken ""
    while {1} {
      if {[llength $stops] != 1} {
        set broken "[llength $stops] next stops after [expr {$last eq {} ? $in_name : [$last getName]}]"
        break
      }
      lassign [lindex $stops 0] kind stop
      if {$kind eq "port"} {
        if {$stop ne $out_name} { set broken "ends at port $stop" }
        break
      }
      if {$kind ne "flop"} { set broken "reaches $stop"; break }
      incr length
      set last $stop
      if {$length > 100000} { set broken "loops"; break }
      set stops [next_stops [list [[$stop findITerm Q] getNet] 0 [[$stop findITerm Q_N] getNet] 1]]
    }
    if {$broken ne ""} {
      result 0 "scan chain $chain broken: $broken"
      continue
    }
    lappend lengths $length
    incr chained $length
    result [expr {$last ne "" && ![regexp $sync_first_stage [$last getName]]}] \
      "scan chain $chain ends on [$last getName], no synchronizer's first stage"
  }
  result [expr {[llength $lengths] == $scan_chain_count}] "$scan_chain_count top scan chains traced: $lengths"
  if {[llength $lengths]} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    foreach length $lengths {
      result [expr {abs($length - $mean) <= 0.10 * $mean}] "chain of $length flops within 10% of the mean [format %.1f $mean]"
    }
  }

  # Spare flip-flops and the test-mode exit flip-flops stay off the chains by plan.
  set scan_flops 0
  set plain_flops 0
  set spare_flops 0
  set exit_flops 0
  set plain_cells [regsub {_[0-9]+$} [lindex $scan_flop_map 0] {_*}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $scan_cells $master]} { incr scan_flops }
    if {[string match $plain_cells $master]} {
      set name [$inst getName]
      if {[string match spare_* $name]} {
        incr spare_flops
      } elseif {[llength [lmap pattern $scan_unswapped { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        incr exit_flops
      } else {
        incr plain_flops
      }
    }
  }
  result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the top chains"
  result [expr {$plain_flops == 0}] "$plain_flops flops left without scan, besides $spare_flops spare flip-flops and $exit_flops test-mode exit flip-flops"

  set straight 0
  set crooked {}
  foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> port
    for {set bit 0} {$bit < 3} {incr bit} {
      set chain [expr {$scan_chain_count + 3 * $port + $bit}]
      set in_stops [next_stops [list [[$block findBTerm "$scan_in_port\[$chain\]"] getNet] 0]]
      set out_stops [next_stops [list [[$inst findITerm "$scan_out_port\[$bit\]"] getNet] 0]]
      if {$in_stops eq [list [list block "[$inst getName]/$scan_in_port\[$bit\]"]]
          && $out_stops eq [list [list port "$scan_out_port\[$chain\]"]]} {
        incr straight
      } else {
        lappend crooked $chain
      }
    }
  }
  result [expr {![llength $crooked]}] "$straight partition chains straight from pin to pin [lrange $crooked 0 4]"
}
