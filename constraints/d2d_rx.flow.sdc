# The flow closes at the 18 Gb/s grade, and the 16 Gb/s grade is signed off on the same layout.
source constraints/speed_18g.sdc
source constraints/d2d_rx.func.sdc

# FLOW ONLY
# The test inputs are left free and the test clock is defined, so that the flow times both modes in one
# session and repairs hold on the shift paths too. The tree builder then also drives the test clock's
# branch up to the test clock mux and the partitions' scan_clk pins.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Behind the test clock muxes a register sees either scan_clk or its functional clock, never both.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rclk*}]

# Every port gets its shift budget beside the functional one, as in the shift constraints.
set shift_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] phy*_valid phy*_word[*] mesh_credit[*]}]
set shift_outputs [get_ports {scan_out[*] mesh_valid mesh_line[*] txb_*}]
set_input_delay {*}$shift_clock -max 4000 -add_delay $shift_inputs
set_input_delay {*}$shift_clock -min 0 -add_delay $shift_inputs
set_output_delay {*}$shift_clock -max 4000 -add_delay $shift_outputs
set_output_delay {*}$shift_clock -min 0 -add_delay $shift_outputs

# The top's own chains 16 to 19 start at the top's registers, which scan_clk reaches through the top's test
# clock mux and tree 60 to 90 ps after the partitions' registers at the slow corner. Flat timing of the
# block counts the shift budget from the mean arrival over both levels' registers, which lies that much
# earlier, so the flow repairs hold at these chain heads against a budget 80 ps earlier than the top's.
set_input_delay {*}$shift_clock -min -80 -add_delay [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]

# The partitions' views carry the lane clock's insertion of about 250 ps into the hold arcs of the PHY pins,
# while the PHY budget counts from the lane registers' clock. The flow does not pad the 648 PHY inputs for
# that difference, and sign-off keeps the check.
set_false_path -hold -from [get_ports {phy*_valid phy*_word[*]}]
