# Connection scheduler, functional mode

# Clocks
create_clock -name core_clk -period 1212 [get_ports core_clk]
create_clock -name link_clk -period 6666 [get_ports link_clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold scan_en low: the scan multiplexers pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAM macros by 10%, because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]
set reg_outside [at_mean_arrival reg_clk]

# West edge: descriptor input and dispatch
set west_inputs [get_ports {desc_in_valid desc_in_data[*] disp_ready}]
set west_outputs [get_ports {desc_in_ready disp_valid disp_data[*]}]
set_input_delay {*}$core_outside -max 485 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 485 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East edge: connection commands
set command_outputs [get_ports {link_cmd_valid link_cmd_data[*]}]
set_output_delay {*}$core_outside -max 667 $command_outputs
set_output_delay {*}$core_outside -min 0 $command_outputs

# East edge: link events
set_input_delay {*}$link_outside -max 3000 [get_ports {link_evt[*]}]
set_input_delay {*}$link_outside -min 0 [get_ports {link_evt[*]}]

# South edge: register port
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_outside -max 8000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 8000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# Scan ports in functional mode
# Give the scan ports a core-edge budget on their chain's clock, since they carry no function here.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27]}]
set_input_delay {*}$core_outside -max 485 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 485 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$link_outside -max 3000 [get_ports {scan_in[28] scan_in[29]}]
set_input_delay {*}$link_outside -min 0 [get_ports {scan_in[28] scan_in[29]}]
set_output_delay {*}$link_outside -max 3000 [get_ports {scan_out[28] scan_out[29]}]
set_output_delay {*}$link_outside -min 0 [get_ports {scan_out[28] scan_out[29]}]
set_input_delay {*}$reg_outside -max 8000 [get_ports {scan_in[30] scan_in[31]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$reg_outside -max 8000 [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[30] scan_out[31]}]

# Raw resets
# Time each raw reset from its own clock, then bound it to its synchronizer's first stage: the chip
# asserts it asynchronously, so it has no hold check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$link_outside 0 [get_ports link_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set reset_ports [get_ports {core_rst_n link_rst_n reg_rst_n}]
set reset_stages [get_pins {u_core_rst/u_sync/stage_meta*/D u_link_rst/u_sync/stage_meta*/D u_reg_rst/u_sync/stage_meta*/D}]
set_max_delay 1200 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# Crossings into core_clk
set core_stages [get_pins {*u_write_sync/stage_meta*/D u_link_status_sync/stage_meta*/D u_csr/u_request_sync/stage_meta*/D}]
# Bound the event FIFO write pointers, the link reset status and the register request at their synchronizers.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks {link_clk reg_clk}] -to $core_stages
set_false_path -hold -from [get_clocks {link_clk reg_clk}] -to $core_stages
# Bound the event FIFO words, read only behind a synchronized write pointer.
set_max_delay 1200 -ignore_clock_latency -from [get_cells *u_evt/storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_evt/storage*] -to [get_clocks core_clk]
# Bound the register holding words, stable from the synchronized request until the acknowledge.
# Find them as the flops that capture the port's address and data, since synthesis renames some.
set hold_words [get_cells -of_objects [get_fanout -from [get_ports {csr_write csr_addr[*] csr_wdata[*]}] -endpoints_only -flat]]
set_max_delay 1200 -ignore_clock_latency -from $hold_words -to [get_clocks core_clk]
set_false_path -hold -from $hold_words -to [get_clocks core_clk]

# Crossings into link_clk
set link_stages [get_pins {*u_read_sync/stage_meta*/D u_core_status_sync/stage_meta*/D}]
# Bound the event FIFO read pointers and the core reset status at their synchronizers.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks core_clk] -to $link_stages
set_false_path -hold -from [get_clocks core_clk] -to $link_stages

# Crossings into reg_clk
set reg_stages [get_pins {u_csr/u_ack_sync/stage_meta*/D}]
# Bound the register acknowledge at its synchronizer.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks core_clk] -to $reg_stages
set_false_path -hold -from [get_clocks core_clk] -to $reg_stages
# Bound the read data word, stable from the synchronized acknowledge until the request drops.
set_max_delay 1200 -ignore_clock_latency -from [get_cells u_csr/rdata_core*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_csr/rdata_core*] -to [get_clocks reg_clk]
