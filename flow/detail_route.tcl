# Detailed routing preparation

# Fill every row before routing
# Decap cells placed after routing can break spacing to the wires, so the router sees them here.
# Each threshold voltage needs its own fill, since the placer fills by implant.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
puts "detail_route: filling with [join $fill_masters { }]"
filler_placement $fill_masters
check_placement
global_connect
