source $::env(SETUP)
set lib_corners {slow}
source $::env(CORNERS)
source flow/eco/wires.tcl

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $::env(ECO_OUT)

proc eco_stop {message} {
  puts "ECO STOP: $message"
  error $message
}

# SPARES BEFORE THE CHANGE
# A spare is free while every input but its clock sits on a tie of its own group and no
# output is connected. Spare flip-flops are clocked from the start, so the clock pin does not
# count.
proc spare_is_free {inst} {
  regexp {^(spare_.*)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match ${group}_tie_*_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

set placement_before {}
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
}

# CHANGE LIST
# Only two verbs: a new net, and a pin moved onto a net. Each pin's old net is cut from it.
set new_nets {}
set moves {}
set spares_checked {}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { eco_stop "net $name exists already" }
  odb::dbNet_create $::block $name
  dict set ::new_nets $name 1
}

proc connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { eco_stop "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_stop "$inst_name has no pin $pin" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { eco_stop "no net $net_name" }
  if {[string match spare_* $inst_name] && ![dict exists $::spares_checked $inst_name]} {
    if {![spare_is_free $inst]} { eco_stop "spare $inst_name is in use" }
    dict set ::spares_checked $inst_name 1
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$old_name eq $net_name} { eco_stop "$inst_name/$pin is on $net_name already" }
  if {[dict exists $::moves $inst_name/$pin]} { eco_stop "$inst_name/$pin is moved twice" }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::moves $inst_name/$pin [list $old_name $net_name]
  puts "ECO $inst_name/$pin from [expr {$old_name eq {} ? {nothing} : $old_name}] to $net_name"
}

source $::env(ECO_CHANGES)

# CELLS STAY AS RELEASED
set placement_after {}
foreach inst [$block getInsts] {
  dict set placement_after [$inst getName] [list [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
}
dict for {name place} $placement_before {
  if {![dict exists $placement_after $name]} { eco_stop "the change removed cell $name" }
  if {[dict get $placement_after $name] ne $place} { eco_stop "the change moved or resized cell $name" }
}
dict for {name place} $placement_after {
  if {![dict exists $placement_before $name]} { eco_stop "the change added cell $name" }
}

# NETS TO ROUTE
# A net that only gains pins keeps its released wiring, and only a branch from the nearest
# point of that wiring to each new pin is routed. A net that loses a pin is routed again in
# full, because its wiring still ends on that pin. New nets are routed in full.
set gained {}
set lost {}
dict for {pin move} $moves {
  lassign $move old_name new_name
  if {$old_name ne ""} { dict set lost $old_name 1 }
  dict lappend gained $new_name $pin
}
set full_nets [lsort [dict keys [dict merge $lost $new_nets]]]
set branch_nets {}
dict for {name pins} $gained {
  if {$name ni $full_nets} { dict set branch_nets $name $pins }
}

set route_list [open $::env(ECO_OUT)/route_list.txt w]
foreach name $full_nets { puts $route_list "full $name" }
dict for {name pins} $branch_nets {
  puts $route_list "branch $name [join $pins { }]"
  puts "ECO branch of $name to [join $pins {, }]"
}
close $route_list

# The released wiring of every net routed in full goes, so none of it may lie on a held layer.
foreach name $full_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set touched [held_layers_touched $wire]
    if {[llength $touched]} { eco_stop "net $name would lose wiring on held layers $touched" }
    odb::dbWire_destroy $wire
  }
  puts "ECO full route of $name"
}

puts "ECO [dict size $spares_checked] spare cells, [dict size $moves] pins moved, [llength $full_nets] nets routed in full, [dict size $branch_nets] nets gain branches"
write_def $::env(ECO_OUT)/connected.def
