# Functional ECO: place, repair and route the patch

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ECO_SOURCE)
set target $::env(RESULTS_DIR)
file mkdir $target

read_db $::env(PATCHED_DB)
read_sdc $source/6_final.sdc
source [file join [file dirname [info script]] parasitics.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read the patch's list of new cells and touched nets
package require json
set file [open $::env(PATCH_REPORT)]
set patch [json::json2dict [read $file]]
close $file
set new_cells {}
foreach entry [dict get $patch added_cells] {
  dict set new_cells [lindex $entry 0] 1
}
set touched [dict create]
foreach name [dict get $patch touched_nets] {
  dict set touched $name 1
}
puts "r12_route: [dict size $new_cells] new cells, [dict size $touched] nets with changed pins"

# Free the fill around each new cell
# The routed block is filled wall to wall, so the new cells need sites. Fill and decap
# cells within 4 um of a new cell's first place go, and the rows are filled again after
# the route.
proc free_fill {block cells radius} {
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set windows [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set window [list [expr {$x - $radius}] [expr {$y - $radius}] [expr {$x + $radius}] [expr {$y + $radius}]]
    for {set bx [expr {($x - $radius) / $bin}]} {$bx <= ($x + $radius) / $bin} {incr bx} {
      for {set by [expr {($y - $radius) / $bin}]} {$by <= ($y + $radius) / $bin} {incr by} {
        dict lappend windows "$bx,$by" $window
      }
    }
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    if {![dict exists $windows $key]} {
      continue
    }
    foreach window [dict get $windows $key] {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr freed
        break
      }
    }
  }
  global_connect
  return $freed
}

set freed [free_fill $block $new_cells [expr {4 * $units}]]
puts "r12_route: removed $freed fill and decap cells around the new cells"

# Place the new cells with every start cell locked
proc lock_start {block new_cells status} {
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {$status eq "LOCKED" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } elseif {$status eq "PLACED" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Keep the nets that the patch leaves alone out of the repairs
# Start cells themselves stay free, since the resizer cannot buffer a net whose loads are
# marked dont_touch (RSZ-3006). Any start cell that a repair resizes is set back
# afterwards: these repairs time the routed start nets on placement estimates, so only
# the timing ECO on the extracted database may swap a start cell's threshold voltage.
proc guard_start {block new_cells} {
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set patched 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_cells [[$iterm getInst] getName]]} {
        set patched 1
        break
      }
    }
    if {!$patched} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  puts "r12_route: $nets nets without a new pin kept out of the repairs"
}

proc restore_start {block new_cells masters} {
  set swaps {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name] || ![dict exists $masters $name]} {
      continue
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $before]
    incr restored
  }
  puts "r12_route: $restored start cells set back to their own master"
}

lock_start $block $new_cells LOCKED
detailed_placement
check_placement -verbose
lock_start $block $new_cells PLACED

write_db $target/r12_placed.odb

# Repair the patch's own cells against placement estimates
estimate_parasitics -placement
puts "r12_route: timing before the repairs"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded
if {[info exists ::env(R12_STOP)] && $::env(R12_STOP) eq "placed"} {
  exit
}
guard_start $block $new_cells
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
restore_start $block $new_cells $masters
# Setting the start cells back undoes what the repairs gained on them, so the patch's own
# cells are sized again with every start cell kept as it is
estimate_parasitics -placement
puts "r12_route: timing with the start cells set back"
report_worst_slack -max
report_worst_slack -min
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] || [dict exists $new_cells [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 30 -allow_setup_violations -skip_buffer_removal
restore_start $block $new_cells $masters
set after [llength [$block getInsts]]
puts "r12_route: the repairs added [expr {$after - $before}] cells"

# Mark every cell that the repairs added as new and legalize it
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    if {[[$inst getMaster] getType] eq "CORE"} {
      dict set new_cells [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repair_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    dict set repair_cells [$inst getName] 1
  }
}
set freed [free_fill $block $repair_cells [expr {4 * $units}]]
puts "r12_route: removed $freed fill and decap cells around the repair cells"
lock_start $block $new_cells LOCKED
detailed_placement
check_placement -verbose
lock_start $block $new_cells PLACED
estimate_parasitics -placement
puts "r12_route: timing after the repairs"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew}
write_db $target/r12_repaired.odb
if {[info exists ::env(R12_STOP)] && $::env(R12_STOP) eq "repaired"} {
  exit
}

# Route the block again
# The patch and the repairs change nets outside an incremental global route session, which
# only sees changes made between its start and its end. An incremental run therefore kept
# the release 1.1 guides of nets that had gained pins and gave none to the patch's new nets,
# and the detailed route left 2,795 nets open with no violation reported (run R12, first
# route). Detailed routing of the changed nets alone had stopped on DRT-1231 (pin without
# access point) at flops next to the new cells. So every signal wire is removed, the whole
# block is routed globally, and the detailed router routes it on those guides.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "r12_route: removed the wires of all $cleared routed nets"
# As in the release flow's global route step: pin access first, then the stock arguments.
# The new and repair cells sit packed in the sites freed around their first places, and
# the global router did not clear the overflow there within its iterations, with or
# without pin access (the release flow needed two). Overflow that remains is left to the
# detailed router, and the congestion report lists it.
source [file join [file dirname [info script]] global_route.tcl]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/r12_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
write_db $target/r12_grt.odb
if {[info exists ::env(R12_STOP)] && $::env(R12_STOP) eq "grt"} {
  exit
}
# Fill the rows again before the detailed route
# Decap cells placed after routing can break spacing to the wires (the release flow fills
# before its detailed route for that reason), so the router sees the fill.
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

detailed_route -output_drc $::env(REPORTS_DIR)/r12_route_drc.rpt -or_seed 42 -verbose 1
set violations [check_antennas -report_file $::env(REPORTS_DIR)/r12_antennas.rpt]
puts "r12_route: $violations nets break an antenna rule after the detailed route"


# Write the list of rerouted nets for the record
set file [open $::env(REPORTS_DIR)/r12_rerouted.txt w]
dict for {name _} $touched {
  puts $file $name
}
close $file
set file [open $target/r12_new_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file
write_db $target/5_route.odb
write_sdc -no_timestamp $target/5_route.sdc
