# Floorplan and scan check

set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL setting $name is missing"
    exit 1
  }
  return $::env($name)
}

# Stacked macros keep a blocked gap of 20 M4 tracks for the pins at their lower edge
set stack_gap [expr {20 * 0.048}]

proc blocked {x0 y0 x1 y1} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the databases
set results [setting RESULTS_DIR]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
foreach file [list $placed_file $floorplan_file] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL $file does not exist"
    exit 1
  }
}
puts "check_floorplan: placed $placed_file"
puts "check_floorplan: floorplan $floorplan_file"
read_db $placed_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_file
set floorplan_block [[$floorplan getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* [$master getName]]} {
      incr flops
    }
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[microns [$floorplan_core dx]] * [microns [$floorplan_core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: utilization (%.1f + %.1f) / %.1f um2 = %.1f%%" \
  $cell_area $macro_area $core_area $utilization]
if {abs($utilization - 56.0) > 3.0} {
  fail [format "utilization %.1f%% is outside 56%% +-3" $utilization]
}
if {$flops > 0} {
  fail "$flops plain flops at the floorplan: not the scan netlist"
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
puts [format "check_floorplan: die %.3f x %.3f um (%.4f to 1), core %.3f x %.3f um (%.4f to 1)" \
  [microns [$die dx]] [microns [$die dy]] $ratio [microns [$core dx]] [microns [$core dy]] $core_ratio]
if {abs($ratio - 1.2) > 0.01} {
  fail [format "die ratio %.4f is not 1.2 +-0.01" $ratio]
}

# Macros: orientation, channels and edges
set touch 0.05
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "check_floorplan: [llength $macros] macros"
if {[llength $macros] != 20} {
  fail "[llength $macros] macros, expected 20"
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is in [$inst getOrient], not R0 or MY"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  set box [$inst getBBox]
  set edges [list \
    west [microns [expr {[$box xMin] - [$core xMin]}]] \
    east [microns [expr {[$core xMax] - [$box xMax]}]] \
    south [microns [expr {[$box yMin] - [$core yMin]}]] \
    north [microns [expr {[$core yMax] - [$box yMax]}]]]
  foreach {side distance} $edges {
    if {$distance < -0.0005} {
      fail [format "%s lies %.3f um beyond the core's %s edge" $name [expr {-$distance}] $side]
    } elseif {$distance > $touch && $distance < 15.0} {
      fail [format "%s is %.3f um from the core's %s edge: neither touching nor 15 um away" $name $distance $side]
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] >= [$box xMax]} {
      set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
      if {$gap > 0.0005 && $gap < 15.0} {
        fail [format "%.3f um channel between %s and %s" $gap $name [$other getName]]
      }
    }
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] >= [$box yMax]} {
      set gap [microns [expr {[$other_box yMin] - [$box yMax]}]]
      if {abs($gap - $stack_gap) < 0.0005 && [blocked [$box xMin] [$box yMax] [$box xMax] [$other_box yMin]]} {
        continue
      }
      if {$gap > 0.0005 && $gap < 15.0} {
        fail [format "%.3f um gap between %s and %s" $gap $name [$other getName]]
      }
    }
  }
}

# Pins by edge
set expected {
  desc_in_* west disp_* west
  link_cmd_* east link_evt* east
  csr_* south
  scan_* north *_clk north *_rst_n north
}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern edge} $expected {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {$want eq "" || [llength $pins] == 0} {
    fail "port $name has no planned edge or no pin"
    continue
  }
  set box [$bterm getBBox]
  set found ""
  if {[$box xMin] <= [$die xMin]} {
    set found west
  } elseif {[$box xMax] >= [$die xMax]} {
    set found east
  } elseif {[$box yMin] <= [$die yMin]} {
    set found south
  } elseif {[$box yMax] >= [$die yMax]} {
    set found north
  }
  if {$found ne $want} {
    fail "port $name is on the '$found' edge, not $want"
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > 7} {
        fail "port $name has a pin on [[$shape getTechLayer] getName], above M7"
      }
    }
  }
  dict incr counts $found
}
puts "check_floorplan: pins per edge $counts"

# Routing layers in the settings
set tech [[ord::get_db] getTech]
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  set layer [$tech findLayer [setting $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} {
    fail "$name = $::env($name) is above M7"
  }
}
puts "check_floorplan: signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Scan chains
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_loads {net} {
  # Follow a net through buffers and inverters to the SI pins it feeds
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

proc port_driver {net} {
  # Walk back from an output port through buffers and inverters to its flop
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 32} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set tail [port_driver [$output getNet]]
  if {$tail eq ""} {
    fail "scan_out\[$chain\] is not driven by a scan flop"
    continue
  }
  set net [$input getNet]
  set length 0
  set domains {}
  set last ""
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      fail "chain $chain branches or breaks after [llength $lengths] flops ([llength $next] SI loads)"
      break
    }
    set last [lindex $next 0]
    incr length
    dict incr domains [clock_port [[$last findITerm CLK] getNet]]
    if {$last eq $tail || $length > 100000} break
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain breaks at [$last getName]"
      break
    }
  }
  incr chained $length
  lappend lengths $length
  if {$last ne $tail} continue
  if {$length > 600} {
    fail "chain $chain holds $length flops, over 600"
  }
  if {[dict size $domains] != 1} {
    fail "chain $chain crosses clock domains: $domains"
  }
  if {[string match *stage_meta* [$tail getName]]} {
    fail "chain $chain ends on synchronizer first stage [$tail getName]"
  }
  puts [format "check_floorplan: chain %2d %-8s %4d flops, ends on %s" $chain [dict keys $domains] $length [$tail getName]]
}
puts "check_floorplan: $chained of $scan_flops scan flops in chains"
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are in no chain"
}

# Macro legality
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    fail "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$macro getName] lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    fail "macro [$macro getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_floorplan: [llength $macros] macros fixed, inside the core, on grid, apart"

# Supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
puts "check_floorplan: $unconnected unconnected supply pins"
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "supply net $net_name is missing"
  } elseif {[catch {check_power_grid -net $net_name} message]} {
    fail "supply net $net_name: $message"
  }
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
