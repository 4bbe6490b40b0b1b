# Clocks and environment shared by every mode

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Derates
# Late cell delays carry 5% OCV and 4% aging, which at the fast corner lands on the capture clock for hold.
set_timing_derate -late -cell_delay 1.09
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
# The SRAM masters have a typical view only, so their arcs get another 10% each way.
set_timing_derate -late -cell_delay 1.19 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Resets
# Both resets assert asynchronously and are released by their synchronizers, so the ports only need a bound on their delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Hold at the synchronizers is not a concern for an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Snapshot handshake
# The clocks are asynchronous. Request and acknowledge pass through two-flop synchronizers and the table is
# held while the acknowledge is high, so each direction gets a bound of one core period instead of a timed path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Register table and acknowledge into the core, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
