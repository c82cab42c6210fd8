set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set lib_corners [list $::env(CORNER)]
source flow/common/corners.tcl

set mode $::env(SIGNOFF_MODE)
set results $::env(RESULTS)
file mkdir $results
set figures {}
proc figure {name value} {
  lappend ::figures "$name $value"
  puts "FIGURE $::mode $::env(CORNER) $name $value"
}

# NETLISTS
# The partition's netlist comes first, so that the top's four instances link to it and not
# to a timing view.
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier asrc_top
set partitions {u_port0 u_port1 u_port2 u_port3}

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach partition $::partitions {
    read_spef -path $partition $::env(PORT_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The top's constraints are read as sign-off reads them: mode in SIGNOFF_MODE, the tree taken
# as built, every clock propagated, on-chip variation. The parasitics are read again after
# them, because the port budgets have already asked the timer for clock arrivals.
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# ANNOTATION
# Every net that has a load must take its wires from a SPEF. The timer also lists drivers
# of nets without loads (unused Q_N pins, tie cells, unread address bits), which are skipped.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} { error "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
set file [open $results/unannotated.txt w]
puts $file [join $unannotated \n]
close $file
figure unannotated [llength $unannotated]

# PATH CLASSES
# Each kind of startpoint is searched on its own, so that the worst path into an endpoint
# never hides a path of another class. A path that starts or ends at a macro pin is a memory
# path. Port budgets count from the mean clock arrival over every register in the session,
# here those of both levels, where the top's own sign-off takes the top's registers alone.
set register_clocks {}
set memory_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
    lappend memory_clocks $pin
  } else {
    lappend register_clocks $pin
  }
}
set starts [list input [all_inputs -no_clocks] memory $memory_clocks register $register_clocks]
set classes {reg2reg memory in2reg reg2out in2out}

set worst_file [open $results/worst_paths.txt w]
set checks [expr {$::env(CORNER) eq "slow" ? {setup hold} : {hold}}]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set found {}
  foreach {start pins} $starts {
    foreach path [find_timing_paths -path_delay $side -from $pins -sort_by_slack \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set port [get_property $end is_port]
      if {$start eq "memory" || (!$port && [get_property [get_property $end instance] ref_name] in $macro_masters)} {
        set class memory
      } elseif {$port} {
        set class [expr {$start eq "input" ? "in2out" : "reg2out"}]
      } else {
        set class [expr {$start eq "input" ? "in2reg" : "reg2reg"}]
      }
      dict lappend found $class [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name $end]]
    }
  }

  set lowest ""
  foreach class $classes {
    set paths {}
    if {[dict exists $found $class]} { set paths [lsort -real -index 0 [dict get $found $class]] }
    figure ${check}_${class}_paths [llength $paths]
    if {![llength $paths]} continue
    set slack [lindex $paths 0 0]
    figure ${check}_$class [format %.3f $slack]
    if {$lowest eq "" || $slack < $lowest} { set lowest $slack }
    foreach path [lrange $paths 0 4] {
      lassign $path value startpoint endpoint
      puts $worst_file "$check $class [format %.3f $value] $startpoint $endpoint"
    }
  }

  # A path worse than every class would start where no search begins.
  if {$lowest eq "" || [worst_slack -$side] < $lowest - 0.0005} {
    error "$check: the worst slack [worst_slack -$side] lies outside the path classes"
  }

  report_checks -path_delay $side -sort_by_slack -group_path_count 50 -format end > $results/${check}_ends.rpt
  report_checks -path_delay $side -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -digits 3 > $results/$check.rpt
}
close $worst_file

# REGISTERS OF EACH LEVEL
set top_registers {}
set port_registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
  if {[regexp {^(u_port\d)/} [get_full_name $cell] -> partition]} {
    dict lappend port_registers $partition $cell
  } else {
    lappend top_registers $cell
  }
}

proc ends_between {side from to} {
  find_timing_paths -path_delay $side -from $from -to $to -group_path_count 100000 -endpoint_path_count 1
}

proc worst {ends} {
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

# Mean of the early and late arrival of the rising clock edge at a pin, or at a register's
# clock pin.
proc pin_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2.0}
}

