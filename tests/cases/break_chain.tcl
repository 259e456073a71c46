# Broken scan chain

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc next_flop {net} {
  # Follow the net through buffers to the scan input it feeds
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        return [$iterm getInst]
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Cut the scan input of the tenth flop on chain 5
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set position 1} {$position <= 10} {incr position} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    utl::error FLW 910 "break_chain: chain 5 ends after [expr {$position - 1}] flops"
  }
  set net [[$flop findITerm QN] getNet]
}
puts "break_chain: disconnecting SI of [$flop getName], flop 10 of chain 5"
[$flop findITerm SI] disconnect

write_db $::env(SCAN_BROKEN_DB)
