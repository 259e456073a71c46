# Timing ECO on the routed database

# The ECO swaps cells between threshold-voltage flavours only. The flavours share one
# footprint and one set of pin shapes, so no wire changes and the routed database stays
# clean. Inserted buffers would need a detailed route, which on this block stopped on
# DRT-1231 (a neighbour's pin lost its access point) after 48 minutes.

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

# Report the misses
proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before the swaps"

# Find the twin of a cell in another flavour, if the cell list keeps it
proc eco_twin {inst from to} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set master [$master getName]
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# Swap one instance and keep the swap only if setup stays met
proc eco_swap {inst from to} {
  set twin [eco_twin $inst $from $to]
  if {$twin eq ""} {
    return 0
  }
  set old [get_lib_cells -quiet */[[[sta::sta_to_db_inst $inst] getMaster] getName]]
  replace_cell $inst $twin
  if {[sta::worst_slack_cmd max] < 0} {
    replace_cell $inst [lindex $old 0]
    return 0
  }
  return 1
}

# Speed up the failing setup paths
# Move one combinational cell of each setup path under the margin one flavour down (R to L,
# L to SL), from the endpoint towards the launching register, and time again. The timer lists
# a path's pins from the endpoint back. A swap stays
# only if the worst setup slack does not drop and hold stays above its margin.
set setup_margin 2.0
set hold_floor [expr {min([sta::worst_slack_cmd min], [sta::time_ui_sta 1.0])}]

proc eco_setup_cells {end} {
  set cells {}
  set names {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
      break
    }
    set name [get_full_name $cell]
    if {$name ni $names} {
      lappend names $name
      lappend cells $cell
    }
  }
  return $cells
}

proc eco_speed {inst from to floor} {
  set twin [eco_twin $inst $from $to]
  if {$twin eq ""} {
    return 0
  }
  set old [get_lib_cells -quiet */[[[sta::sta_to_db_inst $inst] getMaster] getName]]
  set setup [sta::worst_slack_cmd max]
  replace_cell $inst $twin
  if {[sta::worst_slack_cmd max] < $setup || [sta::worst_slack_cmd min] < $floor} {
    replace_cell $inst [lindex $old 0]
    return 0
  }
  return 1
}

set setup_swaps 0
set tried [dict create]
for {set round 0} {$round < 40} {incr round} {
  set picks [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -sort_by_slack] {
    foreach cell [eco_setup_cells $end] {
      set name [get_full_name $cell]
      if {![dict exists $tried $name]} {
        dict set picks $name $cell
        break
      }
    }
  }
  if {[dict size $picks] == 0} {
    break
  }
  dict for {name cell} $picks {
    dict set tried $name 1
    if {[eco_speed $cell R L $hold_floor] || [eco_speed $cell L SL $hold_floor]} {
      incr setup_swaps
    }
  }
}
puts [format "eco: %d swaps for setup in %d rounds, worst setup slack %.2f ps" $setup_swaps $round \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Slow the hold paths
# Move one data-path cell of each failing hold path one flavour up (SL to L, L to R), from
# the launching register towards the endpoint, and time again. Names are taken before any
# swap, since a swap frees the timer's paths. Clock cells and the capturing register stay.
proc eco_path_cells {end} {
  set names {}
  set cells {}
  set pins [[$end path] pins]
  foreach pin [lrange $pins 1 end] {
    if {[string match */CLK [get_full_name $pin]]} {
      break
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name ni $names} {
      lappend names $name
      lappend cells $cell
    }
  }
  return [lreverse $cells]
}

set hold_swaps 0
set tried [dict create]
for {set round 0} {$round < 40} {incr round} {
  set picks [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -sort_by_slack] {
    foreach cell [eco_path_cells $end] {
      set name [get_full_name $cell]
      if {![dict exists $tried $name]} {
        dict set picks $name $cell
        break
      }
    }
  }
  if {[dict size $picks] == 0} {
    break
  }
  dict for {name cell} $picks {
    dict set tried $name 1
    if {[eco_swap $cell SL L] || [eco_swap $cell L R]} {
      incr hold_swaps
    }
  }
}
puts "eco: $hold_swaps swaps for hold in $round rounds"

# Speed up the drivers of slow edges
# Move each driver of a pin over its slew limit one flavour down (R to L, L to SL).
set slew_swaps 0
set report $::env(REPORTS_DIR)/7_eco_slew.rpt
report_check_types -max_slew -violators > $report
set violators {}
foreach line [split [read [set file [open $report]]] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend violators $name
  }
}
close $file
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[eco_swap $cell R L] || [eco_swap $cell L SL]} {
      incr slew_swaps
    }
  }
}
puts "eco: $slew_swaps swaps for slew"

# Save the routed block with its new masters
eco_report "after the swaps"
write_db $target/5_route.odb
write_sdc -no_timestamp $target/5_route.sdc
