# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set track_pitch 0.048
set stack_gap [expr {20 * $track_pitch}]

proc macros_of {master pattern} {
  # Find the macros of one master whose name matches, ordered by bank
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern $name]} {
      continue
    }
    set bank 0
    regexp {\[(\d+)\\?\]} $name -> bank
    lappend found [list $bank $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Collect the macros
set sas [macros_of fakeram_256x64 *sas*]
set stacks [dict create \
  desc [macros_of fakeram_256x64 *desc*] \
  next [macros_of fakeram7_256x32 *next*] \
  tail [macros_of fakeram7_2048x39 *tail*] \
  head [macros_of fakeram7_2048x39 *head*] \
  state [macros_of fakeram7_2048x39 *state*] \
  sas_west [lrange $sas 0 3] \
  sas_east [lrange $sas 4 7]]
set elig [macros_of fakeregfile_128x64 *elig*]
dict for {name members} $stacks {
  puts "macros: $name [llength $members]: [lmap inst $members {$inst getName}]"
}
set expected {desc 4 next 4 tail 1 head 1 state 1 sas_west 4 sas_east 4}
dict for {name count} $expected {
  if {[llength [dict get $stacks $name]] != $count} {
    utl::error FLW 910 "macros: found [llength [dict get $stacks $name]] $name macros, expected $count"
  }
}
if {[llength $elig] != 1} {
  utl::error FLW 911 "macros: found [llength $elig] eligibility regfiles, expected 1"
}

# Columns from west to east: channels with their planned widths, stacks with orientation
set columns {
  channel west_strip 15
  stack desc R0
  stack next MY
  channel queue 24
  stack tail R0
  stack head MY
  channel arbitration 30
  stack state R0
  channel connection 28
  stack sas_west MY
  channel command 16
  stack sas_east R0
  channel east_strip 15
}

# Scale the channels to the core, none under 15 um
set macro_width 0.0
foreach {kind name value} $columns {
  if {$kind eq "stack"} {
    set inst [lindex [dict get $stacks $name] 0]
    set macro_width [expr {$macro_width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
}
set free [expr {$core_x1 - $core_x0 - $macro_width}]
set clamped {}
while 1 {
  set planned 0.0
  set fixed 0.0
  foreach {kind name value} $columns {
    if {$kind ne "channel"} continue
    if {[dict exists $clamped $name]} {
      set fixed [expr {$fixed + 15.0}]
    } else {
      set planned [expr {$planned + $value}]
    }
  }
  set scale [expr {($free - $fixed) / $planned}]
  set changed 0
  foreach {kind name value} $columns {
    if {$kind eq "channel" && ![dict exists $clamped $name] && $value * $scale < 15.0} {
      dict set clamped $name 1
      set changed 1
    }
  }
  if {!$changed} break
  if {[dict size $clamped] == 6} {
    utl::error FLW 912 "macros: core too narrow for 15 um channels ($free um left beside the macros)"
  }
}
puts [format "macros: %.2f um of channels beside %.2f um of macros, channels scaled by %.3f" \
  $free $macro_width $scale]

# Place the stacks against the north edge
# A stack after a channel starts on the site grid; back-to-back stacks abut.
set x $core_x0
set channel_x {}
foreach {kind name value} $columns {
  if {$kind eq "channel"} {
    if {$name eq "east_strip"} {
      set width [expr {$core_x1 - $x}]
    } elseif {[dict exists $clamped $name]} {
      set width [expr {ceil(15.0 / $site_width) * $site_width}]
    } else {
      set width [expr {$value * $scale}]
    }
    set end [snap [expr {$x + $width}] $site_width $core_x0]
    if {$end - $x < 15.0 - 1e-6} {
      set end [expr {$end + $site_width}]
    }
    dict set channel_x $name [list $x $end]
    puts [format "macros: channel %-12s %7.3f um at x %7.3f" $name [expr {$end - $x}] $x]
    set x $end
    continue
  }
  set members [dict get $stacks $name]
  set width [expr {double([[[lindex $members 0] getMaster] getWidth]) / $dbu}]
  set height [expr {double([[[lindex $members 0] getMaster] getHeight]) / $dbu}]
  set y [snap [expr {$core_y1 - $height}] $track_pitch]
  foreach inst $members {
    $inst setOrient $value
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %s at %8.3f %8.3f" [$inst getName] $value $x $y]

    # Leave a gap of 20 M4 tracks under every macro but the last of a stack, and block it.
    # rd_out[0] sits 0.048 um above the lower edge on M4, so an abutting macro's obstruction
    # leaves its wire no legal spacing.
    if {$inst ne [lindex $members end]} {
      odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round(($y - $stack_gap) * $dbu)}] \
        [expr {round(($x + $width) * $dbu)}] [expr {round($y * $dbu)}]
      set y [expr {$y - $stack_gap}]
    }
    set y [expr {$y - $height}]
  }
  set x [expr {$x + $width}]
}
if {$x > $core_x1 + 1e-6} {
  utl::error FLW 913 "macros: columns end at x $x, beyond the core at $core_x1"
}

# Put the eligibility regfile against the south edge below the arbitration channel
set inst [lindex $elig 0]
lassign [dict get $channel_x arbitration] left right
set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
set x [snap [expr {($left + $right - $width) / 2}] $site_width $core_x0]
set y [expr {ceil($core_y0 / $track_pitch - 1e-6) * $track_pitch}]
$inst setOrient R0
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$inst setPlacementStatus FIRM
puts [format "macros: %-40s R0 at %8.3f %8.3f" [$inst getName] $x $y]

# Block row pieces too short for a tap beside each macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {west east} {
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set limit [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      if {$side eq "west" && [$other_box xMax] <= $edge} {
        set limit [expr {max($limit, [$other_box xMax])}]
      }
      if {$side eq "east" && [$other_box xMin] >= $edge} {
        set limit [expr {min($limit, [$other_box xMin])}]
      }
    }
    set gap [expr {abs($edge - $limit)}]
    if {$gap > 0 && $gap < 14 * $dbu} {
      set x0 [expr {min($edge, $limit)}]
      set x1 [expr {max($edge, $limit)}]
      odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
      incr blocked
      puts [format "macros: blocked a %.3f um gap %s of %s" [expr {double($gap) / $dbu}] $side [$inst getName]]
    }
  }
}
puts "macros: [llength $macros] macros placed, $blocked short row pieces blocked"
