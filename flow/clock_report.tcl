# Clock tree figures

proc clock_pin_figures {pin} {
  # Give the latest rising arrival at a clock pin for each clock and corner, in ps
  set figures {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $figures $clock $corner] || $arrival > [dict get $figures $clock $corner]} {
      dict set figures $clock $corner $arrival
    }
  }
  $paths finish
  return $figures
}

proc report_clock_tree {title} {
  # Report latency and spread at registers and macros, and the worst clock pin slew
  puts "== $title"
  sta::worst_slack_cmd max
  set registers {}
  set macros {}
  set slew_worst 0.0
  set slew_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macros" : "registers"}]
    dict for {clock corners} [clock_pin_figures $pin] {
      dict for {corner arrival} $corners {
        dict lappend $kind "$clock $corner" $arrival
      }
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
  foreach kind {registers macros} {
    dict for {key values} [set $kind] {
      set sorted [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock: %-9s %-18s %5d pins latency min %6.1f mean %6.1f max %6.1f ps, spread %5.1f ps" \
        $kind $key [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
  }
  puts [format "clock: worst clock pin slew %.1f ps at %s" $slew_worst $slew_pin]
}
