# STAGE TIMING
# Worst slack and TNS of both limits in the log, the worst slack of each corner when several
# are loaded, and the worst paths and electrical faults in the stage's report files.
proc report_stage_timing {reports stage {format full}} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  if {[info exists ::lib_corners] && [llength $::lib_corners] > 1} {
    foreach corner $::lib_corners {
      puts "corner $corner"
      report_checks -path_delay max -corner $corner -format slack_only
      report_checks -path_delay min -corner $corner -format slack_only
    }
  }
  report_checks -path_delay max -sort_by_slack -group_path_count 30 -format end > $reports/${stage}_setup_ends.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -format $format -fields {fanout cap slew} > $reports/${stage}_setup.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -format $format > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
