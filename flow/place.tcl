# Placement repair

# Repair setup on the buffered netlist, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp

# Report the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# Connect the supplies of the buffers that repair added
global_connect
