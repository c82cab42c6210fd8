# CLOCK ARRIVAL
# Mean of the early and late rising arrival at a pin, in ns.
proc rise_arrival {pin corner} {
  set object [get_pins -quiet $pin]
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $object }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $pin at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

# AXI CLOCK ROOT
# Arrival at the AXI clock mux's functional input, from axi_clk, less that at its test input,
# from the core tree.
set axi_clock_mux u_axi_clock_mux.u_cell
proc report_axi_root {stage} {
  # The shift mode's constraints create no axi_clk.
  if {![llength [get_clocks -quiet axi_clk]]} return
  foreach corner {slow fast} {
    set functional [rise_arrival $::axi_clock_mux/A0 $corner]
    set test [rise_arrival $::axi_clock_mux/A1 $corner]
    puts "AXI ROOT $stage $corner: functional input [format %.3f $functional] ns,\
      test input [format %.3f $test] ns, offset [format %+.3f [expr {$functional - $test}]] ns"
  }
}

# The worse of the AXI root's slow and fast offsets, in ns.
proc axi_root_worst {estimate} {
  eval $estimate
  tcl::mathfunc::max {*}[lmap corner {slow fast} {
    expr {abs([rise_arrival $::axi_clock_mux/A0 $corner] - [rise_arrival $::axi_clock_mux/A1 $corner])}
  }]
}

# AXI ROOT TRIM
# On extracted wires the copied path can still differ from the tree's by some 0.1 ns, since
# the two roots start from different pins. In the first round the stage at the mux takes the
# size that brings the worse of the slow and fast offsets nearest zero, and trim buffers go
# in front of the mux while that improves it. A net that a stage adds has no extraction yet,
# so later rounds only size the stages that stand, on the new extraction.
set axi_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc axi_root_last {} {
  [[[[ord::get_db_block] findITerm $::axi_clock_mux/A0] getNet] getFirstOutput] getInst
}

proc best_axi_size {name estimate} {
  set best ""
  foreach cell $::axi_trim_cells {
    replace_cell $name $cell
    set worst [axi_root_worst $estimate]
    if {$best eq "" || $worst < [lindex $best 1]} { set best [list $cell $worst] }
  }
  replace_cell $name [lindex $best 0]
  eval $estimate
  lindex $best 1
}

# The buffers from the axi_clk pin to the mux, first to last.
proc axi_root_stages {} {
  set stages {}
  set net [[[ord::get_db_block] findITerm $::axi_clock_mux/A0] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set stages [linsert $stages 0 [$inst getName]]
    set net [[$inst findITerm A] getNet]
  }
  return $stages
}

proc balance_axi_root {estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set stages [axi_root_stages]
  set worst [axi_root_worst $estimate]
  if {[llength [lsearch -all -glob $stages axi_clk_trim_*]]} {
    foreach name $stages {
      set worst [best_axi_size $name $estimate]
    }
  } else {
    set worst [best_axi_size [lindex $stages end] $estimate]
    set mux_box [[$block findInst $::axi_clock_mux] getBBox]
    set location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]
    for {set index 0} {$index < 4} {incr index} {
      insert_buffer -net [[[$block findITerm $::axi_clock_mux/A0] getNet] getName] -buffer_cell sg13g2_buf_1 \
        -location $location -buffer_name axi_clk_trim_${index}_ -net_name axi_clk_trimmed_${index}_
      set name [[axi_root_last] getName]
      set trial [best_axi_size $name $estimate]
      if {$trial >= $worst} {
        remove_stage $name
        eval $estimate
        break
      }
      set worst $trial
    }
  }

  # the router draws every net from the pin to the mux again
  set stages [axi_root_stages]
  set nets [list [[$block findITerm $::axi_clock_mux/A0] getNet]]
  foreach name $stages { lappend nets [[[$block findInst $name] findITerm A] getNet] }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "AXI ROOT trimmed: [join [lmap name $stages { [[$block findInst $name] getMaster] getName }] {, }],\
    worst offset [format %.3f $worst] ns"
}

