# SDC QUERIES
# Every query of the constraints is recorded when it matches nothing, because the timer only
# warns and an exception on an empty list then silently covers nothing.
set ::unmatched_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  if {[info commands ::unwatched_$query] eq ""} {
    rename ::$query ::unwatched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::sta::QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
}

proc check_sdc_matches {} {
  if {[llength $::unmatched_queries]} {
    foreach query $::unmatched_queries { puts "FAIL sdc: $query matches nothing" }
    error "constraints name objects that do not exist"
  }
  puts "PASS sdc: every query of the constraints matches"
}

# CONSTRAINED ENDPOINTS
proc check_constrained {} {
  with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set problems [string trim $setup]
  if {$problems ne ""} {
    puts $problems
    error "check_setup found unconstrained or unclocked paths"
  }
  puts "PASS constrained: check_setup is clean"
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "FAIL macro: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro: $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "FAIL macro: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        puts "FAIL macro: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} { error "$faults macro faults" }
  puts "PASS macros: [llength $macros] macros fixed inside the core, on grid, apart"
}

# SUPPLIES
proc check_supplies {nets args} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      puts "FAIL grid: $net: $message"
      error "supply net $net is not connected"
    }
    puts "PASS grid: $net is connected"
  }
}
