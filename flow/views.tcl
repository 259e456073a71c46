# Hand-off views

set job $::env(VIEW_JOB)
set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)
set constraints [file dirname $::env(FLOW_SDC)]
file mkdir $views

# Read one corner's libraries for a timing model, every corner otherwise
# With several corners loaded, a fast model takes the slow clock-to-output times.
if {$job eq "model"} {
  set ::env(CORNERS) $::env(VIEW_CORNER)
}
puts "views: $job for corners $::env(CORNERS) into $views"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1

# Write one mode's constraints against the built tree
if {$job eq "sdc"} {
  set mode $::env(VIEW_MODE)
  source $constraints/$mode.sdc
  write_sdc -no_timestamp $views/conn_sched_$mode.sdc
  puts "views: wrote conn_sched_$mode.sdc"
  exit
}

# Write the timing model from the functional constraints without port drivers
# write_timing_model counts an input's driving cell into every arc, which hides hold at the next level.
set corner $::env(VIEW_CORNER)
set source [open $constraints/func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set stripped $::env(OBJECTS_DIR)/func_without_drivers.sdc
set copy [open $stripped w]
puts $copy $text
close $copy
source $stripped
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name conn_sched_$corner -cell_name conn_sched $views/conn_sched_$corner.lib
puts "views: wrote conn_sched_$corner.lib"

# Write the abstract and the netlist with the first corner
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/conn_sched.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/conn_sched.v
  puts "views: wrote conn_sched.lef and conn_sched.v"
}
