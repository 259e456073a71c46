# Floorplan outline

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)

# Sum the scan netlist's area, each plain flop at the size of its SDFH twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the target utilization and aspect ratio
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2 + macros %.1f um2 = %.1f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: core %.1f um2 at %.0f%% -> %.3f x %.3f um (%.3f to 1), %.1f%% used" \
  $core_area [expr {$utilization * 100}] $core_width $core_height \
  [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the die at the same aspect ratio with a margin of eight rows
set margin_y [expr {8 * $row_height}]
set margin_x [expr {round($margin_y * $aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.3f x %.3f um (%.4f to 1), margins %.3f and %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $margin_x $margin_y]

# Take the outline from the settings once it is fixed
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set fixed [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "floorplan: fixed outline die {%s} core {%s}, %.1f%% used" $::env(DIE_AREA) $::env(CORE_AREA) $fixed]
} else {
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  puts "floorplan: die {$::env(DIE_AREA)} core {$::env(CORE_AREA)}"
}