# Mean clock arrival of the partition's port registers behind its core_clk pin, from its views,
# read once for each corner.
set port_latencies {}
proc port_register_latency {corner} {
  if {![dict exists $::port_latencies $corner]} {
    set file [open $::block_views/${::block_master}_$corner.latency]
    set line [read $file]
    close $file
    if {![regexp {mean_arrival_ns ([-0-9.]+)} $line -> latency]} {
      error "no port register latency in the partition's $corner view"
    }
    dict set ::port_latencies $corner $latency
  }
  dict get $::port_latencies $corner
}

# Facing registers of a partition, without the repair buffers, diodes and spare cells that
# join its region.
proc facing_registers {partition} {
  set registers {}
  foreach inst [[[ord::get_db_block] findRegion facing_$partition] getRegionInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![string match spare_* [$inst getName]]} { lappend registers [$inst getName] }
  }
  return $registers
}

# Port registers' arrival less the facing registers' mean arrival, in ns. The facing mean is
# kept while a partition's clock delay is sized, since the delay does not move it.
proc partition_offset {partition corner {keep_facing 0}} {
  if {!$keep_facing || ![dict exists $::facing_means $partition $corner]} {
    set times [lmap name [facing_registers $partition] { rise_arrival $name/CLK $corner }]
    dict set ::facing_means $partition $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set facing [dict get $::facing_means $partition $corner]
  set ported [expr {[rise_arrival $partition/core_clk $corner] + [port_register_latency $corner]}]
  list $facing $ported [expr {$ported - $facing}]
}

set facing_means {}

proc report_partition_clocks {stage} {
  foreach partition [partition_names] {
    foreach corner {slow fast} {
      lassign [partition_offset $partition $corner] facing ported offset
      puts "FACING $stage $corner $partition: facing registers [format %.3f $facing] ns,\
        port registers [format %.3f $ported] ns, offset [format %+.3f $offset] ns"
    }
  }
}

proc partition_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
  }
  lsort $names
}

# PARTITION CLOCK DELAY
# The partitions' registers must have the same mean clock arrival as the top's facing
# registers. The tree builder balances against the views' latest internal arrival, and the
# top's tree grows more than the partition pins' branches once its wires are routed, so the
# partitions' port registers come early. A chain of buffers at each partition's clock pin
# makes up the difference. The first stage drives the pin and is a strong buffer, because
# the partition's views take their internal latency at a sharp clock edge, and later stages
# go ahead of it. Each stage takes the size that brings the worse of the slow and
# fast offsets nearest zero, and stages are added while that improves it. Run again on
# better parasitics, the proc resizes the stages that stand, then removes or adds stages
# while that improves the offset. The wires of every net on a chain are taken off, so that
# the router draws them again.
proc balance_partition_clocks {estimate} {
  set block [ord::get_db_block]
  foreach partition [partition_names] {
    set chain {}
    for {set index 0} {[set inst [chain_stage $partition $index]] ne ""} {incr index} {
      lappend chain $inst
    }
    set ::facing_means {}
    set worst [partition_worst_offset $partition $estimate]
    foreach name $chain {
      set worst [best_delay_size $partition $name $estimate]
    }
    while {[llength $chain]} {
      set last [lindex $chain end]
      set master [[[$block findInst $last] getMaster] getName]
      remove_stage $last
      set trial [partition_worst_offset $partition $estimate]
      if {$trial < $worst} {
        set worst $trial
        set chain [lrange $chain 0 end-1]
        continue
      }
      add_stage $partition [expr {[llength $chain] - 1}] $master
      set chain [lreplace $chain end end [chain_stage $partition [expr {[llength $chain] - 1}]]]
      eval $estimate
      break
    }
    while {[llength $chain] < $::clock_delay_stages} {
      set index [llength $chain]
      set name [add_stage $partition $index [lindex [expr {$index ? $::clock_delay_cells : $::clock_delay_pin_cells}] 0]]
      set trial [best_delay_size $partition $name $estimate]
      if {$trial >= $worst} {
        remove_stage $name
        eval $estimate
        break
      }
      set worst $trial
      lappend chain $name
    }
    # The tree's last buffer, where it drives the chain alone, is sized in the same way, which
    # gives steps finer than a stage.
    set head [expr {[llength $chain] ? [[$block findInst [lindex $chain end]] findITerm A] : [$block findITerm $partition/core_clk]}]
    set leaf [[[$head getNet] getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$leaf getMaster] getName]] && [llength [[$head getNet] getITerms]] == 2} {
      set master [[$leaf getMaster] getName]
      set trial [best_delay_size $partition [$leaf getName] $estimate]
      if {$trial < $worst} {
        set worst $trial
      } else {
        replace_cell [$leaf getName] $master
        eval $estimate
      }
    }
    if {$::clock_delay_search eq "all" && [llength $chain] > 1} {
      set worst [search_delay_sizes $partition [lrange $chain 1 end] $estimate $worst]
    }

    set nets [list [[$block findITerm $partition/core_clk] getNet]]
    foreach name $chain {
      lappend nets [[[$block findInst $name] findITerm A] getNet]
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "CLOCK DELAY $partition: [llength $chain] stages\
      ([join [lmap name $chain { [[$block findInst $name] getMaster] getName }] {, }]),\
      worst offset [format %.3f $worst] ns"
  }
}

