# Functional ECO: threshold voltage swaps on the routed and extracted patch

# Swaps keep each cell's footprint and pins, so no wire changes. Cells of the patch are
# tried before start cells on each path, and every start cell that changes flavour is
# listed, since only the rerouting of the patch can have moved its timing.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ECO_SOURCE)
set target $::env(RESULTS_DIR)
file mkdir $target

read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source [file join [file dirname [info script]] parasitics.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set block [ord::get_db_block]

# Read which cells the patch and its repairs added
set file [open $source/r12_new_cells.txt]
set patch_cells [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set patch_cells $name 1
}
close $file

# Endpoints of the changed paths: register and macro inputs that a cell of the patch drives
set patch_ends {}
foreach name [dict keys $patch_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ([$master findMTerm CLK] ne "NULL" || [$master isBlock])} {
        lappend patch_ends [get_pins [$load getName /]]
      }
    }
  }
}
if {[llength $patch_ends] == 0} {
  error "r12_timing: no register or macro input is driven by a cell of $source/r12_new_cells.txt"
}
puts "r12_timing: [llength $patch_ends] register and macro inputs driven by the patch"

proc timing_report {stage} {
  global patch_ends
  puts "r12_timing: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach {check corner} {max slow min fast} {
    set path [lindex [find_timing_paths -to $patch_ends -path_delay $check -corner $corner -sort_by_slack] 0]
    puts [format "r12_timing: changed paths, worst %s slack at %s %s ps to %s" \
      [expr {$check eq "max" ? "setup" : "hold"}] $corner [sta::format_time [$path slack] 2] \
      [get_full_name [$path pin]]]
  }
}
timing_report "before the swaps"

proc twin {inst from to} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![regsub "_ASAP7_75t_${from}\$" [$master getName] "_ASAP7_75t_${to}" name]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$name] 0]
}

# Swap one cell and keep the swap only if it helps without breaking the other check
proc try_swap {inst from to check floor} {
  set other [twin $inst $from $to]
  if {$other eq ""} {
    return 0
  }
  set old [get_lib_cells -quiet */[[[sta::sta_to_db_inst $inst] getMaster] getName]]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  replace_cell $inst $other
  if {$check eq "setup"} {
    set keep [expr {[sta::worst_slack_cmd max] >= $setup && [sta::worst_slack_cmd min] >= $floor}]
  } else {
    set keep [expr {[sta::worst_slack_cmd min] >= $hold && [sta::worst_slack_cmd max] >= $floor}]
  }
  if {!$keep} {
    replace_cell $inst [lindex $old 0]
  }
  return $keep
}

# List a path's data cells from the endpoint back, patch cells first
# With registers set, the capturing and then the launching register lead the list, so that
# a hold loop, which reverses it, tries them last: a scan hop from one flop's output straight
# into the next flop's scan input has no other cell to slow.
proc path_cells {end patch_cells {registers 0}} {
  set patched {}
  set others {}
  set names {}
  set first {}
  set pins [[$end path] pins]
  if {$registers && ![[lindex $pins 0] is_top_level_port]} {
    set capture [get_cells -of_objects [lindex $pins 0]]
    if {[[[sta::sta_to_db_inst $capture] getMaster] findMTerm CLK] ne "NULL"} {
      set first [list $capture]
    }
  }
  foreach pin [lrange $pins 1 end] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
      if {$registers && [$master findMTerm CLK] ne "NULL"} {
        lappend first $cell
      }
      break
    }
    set name [get_full_name $cell]
    if {$name in $names} {
      continue
    }
    lappend names $name
    if {[dict exists $patch_cells $name]} {
      lappend patched $cell
    } else {
      lappend others $cell
    }
  }
  return [concat $first $patched $others]
}

set swapped {}
proc record_swap {cell patch_cells} {
  upvar swapped swapped
  set name [get_full_name $cell]
  if {![dict exists $patch_cells $name]} {
    lappend swapped "$name [[[sta::sta_to_db_inst $cell] getMaster] getName]"
  }
}

# Speed up the setup paths under the margin
set setup_margin 2.0
set hold_floor [expr {min([sta::worst_slack_cmd min], 0.0)}]
set tried [dict create]
set setup_swaps 0
for {set round 0} {$round < 40} {incr round} {
  set picks {}
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -sort_by_slack] {
    foreach cell [path_cells $end $patch_cells] {
      if {![dict exists $tried [get_full_name $cell]]} {
        lappend picks $cell
        dict set tried [get_full_name $cell] 1
        break
      }
    }
  }
  if {[llength $picks] == 0} {
    break
  }
  foreach cell $picks {
    if {[try_swap $cell R L setup $hold_floor] || [try_swap $cell L SL setup $hold_floor]} {
      incr setup_swaps
      record_swap $cell $patch_cells
    }
  }
}
puts "r12_timing: $setup_swaps swaps for setup"

# Slow the hold paths under zero
set setup_floor [expr {min([sta::worst_slack_cmd max], 0.0)}]
set tried [dict create]
set hold_swaps 0
for {set round 0} {$round < 40} {incr round} {
  set picks {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -sort_by_slack] {
    foreach cell [lreverse [path_cells $end $patch_cells 1]] {
      if {![dict exists $tried [get_full_name $cell]]} {
        lappend picks $cell
        dict set tried [get_full_name $cell] 1
        break
      }
    }
  }
  if {[llength $picks] == 0} {
    break
  }
  foreach cell $picks {
    if {[try_swap $cell SL L hold $setup_floor] || [try_swap $cell L R hold $setup_floor]} {
      incr hold_swaps
      record_swap $cell $patch_cells
    }
  }
}
puts "r12_timing: $hold_swaps swaps for hold"
foreach entry $swapped {
  puts "r12_timing: start cell swapped: $entry"
}
timing_report "after the swaps"

write_db $target/5_route.odb
write_sdc -no_timestamp $target/5_route.sdc
