source flow/asrc_port/setup.tcl
source flow/common/read.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $::env(RESULTS)/2_scan.odb
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# PORT BUFFERS AND DESIGN REPAIR
# Every switching port gets a buffer of its own. Repair then buffers the high-fanout nets,
# scan_en among them, and mends slew and load.
estimate_parasitics -placement
buffer_ports
# buffer_ports passes by test_mode, which stands under case analysis, and stream_rst_n,
# which reaches only reset pins and the test bypass, so each gets its buffer here.
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered
insert_buffer -buffer_cell sg13g2_buf_2 -net stream_rst_n -buffer_name stream_reset_buffer -net_name stream_reset_buffered
repair_design
source flow/common/clock_gates.tcl
place_clock_gates sg13g2_slgcp_1
detailed_placement

# SPARE CELLS
source flow/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set spare_area [lmap edge [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {$edge / double([[ord::get_db_block] getDefUnits])}
}]
puts "SPARES [place_spare_groups $spare_area {*}$spare_grid $spare_grid_clock $spare_sites] groups"
detailed_placement
fix_spare_cells
report_spare_cells
global_connect

# CHECKS
check_sdc_matches
check_constrained
check_macros
check_supplies $supply_nets

# TIMING AFTER PLACEMENT
estimate_parasitics -placement
report_stage_timing $reports place
report_design_area

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/placed.def
write_verilog $::env(RESULTS)/placed.v
