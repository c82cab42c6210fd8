# The flat timing session is used as it stands: it reads both levels, prints the facing and
# port registers' mean clock arrivals, and leaves mode, checks, partitions and results set.
source scripts/flat_timing.tcl

# PARTITION BUDGETS
# The partition's constraints are run in an interpreter of their own in which every timer
# command is a stub, so that the budgets are taken from the file that the partition signs
# off with and never typed in twice.
set sdc_reader [interp create]
$sdc_reader eval [list set ::SIGNOFF_MODE $mode]
$sdc_reader eval {
  set budgets {}
  proc unknown {args} {}
  proc source {args} {}
  proc at_mean_arrival {clock} { list -clock $clock }
  proc get_ports {args} { lindex $args end }
  proc get_clocks {args} { lmap clock [lindex $args end] { string cat clock: $clock } }
  proc record {kinds value patterns} {
    foreach pattern $patterns {
      if {[string match clock:* $pattern]} continue
      foreach kind $kinds { dict set ::budgets $pattern $kind $value }
    }
  }
  proc delay {direction options} {
    set sides {max min}
    set objects {}
    while {[llength $options]} {
      set options [lassign $options word]
      switch -- $word {
        -max - -min { set sides [string range $word 1 end] }
        -clock - -reference_pin { set options [lrange $options 1 end] }
        -add_delay {}
        default { lappend objects $word }
      }
    }
    lassign $objects value patterns
    record [lmap side $sides { string cat ${direction}_$side }] [format %.3f $value] $patterns
  }
  proc set_input_delay {args} { delay input $args }
  proc set_output_delay {args} { delay output $args }
  proc set_max_delay {args} {
    set value [lsearch -inline -regexp $args {^[\d.]+$}]
    record max_delay [format %.3f $value] [lindex $args [lsearch $args -from]+1]
  }
  proc set_case_analysis {value patterns} {
    foreach pattern $patterns { record case:$pattern $value [list $pattern] }
  }
}
set file [open constraints/asrc_port.sdc]
$sdc_reader eval [read $file]
close $file
set port_budgets [$sdc_reader eval { set budgets }]
interp delete $sdc_reader

# INTERFACES
# Every partition pin must fall in exactly one interface, so that none goes unmeasured.
set interfaces {
  north_inputs {bc_valid bc_sample bc_mask bc_timestamp tb_count cfg_* coef_write coef_read coef_addr coef_wdata
                mbist_en mbist_men mbist_wen mbist_ren mbist_hi mbist_addr mbist_data mbist_cmp mbist_clear}
  north_outputs {bc_done sts_* coef_rvalid coef_rdata mbist_fail}
  south_outputs {out_valid out_sample out_mask out_n out_cts out_update}
  out_ready {out_ready}
  clocks_resets {core_clk stream_clk core_rst_n stream_rst_n}
  test {scan_in scan_out scan_en test_mode}
}
set members {}
foreach pin [get_pins u_port0/*] {
  set name [get_property $pin name]
  set base [regsub {\[\d+\]$} $name {}]
  set found {}
  dict for {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $base]} { lappend found $interface }
    }
  }
  if {[llength $found] != 1} {
    error "partition pin $name falls in [llength $found] interfaces"
  }
  dict lappend members [lindex $found 0] $name
}

set lines {}
foreach interface [dict keys $interfaces] {
  set kinds {}
  foreach name [dict get $members $interface] {
    dict for {pattern values} $port_budgets {
      if {![string match $pattern $name] && ![string match $pattern [regsub {\[\d+\]$} $name {}]]} continue
      dict for {kind value} $values { dict set kinds $kind $value 1 }
    }
  }
  foreach kind [lsort [dict keys $kinds]] {
    lappend lines "budget $interface $kind [join [lsort -real [dict keys [dict get $kinds $kind]]] ,]"
  }
  lappend lines "pins $interface [llength [dict get $members $interface]]"
}

# SLACK ACROSS EACH INTERFACE
# One path per endpoint among all paths through the interface's pins at one position.
set worst_file [open $results/interface_paths.txt w]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach partition $partitions {
    foreach interface [dict keys $interfaces] {
      set pins [get_pins [lmap name [dict get $members $interface] { string cat $partition/$name }]]
      set ends [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                  -group_path_count 1000000 -endpoint_path_count 1]
      set line "slack $interface $partition $check [llength $ends]"
      if {[llength $ends]} {
        set path [lindex $ends 0]
        foreach end $ends {
          if {[get_property $end slack] < [get_property $path slack]} { set path $end }
        }
        set slack [format %.3f [get_property $path slack]]
        append line " $slack"
        puts $worst_file "$check $interface $partition $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
      }
      lappend lines $line
    }
  }
}
close $worst_file

# CLOCKS AT THE PARTITION PINS
# The rising edge at the first loads inside the partition, which the partition's own tree
# then carries on to its registers.
foreach partition $partitions {
  foreach clock {core_clk stream_clk} {
    set loads [get_pins -quiet -of_objects [get_nets $partition/$clock] -filter "direction == input"]
    set arrivals {}
    foreach load $loads {
      with_output_to_variable text { report_arrival -digits 4 $load }
      if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
    }
    if {[llength $arrivals]} {
      lappend lines "pin_arrival $partition $clock [format %.3f [tcl::mathfunc::max {*}$arrivals]]"
    }
  }
}

# RESULTS
# Written only once every figure is known, so that a session which stops leaves none.
foreach line $lines { puts "BUDGETS $mode $::env(CORNER) $line" }
set file [open $results/budgets.txt w]
puts $file [join $lines \n]
close $file
