# Hand-off views

set job $::env(VIEW_JOB)
set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)
set constraints [file dirname $::env(FLOW_SDC)]
file mkdir $views
source $::env(SCRIPTS_DIR)/util.tcl

# Read a Liberty header up to its operating conditions
proc liberty_conditions {path} {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set conditions {}
  set count 0
  while {[gets $channel line] >= 0 && [incr count] < 400} {
    if {[regexp {^\s*nom_(process|voltage|temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
      dict set conditions $key $value
    }
    if {[regexp {^\s*operating_conditions\s*\(} $line]} {
      break
    }
  }
  close $channel
  if {[dict size $conditions] != 3} {
    error "views: no nom_process, nom_voltage and nom_temperature in $path"
  }
  return $conditions
}

# Write one mode's constraints against the built tree
if {$job eq "sdc"} {
  set mode $::env(VIEW_MODE)
  puts "views: constraints of mode $mode, corners $::env(CORNERS)"
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $results/6_final.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
  }
  set ::clock_tree_built 1
  source $constraints/$mode.sdc
  write_sdc -no_timestamp $views/conn_sched_$mode.sdc
  puts "views: wrote conn_sched_$mode.sdc"
  exit
}

# Write the abstract and both netlists
if {$job eq "physical"} {
  set ::env(CORNERS) slow
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/conn_sched.lef
  puts "views: wrote conn_sched.lef"

  # Drop fill, taps and decaps and the supply pins for timing and simulation
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  set physical [lsort -unique [concat $physical [find_physical_only_masters]]]
  write_verilog -remove_cells $physical $views/conn_sched.v
  puts "views: wrote conn_sched.v without [llength $physical] physical-only masters"

  # Keep every cell and the supply pins for LVS and power-aware use
  write_verilog -include_pwr_gnd $views/conn_sched_pg.v
  puts "views: wrote conn_sched_pg.v with supply pins"
  exit
}

# Timing model of one corner, with only that corner loaded
# With several corners loaded, a fast model takes the slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set kit_variable [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set kit_libs $::env($kit_variable)

# Take the conditions from the kit's Liberty of this corner
set conditions [liberty_conditions [lindex $kit_libs 0]]
foreach path $kit_libs {
  if {[liberty_conditions $path] ne $conditions} {
    error "views: $path has other conditions than [lindex $kit_libs 0]"
  }
}
set process [dict get $conditions process]
set voltage [dict get $conditions voltage]
set temperature [dict get $conditions temperature]
set label [format "%s_%sv_%sc" $corner [string map {. p} [format %.2f $voltage]] \
  [string map {- m . p} $temperature]]
set name conn_sched_$label
puts "views: timing model $name ([string toupper $corner], process $process, $voltage V, $temperature C)"

define_corners $corner
foreach path [concat $kit_libs $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $path
}
read_db $results/6_final.odb
read_spef -corner $corner $results/6_final.spef
set ::clock_tree_built 1

# Drop the port drivers from the functional constraints
# write_timing_model counts the clock port's driving cell into every arc, which hides hold at the top.
set source [open $constraints/func.sdc]
set text [read $source]
close $source
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$removed == 0} {
  error "views: no set_driving_cell found in func.sdc"
}
set stripped $::env(OBJECTS_DIR)/func_without_drivers.sdc
set copy [open $stripped w]
puts $copy $text
close $copy
source $stripped
set_clock_latency -source 0 [all_clocks]

set path $views/$name.lib
write_timing_model -library_name $name -cell_name conn_sched $path

# Name the corner and its conditions in the header
set source [open $path]
set text [read $source]
close $source
set process_name [dict get {ss slow-slow tt typical ff fast-fast} $corner]
set comment "conn_sched timing model of the func mode at corner [string toupper $corner]:\
  $process_name process (Liberty process $process), $voltage V, $temperature C, from the kit's\
  [string toupper $corner] Liberty. Parasitics come from the single RC corner of the kit's\
  extraction rules, the same at every corner. The SRAM macros have a typical view only\
  (0.7 V, 25 C, used at every corner), so arcs through them are estimates. Arcs include the\
  block's derates (5% on cells and nets, 10% on the SRAMs) and no port driver."
set header "  nom_process                    : $process;\n  nom_temperature                : $temperature;\n"
append header "  nom_voltage                    : $voltage;\n"
append header "  operating_conditions (PVT_[string toupper $label]) \{\n"
append header "    process : $process;\n    voltage : $voltage;\n    temperature : $temperature;\n"
append header "    tree_type : balanced_tree;\n  \}\n"
append header "  default_operating_conditions : PVT_[string toupper $label];\n"
set edits 0
incr edits [regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$comment\";" text]
incr edits [regsub {\s*nom_process\s*:[^;]*;\s*nom_temperature\s*:[^;]*;\s*nom_voltage\s*:[^;]*;\n} $text \
  "\n$header" text]
if {$edits != 2} {
  error "views: cannot edit the header of $path"
}
set copy [open $path w]
puts -nonewline $copy $text
close $copy
puts "views: wrote $name.lib"