proc clock_arrival {cell} {
  pin_arrival [get_pins [get_full_name $cell]/CLK]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# FACING REGISTERS AND PORT REGISTERS
# Every partition input except out_ready and the test and reset pins is registered at its
# pin, and so is every output, so the register paths between a partition and the top run
# exactly from a facing register to a port register or back. Hold on the inward paths is
# review case R8.
foreach partition $partitions {
  set inward [ends_between min $top_registers [dict get $port_registers $partition]]
  set outward [ends_between min [dict get $port_registers $partition] $top_registers]
  if {![llength $inward] || ![llength $outward]} {
    error "$partition: no register path to or from the top"
  }
  figure inward_hold_$partition [format %.3f [worst $inward]]
  figure inward_setup_$partition [format %.3f [worst [ends_between max $top_registers [dict get $port_registers $partition]]]]
  figure outward_hold_$partition [format %.3f [worst $outward]]

  set facing {}
  set ported {}
  foreach end $inward {
    dict set facing [get_full_name [get_property [get_property $end startpoint] instance]] 1
    dict set ported [get_full_name [get_property [get_property $end endpoint] instance]] 1
  }
  foreach end $outward {
    dict set ported [get_full_name [get_property [get_property $end startpoint] instance]] 1
    dict set facing [get_full_name [get_property [get_property $end endpoint] instance]] 1
  }
  set facing_arrivals [lmap name [dict keys $facing] { clock_arrival [get_cells $name] }]
  set port_arrivals [lmap name [dict keys $ported] { clock_arrival [get_cells $name] }]
  figure facing_registers_$partition [llength $facing_arrivals]
  figure port_registers_$partition [llength $port_arrivals]
  figure facing_mean_$partition [format %.3f [mean $facing_arrivals]]
  figure port_mean_$partition [format %.3f [mean $port_arrivals]]
}

# AXI CLOCK ROOT
# The tree balances the AXI registers from the AXI clock mux's test input, which carries
# core_clk, and axi_clk reaches them through the functional input. The shift mode has no
# axi_clk.
if {[llength [get_clocks -quiet axi_clk]]} {
  figure axi_functional_input [format %.3f [pin_arrival [get_pins u_axi_clock_mux.u_cell/A0]]]
  figure axi_test_input [format %.3f [pin_arrival [get_pins u_axi_clock_mux.u_cell/A1]]]
}

# MEMORY READ TO BIST FAIL FLAGS
# Review case R9. The compare reads the capture register at the macro pins, so the route
# from a coefficient memory to its fail flag is timed in two parts: the read into the
# capture registers, and from those registers into the flag. Both must be found.
set coefficient_clocks [get_pins u_port*/u_coef_*.u_mem/A_CLK]
set flags [lmap cell [concat {*}[dict values $port_registers]] {
  set name [get_full_name $cell]
  expr {[regexp {/u_bist\.mbist_fail\[[23]\]} $name] ? [get_pins $name/D] : [continue]}
}]
if {[llength $coefficient_clocks] != 8 || [llength $flags] != 8} {
  error "found [llength $coefficient_clocks] coefficient memory clocks and [llength $flags] coefficient fail flags, wanted 8 of each"
}
set read [find_timing_paths -path_delay max -from $coefficient_clocks -group_path_count 100000 -endpoint_path_count 1]
set captures [lsort -unique [lmap end $read { get_full_name [get_property [get_property $end endpoint] instance] }]]
set compare {}
if {[llength $captures]} {
  set compare [find_timing_paths -path_delay max -from [get_cells $captures] -to $flags -group_path_count 1]
}
if {![llength $read] || ![llength $compare]} {
  error "no timed path from the coefficient memories through their capture registers to the fail flags"
}
figure bist_read_setup [format %.3f [worst $read]]
figure bist_compare_setup [format %.3f [worst $compare]]
report_checks -path_delay max -from $coefficient_clocks -format full_clock_expanded -digits 3 > $results/bist_read.rpt
report_checks -path_delay max -from [get_cells $captures] -to $flags -format full_clock_expanded -digits 3 > $results/bist_compare.rpt

# TEST-MODE EXIT
# Review case E5. The second exit flip-flop of each reset synchronizer releases its domain:
# recovery and removal at every register that the domain's reset clears. In shift, test_mode
# holds both exit flip-flops clear.
if {$mode ne "shift"} {
  set exit_flops [get_cells -hierarchical -quiet *.exit_stage2*]
  set releases [find_timing_paths -path_delay max -from $exit_flops -group_path_count 1000000 -endpoint_path_count 1]
  set holds [find_timing_paths -path_delay min -from $exit_flops -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $exit_flops] != 10 || ![llength $releases] || ![llength $holds]} {
    error "found [llength $exit_flops] second exit flip-flops, wanted 10 (two in each partition, two at the top), with timed paths"
  }
  figure exit_flops [llength $exit_flops]
  figure exit_release_ends [llength $releases]
  figure exit_release_setup [format %.3f [worst $releases]]
  figure exit_release_hold [format %.3f [worst $holds]]
  report_checks -path_delay max -from $exit_flops -format full_clock_expanded -digits 3 > $results/exit_setup.rpt
  report_checks -path_delay min -from $exit_flops -format full_clock_expanded -digits 3 > $results/exit_hold.rpt
}

# FIGURES
# They are written only once every one is known, so that a run which stops leaves none.
set file [open $results/figures.txt w]
puts $file [join $figures \n]
close $file
