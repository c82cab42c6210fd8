source flow/asrc_port/setup.tcl
set lib_corners {slow fast}
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree too, so no leaf cluster is larger.
estimate_parasitics -placement
source $::env(LAYOUT_HOOKS)
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[clock_tree_options $cts_max_skew]
report_clock_latency -digits 3

# PORT BUDGETS AFTER THE TREE
# Reading the constraints again moves the port delays onto the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at the fast corner while setup holds at the
# slow one.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# CHECKS
check_placement
check_sdc_matches
check_constrained
check_supplies $supply_nets

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_clock_latency -digits 3
report_stage_timing $reports cts
report_design_area

write_db $::env(RESULTS)/4_cts.odb
