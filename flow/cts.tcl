# Clock tree preparation

set block [ord::get_db_block]

# Connect the supplies of the buffers that placement repair added
global_connect

# Buffer the scan enable
# The constraints hold scan_en at 0, so placement repair left its 9,700 loads on the port. Lift
# the case analysis for one repair pass; the shift mode needs a buffered enable.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "cts: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins after repair"

# Size up the clock gates
# The clock gate wrapper holds the smallest gate, which drives up to 44 registers with slews far
# over the clock limit. The tree builder does not size gates, so swap them for a strong one here.
set gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx\d+_ASAP7_75t_[LR]$} [[$inst getMaster] getName]] && [$inst getMaster] ne $gate} {
    $inst swapMaster $gate
    incr swapped
  }
}
puts "cts: $swapped clock gates sized up to [$gate getName]"

# Take the SRAM clock pins off their clock nets
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers.
# post_cts.tcl hangs each macro back on a register leaf of the built tree.
set ::macro_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
