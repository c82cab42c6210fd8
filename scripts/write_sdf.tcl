set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set lib_corners [list $::env(CORNER)]
source flow/common/corners.tcl

# NETLISTS
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier asrc_top
set partitions {u_port0 u_port1 u_port2 u_port3}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PORT_SPEF)
}

# CLOCKS, DRIVERS AND LOADS
# The mode constraints are not read, because their case analysis would drop the test clock
# muxes' core_clk arcs and the scan arcs, which the simulation uses when it shifts. Clocks
# are created only so that the tree's slews are propagated into every register's delays.
create_clock -name core_clk -period 8.680 [get_ports core_clk]
create_clock -name axi_clk -period 17.360 [get_ports axi_clk]
foreach port {0 1 2 3} {
  create_clock -name stream${port}_clk -period 13.333 [get_ports stream${port}_clk]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ANNOTATION
# Drivers of nets without loads (unused Q_N pins, tie cells) need no wires and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "UNANNOTATED $name"
    incr unannotated
  }
}
puts "ANNOTATION $::env(CORNER) nets without parasitics $unannotated"

# CLOCK ARRIVAL AT THE CROSSINGS
# The toggle's arrival at the first synchronizer stage against that stage's clock decides on
# which core edge an instant is seen, so both are logged beside the traces.
foreach partition $partitions {
  foreach {pattern clock} {D stream CLK core_clk} {
    set pin [get_pins $partition/u_ncts.u_toggle_sync.stage1*/$pattern]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach {all name early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
      if {[string match $clock* $name]} {
        puts "LATENCY $::env(CORNER) [get_full_name $pin] $name $early $late"
      }
    }
  }
}

# SDF
write_sdf -compute_unused_arcs -digits 4 $::env(SDF)