# Inserts a stage that drives the partition's clock pin, placed just outside its edge on the
# strip's side. The pin is on the partition's north edge, which faces south once the
# partition is mirrored about the x axis.
proc add_stage {partition index master} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pin [$block findITerm $partition/core_clk]
  set box [$pin getBBox]
  if {[[$block findInst $partition] getOrient] in {MX R180}} {
    set height [[[ord::get_db] findMaster $master] getHeight]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] - $height) / double($dbu) - 2.0}]]
  } else {
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 2.0}]]
  }
  set net [$pin getNet]
  if {$index > 0} {
    set net [[[$block findInst [chain_stage $partition 0]] findITerm A] getNet]
  }
  insert_buffer -net [$net getName] -buffer_cell $master -location $location \
    -buffer_name ${partition}_clock_delay_${index}_ -net_name ${partition}_clock_delayed_${index}_
  set name [chain_stage $partition $index]
  if {$name eq ""} { error "no clock delay stage $index at $partition" }
  return $name
}

proc remove_stage {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc chain_stage {partition index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${partition}_clock_delay_${index}_* [$inst getName]]} { return [$inst getName] }
  }
  return ""
}

proc partition_worst_offset {partition estimate} {
  eval $estimate
  tcl::mathfunc::max {*}[lmap corner {slow fast} { expr {abs([lindex [partition_offset $partition $corner 1] 2])} }]
}

# Every choice of sizes for the stages ahead of the pin's, where stage by stage the steps were
# too coarse: the sizes that bring the worse offset nearest zero stay.
proc search_delay_sizes {partition names estimate worst} {
  set best [lmap name $names { [[[ord::get_db_block] findInst $name] getMaster] getName }]
  set choices {{}}
  foreach name $names {
    set longer {}
    foreach choice $choices {
      foreach cell $::clock_delay_cells { lappend longer [concat $choice [list $cell]] }
    }
    set choices $longer
  }
  foreach choice $choices {
    foreach name $names cell $choice { replace_cell $name $cell }
    set trial [partition_worst_offset $partition $estimate]
    if {$trial < $worst} {
      set worst $trial
      set best $choice
    }
  }
  foreach name $names cell $best { replace_cell $name $cell }
  eval $estimate
  return $worst
}

proc best_delay_size {partition name estimate} {
  set best ""
  set cells [expr {[string match ${partition}_clock_delay_0_* $name] ? $::clock_delay_pin_cells : $::clock_delay_cells}]
  foreach cell $cells {
    replace_cell $name $cell
    set worst [partition_worst_offset $partition $estimate]
    if {$best eq "" || $worst < [lindex $best 1]} { set best [list $cell $worst] }
  }
  replace_cell $name [lindex $best 0]
  eval $estimate
  lindex $best 1
}
