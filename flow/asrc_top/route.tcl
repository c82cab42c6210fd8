source $::env(SETUP)
set lib_corners {slow fast}
source flow/asrc_top/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/asrc_top/route_repairs.tcl

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NO TOP WIRES OVER THE PARTITIONS
# The partition's view leaves gaps in its Metal5 obstruction, and a top net routed through one
# broke the kit's Metal5 spacing rule M5.e. The partitions' own signal layers are blocked over
# each partition, short of the pin rows along its north and south edges.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach layer $partition_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$outline xMin] [expr {[$outline yMin] + $dbu}] [$outline xMax] [expr {[$outline yMax] - $dbu}]
  }
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing $reports grt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Global routes underrate some long strip nets that repair buffered late (a nand4_1 driving
# 600 um read 0.02 pF there and 0.14 pF once extracted), and sign-off reads the slow corner
# with 12% more capacitance again. Slew, load and timing are therefore repaired once more on
# the extracted wires, with a wider setup margin, and the touched nets are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/route.spef
read_spef $::env(RESULTS)/route.spef
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

repair_routed_antennas ROUTE $reports/route_drc.rpt

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/route.spef
read_spef $::env(RESULTS)/route.spef
report_stage_timing $reports route

report_route_faults ROUTE $reports/route_antennas.rpt $reports/route_drc.rpt

write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
