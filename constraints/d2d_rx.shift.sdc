# CLOCKS
# The functional clocks are left undefined, so only the partitions' scan_clk arcs are timed.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every register is clocked by scan_clk through the test clock muxes and shifts its chain
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The partitions' views also carry their functional clock arcs. Behind the test clock muxes no register sees
# a functional clock in this mode, so those ports are held low here.
set_case_analysis 0 [get_ports {core_clk rclk*}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macro has a typical view only, so it takes twice the derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# In this mode every register of both levels shifts on scan_clk, and every port gets 40 % of the shift cycle
# outside, as in the partition's own shift constraints.
set shift_clock [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] phy*_valid phy*_word[*] mesh_credit[*]}]
set outputs [get_ports {scan_out[*] mesh_valid mesh_line[*] txb_*}]
set_input_delay {*}$shift_clock -max 4000 $inputs
set_input_delay {*}$shift_clock -min 0 $inputs
set_output_delay {*}$shift_clock -max 4000 $outputs
set_output_delay {*}$shift_clock -min 0 $outputs

# RESETS
# Both resets are asserted asynchronously and released through reset synchronizers,
# so their paths get a bound for the assertion and no hold check
set resets [get_ports {core_rst_n lane*_rst_n}]
set_max_delay $::crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
