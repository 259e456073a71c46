# Global route checks

source [file join [file dirname [info script]] clock_report.tcl]

# Repair antennas on the global routes
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt]
puts "post_global_route: $violations nets break an antenna rule"
if {$violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas_repaired.rpt
}

# Save the congestion map
if {[ord::openroad_gui_compiled]} {
  gui::show "source [file join [file dirname [info script]] congestion_map.tcl]" false
}

# Report timing on the global routes
report_clock_tree "post_global_route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_design_area
