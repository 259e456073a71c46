# Functional ECO: read the merged netlist into a database

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(MERGED_NETLIST)
link_design $::env(DESIGN_NAME)
write_db $::env(MERGED_DB)
puts "r12_netlist: [llength [[ord::get_db_block] getInsts]] cells written to $::env(MERGED_DB)"
