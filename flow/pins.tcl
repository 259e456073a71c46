# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

proc ports {args} {
  # List the ports whose names match any pattern
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc span {from to size} {
  return [format "%.3f-%.3f" [expr {$from * $size}] [expr {$to * $size}]]
}

# West edge: descriptor input north of the dispatch bus
set_io_pin_constraint -pin_names [ports desc_in_*] -region left:[span 0.52 0.96 $height]
set_io_pin_constraint -pin_names [ports disp_*] -region left:[span 0.04 0.48 $height]

# East edge: link events north of the command bus
set_io_pin_constraint -pin_names [ports link_evt*] -region right:[span 0.52 0.96 $height]
set_io_pin_constraint -pin_names [ports link_cmd_*] -region right:[span 0.04 0.48 $height]

# South edge: register port
set_io_pin_constraint -pin_names [ports csr_*] -region bottom:[span 0.10 0.90 $width]

# North edge: scan, clocks and resets
set_io_pin_constraint -pin_names [ports scan_* *_clk *_rst_n] -region top:[span 0.05 0.95 $width]

set placed [llength [ports desc_in_* disp_* link_evt* link_cmd_* csr_* scan_* *_clk *_rst_n]]
set total [llength [$block getBTerms]]
puts "pins: $placed of $total ports constrained to their edges"
if {$placed != $total} {
  utl::error FLW 920 "pins: [expr {$total - $placed}] ports belong to no edge"
}
