source $::env(SETUP)
set lib_corners [list $::env(CORNER)]
source flow/asrc_top/corners.tcl

read_db $::env(RESULTS)/6_final.odb
set views $::env(VIEWS)
file mkdir $views

# PARASITICS
# The extraction of the final DEF at this corner, read ahead of the constraints, so that the
# port budgets count from the mean clock arrival on real wires.
source flow/common/parasitics.tcl
read_spef $::env(VIEW_SPEF)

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
