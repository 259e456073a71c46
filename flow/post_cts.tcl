# Clock tree completion and repair

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_report.tcl]

# Split clock leaves that spread too far
# Below a clock gate the tree builder clusters sinks loosely, and a few leaves reach registers
# 45 to 160 um apart. Each such leaf is cut along its long side into pieces of about 30 um, and
# each piece gets a sibling buffer of the same size.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pieces [expr {int(ceil(double(max($width, $height)) / (30 * $dbu)))}]
  set pieces [expr {min($pieces, [llength $sinks] / 2)}]
  if {$pieces < 2} {
    continue
  }
  set sinks [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set leaf [$driver getInst]
  set size [expr {double([llength $sinks]) / $pieces}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set members [lrange $sinks [expr {int(round($piece * $size))}] [expr {int(round(($piece + 1) * $size)) - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members])}]
    set name "[$leaf getName]_split_$piece"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set piece_net [odb::dbNet_create $block "${name}_net"]
    $piece_net setSigType CLOCK
    [$buffer findITerm Y] connect $piece_net
    foreach sink $members {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $piece_net
    }
  }
  incr split
  puts [format "post_cts: split %s (%d sinks over %.0f x %.0f um) into %d" [$net getName] [llength $sinks] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $pieces]
}
puts "post_cts: $split clock leaves split"

# Move each register leaf to the middle of its registers
# The tree builder leaves many leaf buffers at their branch points, up to 60 um from the registers
# that they drive, and the long leaf wires gave register clock slews of 110 ps at SS.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$registers == 0} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set leaf [$driver getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > 5 * $dbu} {
    $leaf setLocation $x $y
    incr moved
  }
}
puts "post_cts: $moved register leaves moved to their registers"

# Find the register leaves of each tree that lost macro clock pins
# A leaf is a tree buffer that drives register clock pins. Gated branches are left out, so the
# macros run on the free clock.
set leaves {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  if {[dict exists $leaves $net_name]} {
    continue
  }
  set found {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set drives_registers 0
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set load_inst [$load getInst]
      if {[regexp {^BUF} [[$load_inst getMaster] getName]]} {
        lappend pending [[$load_inst findITerm Y] getNet]
      } elseif {[string match SDFH* [[$load_inst getMaster] getName]]} {
        set drives_registers 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend found [$driver getInst]
    }
  }
  dict set leaves $net_name $found
  puts "post_cts: $net_name has [llength $found] register leaves"
}

# Hang each macro on the tree beside its nearest register leaf
# A buffer of the leaf's own size, fed from the leaf's input, drives the macro's clock pins, so
# that the macro is clocked with its neighbouring registers.
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend macros [$iterm getInst] $entry
}
dict for {macro entries} $macros {
  lassign [lindex $entries 0] iterm net_name
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [dict get $leaves $net_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 930 "post_cts: no register leaf on $net_name for [$macro getName]"
  }

  set name "macro_clock_[$macro getId]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_buffer"]
  set outside [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set width [[$nearest getMaster] getWidth]
  set x [expr {$pin_x + ($outside > 0 ? 2 * $width : -3 * $width)}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set macro_net [odb::dbNet_create $block "${name}_net"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach entry $entries {
    [lindex $entry 0] connect $macro_net
  }
  puts [format "post_cts: %s on %s beside %s, %.1f um away" [$macro getName] [$buffer getName] \
    [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# Read the constraints again against the built tree
# Port budgets now count from the registers' mean arrival. The flow unsets SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "post_cts: built tree"

# Repair setup at the slow corner and hold at the fast one
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect

# Report the repaired design
estimate_parasitics -placement
report_clock_tree "post_cts: repaired"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_design_area
