# Scan insertion

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

proc clock_port {net} {
  # Walk back through buffers, inverters and clock gates to the clock input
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

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
    incr plain
  }
}

# Swap flops after the floorplan and stitch chains after the first global placement. Both are done
# in odb because the platform's scan_replace crashes on ASAP7. SDFH has only QN, so chains invert.
if {$plain > 0} {
  # Swap plain flops for scan flops
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  puts "scan: swapped $swapped flops for SDFH, $left plain flops left"
  if {$left > 0} {
    utl::error FLW 901 "scan: $left flops have no scan twin"
  }

  # Read the constraints again: they named the plain flops, which the swap replaced
  sta::clear_sta
  read_sdc $::env(FLOW_SDC)
} else {
  # Find each chain's last flop: the one that drives its scan_out port
  set ends {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail [port_driver $net]
    if {$tail eq ""} {
      utl::error FLW 905 "scan: scan_out\[$chain\] is not driven by a scan flop"
    }
    dict set ends $tail $chain
  }

  # Collect scan flops by clock domain
  set chains_per_domain {core_clk 28 link_clk 2 reg_clk 2}
  set first_chain {core_clk 0 link_clk 28 reg_clk 30}
  set flops {}
  set tails {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_per_domain $domain]} {
      utl::error FLW 902 "scan: [$inst getName] is clocked from '$domain', not a scan clock"
    }
    if {[dict exists $ends $inst]} {
      dict set tails [dict get $ends $inst] [list $inst $domain]
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
  }

  # Order flops along a serpentine of 10 um bands
  set band [expr {10 * [$block getDbUnitsPerMicron]}]
  dict for {domain count} $chains_per_domain {
    set ordered {}
    foreach entry [dict get $flops $domain] {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    # Cut the order into balanced chains and stitch them
    set total [llength $ordered]
    set start 0
    for {set part 0} {$part < $count} {incr part} {
      set chain [expr {[dict get $first_chain $domain] + $part}]
      set length [expr {($total - $start) / ($count - $part)}]
      set members [lmap entry [lrange $ordered $start [expr {$start + $length - 1}]] {lindex $entry 0}]
      set start [expr {$start + $length}]
      if {![dict exists $tails $chain]} {
        utl::error FLW 903 "scan: no flop ends chain $chain"
      }
      lassign [dict get $tails $chain] tail tail_domain
      if {$tail_domain ne $domain} {
        utl::error FLW 904 "scan: chain $chain ends on [$tail getName] in $tail_domain, not $domain"
      }
      lappend members $tail
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        }
        set previous [$output getNet]
      }
      puts [format "scan: chain %2d %-8s %4d flops, ends on %s" $chain $domain [llength $members] [$tail getName]]
    }
  }
}
