# MODE
# Sign-off names the mode in SIGNOFF_MODE. The layout flow leaves it unset and gets mode flow.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CORE CLOCK
if {$mode eq "shift"} {
  set core_period 40.000
} else {
  set core_period 8.680
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI CLOCK
# The AXI clock is the core clock divided by 2 outside the block, with rising edges aligned,
# so it is generated from core_clk and every path between the two domains is timed. In shift
# mode test_mode puts the AXI domain on core_clk, so axi_clk is not created.
if {$mode ne "shift"} {
  create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
}

# STREAM CLOCKS
# Each stream clock is asynchronous to every other clock. In shift mode test_mode puts every
# stream domain on core_clk, so the stream clocks are not created.
if {$mode ne "shift"} {
  foreach port {0 1 2 3} {
    create_clock -name stream${port}_clk -period 13.333 [get_ports stream${port}_clk]
  }
}

# MARGINS
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE SETTINGS
switch $mode {
  func {
    # Functional mode: test clock muxes and reset bypasses off, scan flops capture.
    set_case_analysis 0 [get_ports test_mode]    ;# functional clocks and reset synchronizers
    set_case_analysis 0 [get_ports scan_en]      ;# scan flops take D
  }
  bist {
    # Memory BIST mode: as functional, with the controller's enable register set, which puts
    # every macro of the four partitions on its BIST port.
    set_case_analysis 0 [get_ports test_mode]    ;# functional clocks and reset synchronizers
    set_case_analysis 0 [get_ports scan_en]      ;# scan flops take D
    set_case_analysis 1 [get_pins {u_mbist.mbist_en*/Q}] ;# mbist_en of each partition
  }
  shift {
    # Scan shift: every domain on core_clk through the test clock muxes, and the tester holds
    # every reset released while it shifts.
    set_case_analysis 1 [get_ports test_mode]    ;# AXI and stream domains on core_clk, reset pins straight through
    set_case_analysis 1 [get_ports scan_en]      ;# scan flops take SCD
    set_case_analysis 1 [get_ports {core_rst_n axi_rst_n stream*_rst_n}] ;# released during shift
    set_case_analysis 0 [get_ports stream*_clk]  ;# held low, the stream domains shift on core_clk
  }
  flow {
    # Layout flow: functional clocks, and scan_en left free so that repair also sees the
    # shift paths.
    set_case_analysis 0 [get_ports test_mode]    ;# functional clocks and reset synchronizers
  }
  default {
    error "asrc_top.sdc: unknown mode $mode"
  }
}

# DRIVERS AND LOADS
# Timing views are written without the driving cell, which the model would otherwise add to
# every arc, the clock ports' included.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# UPSTREAM INPUT
# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set upstream_inputs [get_ports {up_valid up_sample* up_mask* up_timestamp*}]
set_input_delay {*}$core_outside -max 3.900 $upstream_inputs
set_input_delay {*}$core_outside -min 0.000 $upstream_inputs
set_output_delay {*}$core_outside -max 3.900 [get_ports up_ready]
set_output_delay {*}$core_outside -min 0.000 [get_ports up_ready]

# PORT OUTPUTS
set port_inputs [get_ports port*_ready]
set port_outputs [get_ports {port*_valid port*_sample* port*_mask* port*_n* port*_cts* port*_update}]
set_input_delay {*}$core_outside -max 4.300 $port_inputs
set_input_delay {*}$core_outside -min 0.000 $port_inputs
set_output_delay {*}$core_outside -max 4.300 $port_outputs
set_output_delay {*}$core_outside -min 0.000 $port_outputs

# AXI4-LITE
# In shift mode the AXI domain runs on core_clk, so its ports count from that clock.
if {$mode eq "shift"} {
  set axi_outside $core_outside
} else {
  set axi_outside [at_mean_arrival axi_clk]
}
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 6.900 $axi_inputs
set_input_delay {*}$axi_outside -min 0.000 $axi_inputs
set_output_delay {*}$axi_outside -max 6.900 $axi_outputs
set_output_delay {*}$axi_outside -min 0.000 $axi_outputs

# TEST AND BIST PINS
set test_inputs [get_ports {scan_in* bist_start}]
set test_outputs [get_ports {scan_out* bist_done bist_fail}]
if {$mode eq "flow"} {
  set test_inputs [concat $test_inputs [get_ports scan_en]]
}
set_input_delay {*}$core_outside -max 3.000 $test_inputs
set_input_delay {*}$core_outside -min 0.000 $test_inputs
set_output_delay {*}$core_outside -max 3.000 $test_outputs
set_output_delay {*}$core_outside -min 0.000 $test_outputs

# RESETS
# Every reset pin is asynchronous to the clocks of the block. Each enters a reset synchronizer
# at the top or in a partition, so it gets a one-period bound and no hold check. The zero
# input delay only makes the timer start its paths.
if {$mode ne "shift"} {
  set_input_delay -clock core_clk 0.000 [get_ports core_rst_n]
  set_input_delay -clock axi_clk 0.000 [get_ports axi_rst_n]
  foreach port {0 1 2 3} {
    set_input_delay -clock stream${port}_clk 0.000 [get_ports stream${port}_rst_n]
  }
  set reset_pins [get_ports {core_rst_n axi_rst_n stream*_rst_n}]
  set_max_delay -ignore_clock_latency 8.680 -from $reset_pins
  set_false_path -hold -from $reset_pins
}

# STREAM TO CORE
# Inside each partition the sample-instant toggle and the stream reset pass asrc_sync, and
# the stamp is held in the stream domain for at least 8 stream cycles after its toggle, so
# one core period bounds every path and hold is not checked. These paths are seen only
# where the partitions are read as netlists (flat timing), because their timing views hold
# no path between the stream and core clocks.
set partition_cells [get_cells -quiet u_port*/*]
if {$mode ne "shift" && [llength $partition_cells]} {
  set_max_delay -ignore_clock_latency 8.680 -from [get_clocks stream*_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks stream*_clk] -to [get_clocks core_clk]
}

# CORE TO STREAM
# Each partition's stream domain reads its RATE_INC register without a handshake. The
# register interface refuses RATE_INC writes while the port is enabled, so the value is
# static whenever it is used. The partitions' timing views also carry a path from scan_en
# to the stream registers, which is free only in the layout flow, where scan_en is timed
# against core_clk for the same one-period bound.
if {$mode ne "shift" && ($mode eq "flow" || [llength $partition_cells])} {
  set_max_delay -ignore_clock_latency 8.680 -from [get_clocks core_clk] -to [get_clocks stream*_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks stream*_clk]
}
