lassign $argv top file_list sdc out_dir black_boxes block_libs

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
# The standard cells come first because they set the units, the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
# Hardened partitions come in as black boxes, timed by their own views where these exist.
foreach lib $block_libs {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# SETTINGS
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units are optimized across their borders, and their cells keep the unit's path in
# their names.
set_keep_hierarchy -all -across

# Every register maps to sg13g2_dfrbp_1, which the floorplan swaps for its scan twin. Latches,
# scan cells and clock gates are used only where the RTL instantiates them.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

# DESIGN
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list_file
set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.rpt
write_netlist -flat -paths $out_dir/synth.v
