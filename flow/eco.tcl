# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)
set target $::env(RESULTS_DIR)
file mkdir $target

# Load the routed block with its extracted parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source [file join [file dirname [info script]] parasitics.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Report the misses
proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before the repair"

# Record every instance as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires
# Take the fill out first, so that new buffers find room next to their loads.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin 5

# Legalize only what the repair added or resized
# Lock every cell that kept its master and place, so that nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $touched] nets to reroute"
global_route -end_incremental

# Route the changes and fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
filler_placement $fill_masters
check_placement
global_connect

# Report on the estimate of the new wires and save
estimate_parasitics -global_routing
eco_report "after the repair, new wires estimated"
write_db $target/5_route.odb
write_sdc -no_timestamp $target/5_route.sdc
