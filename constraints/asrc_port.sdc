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

# STREAM CLOCK
# In shift mode test_mode puts the stream domain on core_clk, so stream_clk is not created.
if {$mode ne "shift"} {
  create_clock -name stream_clk -period 13.333 [get_ports stream_clk]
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
    # Functional mode: test clock mux and reset bypasses off, scan flops capture.
    set_case_analysis 0 [get_ports test_mode]    ;# functional clocks and reset synchronizers
    set_case_analysis 0 [get_ports scan_en]      ;# scan flops take D
  }
  bist {
    # Memory BIST mode: as functional, with every macro on its BIST port.
    set_case_analysis 0 [get_ports test_mode]    ;# functional clocks and reset synchronizers
    set_case_analysis 0 [get_ports scan_en]      ;# scan flops take D
    set_case_analysis 1 [get_ports mbist_en]     ;# A_BIST_EN of the five macros
  }
  shift {
    # Scan shift: every domain on core_clk through the test clock mux, and the tester holds
    # both resets released while it shifts.
    set_case_analysis 1 [get_ports test_mode]    ;# stream domain on core_clk, reset pins straight through
    set_case_analysis 1 [get_ports scan_en]      ;# scan flops take SCD
    set_case_analysis 1 [get_ports core_rst_n]   ;# released during shift
    set_case_analysis 1 [get_ports stream_rst_n] ;# released during shift
  }
  flow {
    # Layout flow: functional clocks, and scan_en left free so that repair also sees the
    # shift paths.
    set_case_analysis 0 [get_ports test_mode]    ;# functional clocks and reset synchronizers
  }
  default {
    error "asrc_port.sdc: unknown mode $mode"
  }
}

# DRIVERS AND LOADS
# Timing views are written without the driving cell, which the model would otherwise add to
# every arc, the clock port's included.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# NORTH INTERFACE
# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set north_budget [expr {0.45 * $core_period}]
set north_inputs [get_ports {bc_valid bc_sample* bc_mask* bc_timestamp* tb_count* cfg_* coef_write coef_read coef_addr* coef_wdata* mbist_en mbist_men mbist_wen mbist_ren mbist_hi mbist_addr* mbist_data mbist_cmp mbist_clear scan_in*}]
set north_outputs [get_ports {bc_done sts_* coef_rvalid coef_rdata* mbist_fail* scan_out*}]
if {$mode eq "flow"} {
  set north_inputs [concat $north_inputs [get_ports scan_en]]
}

# The facing register at the top is clocked at the same mean arrival and its fastest
# clock-to-output at the fast corner is about 0.13 ns, so 0.1 ns is the earliest change.
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0.100 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0.000 $north_outputs

# SOUTH INTERFACE
set south_inputs [get_ports out_ready]
set south_outputs [get_ports {out_valid out_sample* out_mask* out_n* out_cts* out_update}]
set_input_delay {*}$outside -max 4.600 $south_inputs
set_input_delay {*}$outside -min 0.100 $south_inputs
set_output_delay {*}$outside -max 4.600 $south_outputs
set_output_delay {*}$outside -min 0.000 $south_outputs

# RESETS
# Both reset pins are asynchronous to the partition's clocks and each enters its own reset
# synchronizer, so they get a one-period bound and no hold check. The zero input delay only
# makes the timer start their paths.
if {$mode ne "shift"} {
  set_input_delay -clock core_clk 0.000 [get_ports core_rst_n]
  set_input_delay -clock stream_clk 0.000 [get_ports stream_rst_n]
  set_max_delay -ignore_clock_latency 8.680 -from [get_ports {core_rst_n stream_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n stream_rst_n}]
}

# STREAM TO CORE
# The sample-instant toggle and the stream reset pass asrc_sync, and the stamp is held in
# the stream domain for at least 8 stream cycles after its toggle, so one core period bounds
# every path and hold is not checked.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 8.680 -from [get_clocks stream_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks stream_clk] -to [get_clocks core_clk]
}

# CORE TO STREAM
# The stream domain reads the RATE_INC register without a handshake. The register interface
# refuses RATE_INC writes while the port is enabled, so the value is static whenever it is used.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 8.680 -from [get_clocks core_clk] -to [get_clocks stream_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks stream_clk]
}
