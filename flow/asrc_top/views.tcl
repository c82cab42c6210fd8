source flow/asrc_top/setup.tcl
set lib_corners [list $::env(CORNER)]
source flow/asrc_top/corners.tcl

read_db $::env(RESULTS)/6_final.odb
set views $::env(VIEWS)
file mkdir $views

# PARASITICS
# Extracted ahead of the constraints, so that the port budgets count from the mean clock
# arrival on real wires. The SPEF holds the rules' nominal values and is handed on with the
# views.
source flow/common/parasitics.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$::env(CORNER) eq "slow"} {
  write_spef $views/$design.spef
}

# CONSTRAINTS
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 3

# TIMING MODEL
write_timing_model -library_name ${design}_$::env(CORNER) $views/${design}_$::env(CORNER).lib

# ABSTRACT
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef $views/$design.lef
}
