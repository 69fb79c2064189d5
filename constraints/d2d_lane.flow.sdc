# FUNCTIONAL CONSTRAINTS
# The flow closes at the 18 Gb/s grade, and the 16 Gb/s grade is signed off on the same layout.
source constraints/speed_18g.sdc
source constraints/d2d_lane.func.sdc

# SHIFT PATHS
# The flow times both modes in one session, so the test inputs are left free and shift paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Behind the test clock muxes a register sees either scan_clk or its functional clock, never both.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {rclk core_clk}]

# Every port gets its shift budget beside the functional one, as in the shift constraints.
set shift_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] phy_valid phy_word[*] rel_valid rel_seq[*] rel_flush rel_align stat_clear}]
set shift_outputs [get_ports {scan_out[*] lane_up lane_count[*] lane_head_seq[*] lane_overflow lane_word[*] lane_word_ok lane_status[*]}]
set_input_delay {*}$shift_clock -max 4000 -add_delay $shift_inputs
set_input_delay {*}$shift_clock -min 0 -add_delay $shift_inputs
set_output_delay {*}$shift_clock -max 4000 -add_delay $shift_outputs
set_output_delay {*}$shift_clock -min 0 -add_delay $shift_outputs

# Hold at the chain heads read about 4 ps less on the routed partition than in the flow, and the partition
# keeps 10 ps of its own shift hold for what flat timing loses. The flow therefore repairs the scan inputs
# against a budget 10 ps earlier than the shift constraints give.
set_input_delay {*}$shift_clock -min -10 -add_delay [get_ports {scan_in[*]}]
