# Clock tree completion and repair

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_report.tcl]

# Group registers so that none lies over 20 um from its group's centre
# A group that spreads further is cut at its widest gap along its long side.
proc register_groups {sinks limit} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double($count)}]
  set reach [tcl::mathfunc::max {*}[lmap sink $sinks {expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}}]]
  if {$count < 2 || $reach <= $limit} {
    return [list [list $sinks [expr {round($x)}] [expr {round($y)}]]]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set cut 1
  set gap -1
  for {set i 1} {$i < $count} {incr i} {
    set step [expr {[lindex $sinks $i [expr {$wide ? 1 : 2}]] - [lindex $sinks [expr {$i - 1}] [expr {$wide ? 1 : 2}]]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  concat [register_groups [lrange $sinks 0 [expr {$cut - 1}]] $limit] [register_groups [lrange $sinks $cut end] $limit]
}

# Find the registers on a clock buffer's net
# Returns nothing for a net without a buffer driver or registers, else the driver's pin centre,
# whether the net also feeds tree buffers (a branch), and each register clock pin with its centre.
proc clock_registers {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  set box [$driver getBBox]
  set registers {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set pin [$iterm getBBox]
      lappend registers [list $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    } elseif {[llength [lmap term [$inst getITerms] {if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {set term} else continue}]]} {
      set branch 1
    }
  }
  if {[llength $registers] == 0} {
    return {}
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $branch $registers
}

# Give each group of registers a buffer at its middle
# On a branch net the new leaf hangs on the net itself. On a leaf it is a sibling of the leaf,
# fed from the leaf's input. The flow sources this script inside a procedure, so the counter and
# masters come from the caller's frame.
proc add_group_buffers {net branch groups} {
  upvar 1 block block leaf_master leaf_master added added
  set driver [[$net getFirstOutput] getInst]
  if {$branch} {
    set master $leaf_master
    set feed $net
  } else {
    set master [$driver getMaster]
    set feed [[$driver findITerm A] getNet]
  }
  foreach group $groups {
    lassign $group members x y
    set name "clkbuf_far_[incr added]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set group_net [odb::dbNet_create $block "clknet_far_$added"]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach sink $members {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $group_net
    }
    puts [format "post_cts: %s takes %d register(s) of %s %s" $name [llength $members] [$net getName] \
      [expr {$branch ? "off the branch" : "off the leaf"}]]
  }
}

# Pick the registers over the reach from their driver
proc far_registers {driver_x driver_y registers reach} {
  lmap sink $registers {
    if {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y) <= $reach} continue
    set sink
  }
}

# Give far registers a clock buffer of their own
# The tree builder clusters loosely below clock gates and hangs a few registers straight on branch
# nets, so some registers sat 40 to 100 um from their driver, with clock pin slews up to 79 ps at TT
# on the routed wires of P9. A leaf that spreads too far keeps its largest group, and each other
# group gets a sibling of the leaf. On a branch net, every group of registers over 20 um from the
# driver gets a new leaf buffer of the tree's size.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set added 0
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend nets $net
  }
}
foreach net $nets {
  set loads [clock_registers $net]
  if {[llength $loads] == 0} {
    continue
  }
  lassign $loads driver_x driver_y branch registers
  if {$branch} {
    set far [far_registers $driver_x $driver_y $registers $reach]
    if {[llength $far] == 0} {
      continue
    }
    set groups [register_groups $far $reach]
  } else {
    set groups [register_groups $registers $reach]
    if {[llength $groups] < 2} {
      continue
    }
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}}}} $groups]
    set groups [lrange $groups 1 end]
  }
  add_group_buffers $net $branch $groups
}
puts "post_cts: $added buffers added for far registers"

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

# Split registers that legalization left far from their driver
# Legalization moves cells up to 21 um here. On a leaf of P11 it moved the buffer 9 um off the
# middle of its loads, which left two registers 32 um from it, with clock pin slews of 63.5 ps at
# TT. Registers over 20 um from their driver get a buffer as in the far-register step, and the
# check repeats after each legalization.
for {set round 1} {$round <= 3} {incr round} {
  set before $added
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [clock_registers $net]
    if {[llength $loads] == 0} {
      continue
    }
    lassign $loads driver_x driver_y branch registers
    set far [far_registers $driver_x $driver_y $registers $reach]
    if {[llength $far]} {
      add_group_buffers $net $branch [register_groups $far $reach]
    }
  }
  puts "post_cts: round $round of the reach check added [expr {$added - $before}] buffers"
  if {$added == $before} {
    break
  }
  detailed_placement
  check_placement -verbose
  global_connect
}

# Report the farthest register from its driver
set farthest 0
set farthest_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [clock_registers $net]
  if {[llength $loads] == 0} {
    continue
  }
  lassign $loads driver_x driver_y branch registers
  foreach sink $registers {
    set distance [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_pin "[[[lindex $sink 0] getInst] getName] on [$net getName]"
    }
  }
}
puts [format "post_cts: farthest register %.1f um from its driver (%s)" [expr {double($farthest) / $dbu}] $farthest_pin]

# Report the repaired design
estimate_parasitics -placement
report_clock_tree "post_cts: repaired"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_design_area
