# Functional mode
set core_period 1250
set reg_period 5000
source [file join [file dirname [info script]] common.sdc]

# Test controls
# Functional operation holds test mode low, which selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# Scan stays idle in functional operation, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Clock crossings
# The clocks are asynchronous in functional operation, so hold between them has no meaning. The test modes
# pulse both clocks from one tester waveform and time this hold.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold has no meaning between asynchronous clocks, in this direction either.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Candidate port
set_input_delay {*}$core_outside -max 500 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports cand_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cand_ready]

# Window port
set_input_delay {*}$core_outside -max 650 [get_ports {win_valid win_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {win_valid win_data[*]}]
set_output_delay {*}$core_outside -max 650 [get_ports win_ready]
set_output_delay {*}$core_outside -min 0 [get_ports win_ready]

# Result port
set_input_delay {*}$core_outside -max 560 [get_ports mv_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mv_ready]
set_output_delay {*}$core_outside -max 560 [get_ports {mv_valid mv_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {mv_valid mv_data[*]}]

# Register port
set_input_delay {*}$reg_outside -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# Functional operation never shifts, so the scan ports get all but 100 ps of the period. This keeps the chain ends timed.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 100 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 100 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$reg_outside -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]
