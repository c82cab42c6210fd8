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
# count from is taken on real wires. The routed partition's SPEF holds the extraction
# rules' nominal values and is handed on for flat timing at the top.
source flow/common/parasitics.tcl
if {$stage >= 5} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$design.spef
  read_spef $views/$design.spef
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

# TIMING MODEL
write_timing_model -library_name ${design}_$::env(CORNER) $views/${design}_$::env(CORNER).lib

# ABSTRACT AND STUB
# Neither depends on the corner, so the slow session writes them.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef $views/$design.lef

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
