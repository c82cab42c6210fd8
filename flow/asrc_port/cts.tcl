source flow/asrc_port/setup.tcl
set lib_corners {slow fast}
source flow/common/corners.tcl
source flow/common/checks.tcl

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
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $lib_corners {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full -fields {fanout cap slew} > $reports/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area

write_db $::env(RESULTS)/4_cts.odb
