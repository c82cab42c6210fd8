source flow/asrc_port/setup.tcl
set lib_corners [list $::env(CORNER)]
source flow/common/corners.tcl

set database $::env(VIEW_DB)
read_db $database
regexp {/(\d)_[a-z]+\.odb$} $database -> stage
set views $::env(VIEWS)
file mkdir $views

# PARASITICS
# They come ahead of the constraints, so that the mean clock arrival that the port budgets
# count from is taken on real wires. A routed partition is read with the extraction of its
# DEF for this corner, the same extraction that sign-off makes.
source flow/common/parasitics.tcl
if {$stage >= 5} {
  read_spef $::env(VIEW_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  puts "PARASITICS $::env(CORNER): [string trim $annotation]"
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# Once the tree stands, the port budgets count from its mean arrival and the model carries
# the insertion delay.
set ::timing_view 1
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
report_clock_latency -digits 3

# PORT REGISTER LATENCY
# The top balances its facing registers against the partition's port registers, which sit
# behind every data input from the top's registers and ahead of every output into them. The
# out_* registers feed the top's ports and are not counted. Their mean clock arrival from the
# core_clk pin goes beside the timing model, since the model holds only the earliest and
# latest internal arrival.
set from_top [get_ports -quiet {bc_* tb_count* cfg_* coef_write coef_read coef_addr* coef_wdata* mbist_*}]
set to_top [get_ports -quiet {bc_done sts_* coef_rvalid coef_rdata* mbist_fail*}]
set port_registers {}
foreach path [concat \
    [find_timing_paths -path_delay min -from $from_top -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay min -to $to_top -group_path_count 100000 -endpoint_path_count 1]] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { set pin [get_property $path startpoint] }
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_*df* [get_property $cell ref_name]]} { dict set port_registers [get_full_name $cell] 1 }
}
set arrivals {}
foreach name [dict keys $port_registers] {
  with_output_to_variable text { report_arrival -digits 4 [get_pins $name/CLK] }
  if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $name/CLK"
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {[llength $arrivals] < 100} { error "found only [llength $arrivals] port registers" }
set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $views/${design}_$::env(CORNER).latency w]
puts $file "core_clk port_registers [llength $arrivals] mean_arrival_ns [format %.4f $latency]"
close $file
puts "PORT REGISTERS $::env(CORNER): [llength $arrivals], mean core_clk arrival [format %.3f $latency] ns"

# TIMING MODEL
write_timing_model -library_name ${design}_$::env(CORNER) $views/${design}_$::env(CORNER).lib

# ABSTRACT AND STUB
# Neither depends on the corner, so the slow session writes them.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef $views/$design.lef

  # ANTENNA GATE AREAS
  # The abstract gives each input's gate area on its pin layer. The router's antenna check
  # then leaves out top-level wire on the layers below, which sign-off's check counts: three
  # partition inputs at the top reached ratios of 204 to 298 on Metal3. Stated without a
  # layer, the gate area counts against every layer, and the router repairs those nets.
  set file [open $views/$design.lef]
  set abstract [read $file]
  close $file
  set count [regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;} $abstract {\1 ;} abstract]
  set file [open $views/$design.lef w]
  puts -nonewline $file $abstract
  close $file
  puts "ABSTRACT gate areas for every layer on $count pins"

  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$bterm getIoType]]
    dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
  }
  set stub [open $views/$design.v w]
  puts $stub "module $design ("
  set names [lsort -dictionary [dict keys $widths]]
  set last [lindex $names end]
  foreach name $names {
    set range [expr {[dict get $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $stub "  [format %-6s [dict get $directions $name]] wire $range$name[expr {$name eq $last ? "" : ","}]"
  }
  puts $stub ");\nendmodule"
  close $stub
}
