# Read-back of the hand-off views

set views $::env(VIEWS_DIR)
set job $::env(READ_JOB)

proc progress {text} {
  puts "read_views: $text"
}

proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc clock_names {} {
  return [lsort [lmap clock [all_clocks] {get_name $clock}]]
}

# Print the first path of a timing report
proc report_path {label args} {
  set file $::env(OBJECTS_DIR)/read_views_path.txt
  report_checks {*}$args -sort_by_slack -group_path_count 1 -digits 1 > $file
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set slack ""
  foreach line $lines {
    if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> key point]} {
      set $key $point
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value state]} {
      set slack "$value ps ($state)"
      break
    }
  }
  if {$slack eq ""} {
    error "read_views: no path reported for $label"
  }
  progress "$label: $Startpoint -> $Endpoint, slack $slack"
}

# Count the instances of a linked netlist
proc count_instances {name} {
  set block [ord::get_db_block]
  set macros 0
  set physical 0
  set instances [$block getInsts]
  foreach inst $instances {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr physical
    }
  }
  set inputs 0
  set outputs 0
  set supplies 0
  foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
      POWER - GROUND { incr supplies; continue }
    }
    switch [$bterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  progress "$name: [llength $instances] instances, $macros macros, $physical tap, fill and decap cells;\
    ports $inputs in, $outputs out, $supplies supply"
  return [list [llength $instances] $physical]
}

# Routed netlist with the kit's SS Liberty, the func constraints and the parasitics
if {$job eq "netlist"} {
  read_kit_lefs
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views/conn_sched.v
  link_design conn_sched
  lassign [count_instances conn_sched.v] instances physical
  if {$physical != 0} {
    error "read_views: conn_sched.v holds $physical physical-only cells"
  }
  read_sdc $views/conn_sched_func.sdc
  progress "conn_sched_func.sdc: clocks [clock_names]"
  read_spef $views/conn_sched.spef
  progress "conn_sched.spef: read at SS"
  report_path "func setup at SS" -path_delay max
  exit
}

# Netlist with supply pins, with the shift constraints
if {$job eq "power"} {
  read_kit_lefs
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views/conn_sched_pg.v
  link_design conn_sched
  lassign [count_instances conn_sched_pg.v] instances physical
  if {$physical == 0} {
    error "read_views: conn_sched_pg.v holds no tap, fill or decap cell"
  }
  set block [ord::get_db_block]
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      error "read_views: conn_sched_pg.v has no net $supply"
    }
    progress "conn_sched_pg.v: $supply reaches [llength [$net getITerms]] pins"
  }
  read_sdc $views/conn_sched_shift.sdc
  progress "conn_sched_shift.sdc: clocks [clock_names]"
  read_spef $views/conn_sched.spef
  report_path "shift setup at SS" -path_delay max
  exit
}

# One timing model with the abstract, instantiated in a wrapper
# Only one model is read in each session: with several corners loaded, OpenSTA mixed the corners'
# clock tree paths and gave the FF model a hold slack 100 ps too small.
set corner $::env(READ_CORNER)
set found [glob -nocomplain $views/conn_sched_${corner}_*.lib]
if {[llength $found] != 1} {
  error "read_views: expected one model for corner $corner, found [llength $found]"
}
set path [lindex $found 0]
read_liberty $path
set source [open $path]
set text [read $source]
close $source
regexp {library \((\S+)\)} $text -> library
regexp {operating_conditions \((\S+)\)} $text -> conditions
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
progress "[file tail $path]: library $library, conditions $conditions ($voltage V, $temperature C)"

# Report the clock tree paths inside the model
foreach clock {core_clk link_clk reg_clk} {
  set first [string first "pin(\"$clock\")" $text]
  set group [string range $text $first [expr {$first + 1000}]]
  if {$first < 0
      || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $group -> early]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $group -> late]} {
    error "read_views: no clock tree path for $clock in [file tail $path]"
  }
  progress "[file tail $path]: $clock tree [format %.1f $early] to [format %.1f $late] ps (rise)"
  dict set latency $clock [expr {($early + $late) / 2}]
}

read_lef $::env(TECH_LEF)
read_lef $views/conn_sched.lef
set master [[ord::get_db] findMaster conn_sched]
if {$master eq "NULL"} {
  error "read_views: conn_sched.lef has no macro conn_sched"
}
set pins 0
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    incr pins
  }
}
progress "conn_sched.lef: macro conn_sched [ord::dbu_to_microns [$master getWidth]] x\
  [ord::dbu_to_microns [$master getHeight]] um, $pins signal pins, supplies [lsort $supplies]"

# Write a wrapper with the ports of the routed netlist
set source [open $views/conn_sched.v]
set text [read $source]
close $source
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text]
set ports {}
set lines {}
set connections {}
set bits 0
foreach {line direction range name} $declarations {
  lappend ports $name
  lappend lines "  $direction $range$name;"
  lappend connections ".$name\($name\)"
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    incr bits [expr {abs($high - $low) + 1}]
  } else {
    incr bits
  }
}
if {$bits != $pins} {
  error "read_views: conn_sched.v has $bits port bits, conn_sched.lef $pins signal pins"
}
set wrapper $::env(OBJECTS_DIR)/conn_sched_wrapper.v
set copy [open $wrapper w]
puts $copy "module conn_sched_wrapper ([join $ports {, }]);"
puts $copy [join $lines "\n"]
puts $copy "  conn_sched u_block ([join $connections {, }]);"
puts $copy "endmodule"
close $copy
read_verilog $wrapper
link_design conn_sched_wrapper
set block [ord::get_db_block]
progress "wrapper: [llength [$block getInsts]] instance of conn_sched from $library, [llength [$block getBTerms]] ports"

# Time the west ports at their budgets
# The budgets count from the mean clock arrival at the registers, so the chip's own registers
# are taken to be clocked at the middle of the model's clock tree path.
set middle [dict get $latency core_clk]
create_clock -name core_clk -period 1212 [get_ports core_clk]
set_propagated_clock [all_clocks]
set west_inputs [get_ports {desc_in_data[*] desc_in_valid disp_ready}]
set west_outputs [get_ports {disp_data[*] disp_valid desc_in_ready}]
set_input_delay -clock core_clk -max [expr {$middle + 485}] $west_inputs
set_input_delay -clock core_clk -min $middle $west_inputs
set_output_delay -clock core_clk -max [expr {485 - $middle}] $west_outputs
set_output_delay -clock core_clk -min [expr {-$middle}] $west_outputs
report_path "model $corner setup, west ports at 485 ps" -path_delay max
report_path "model $corner hold, west ports at 0 ps" -path_delay min
