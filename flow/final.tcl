# Final timing at each corner

source [file join [file dirname [info script]] clock_report.tcl]

# Annotate each corner with the extracted parasitics
# The stock report reads the SPEF once, which leaves the fast corner partly unannotated.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report each corner
report_clock_tree "final"
foreach corner $::env(CORNERS) {
  set report $::env(REPORTS_DIR)/6_final_$corner.rpt
  puts "final: $corner corner, details in $report"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay max -corner $corner -fields {slew cap fanout} >> $report
  report_checks -path_delay min -corner $corner -fields {slew cap fanout} >> $report
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators >> $report
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
