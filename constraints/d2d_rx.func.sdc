# CLOCKS
create_clock -name core_clk -period $::core_period [get_ports core_clk]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name rclk$lane -period $::lane_period [get_ports rclk$lane]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The test clock muxes pass the functional clocks and the scan path is deselected
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The partitions' views carry scan_clk arcs for the shift mode. Behind their test clock muxes no register
# sees scan_clk in this mode, and the chiplet holds it low.
set_case_analysis 0 [get_ports scan_clk]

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

# PHY
foreach lane {0 1 2 3 4 5 6 7} {
    set phy [get_ports [list phy${lane}_valid phy${lane}_word[*]]]
    set outside [at_mean_arrival rclk$lane]
    set_input_delay {*}$outside -max 400 $phy
    set_input_delay {*}$outside -min 0 $phy
}

# MESH STOP
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 [get_ports mesh_credit[*]]
set_input_delay {*}$outside -min 0 [get_ports mesh_credit[*]]
set_output_delay {*}$outside -max 650 [get_ports {mesh_valid mesh_line[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mesh_valid mesh_line[*]}]

# TRANSMIT BRIDGE
set_output_delay {*}$outside -max 450 [get_ports txb_*]
set_output_delay {*}$outside -min 0 [get_ports txb_*]

# SCAN PORTS
# In this mode each chain end is an ordinary register of its clock. Chain 2N runs through lane N's rclk
# side and every other chain through core_clk registers. At the block's edge the chains meet the chiplet's
# test wiring, not a timed interface, and 100 ps outside keeps the runs from the west edge to the far
# partitions inside the cycle of these clocks.
foreach lane {0 1 2 3 4 5 6 7} {
    set outside [at_mean_arrival rclk$lane]
    set chain [expr {2 * $lane}]
    set_input_delay {*}$outside -max 100 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 100 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

set outside [at_mean_arrival core_clk]
foreach chain {1 3 5 7 9 11 13 15 16 17 18 19} {
    set_input_delay {*}$outside -max 100 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 100 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# RESETS
# Both resets are asserted asynchronously and released through reset synchronizers on every clock,
# so their paths get a bound for the assertion and no hold check
set resets [get_ports {core_rst_n lane*_rst_n}]
set_max_delay $::crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
