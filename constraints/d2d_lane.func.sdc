# CLOCKS
create_clock -name rclk -period $::lane_period [get_ports rclk]
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# In functional mode both test clock muxes pass the functional clock, and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
# The timing views for the top are written without a driving cell, because the top adds its own into every arc.
if {![info exists ::views_without_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival rclk]
set core_clock [at_mean_arrival core_clk]

# PHY INTERFACE
set phy_inputs [get_ports {phy_valid phy_word[*]}]
set_input_delay {*}$lane_clock -max 400 $phy_inputs
set_input_delay {*}$lane_clock -min 0 $phy_inputs

# RELEASE AND STATUS INTERFACE
# The release controller sits up to 230 um from a partition. The 500 ps outside share covers about
# 160 ps of repeated wire at 0.7 ps/um, the controller's register and 100 ps of skew between the levels.
set release_inputs [get_ports {rel_valid rel_seq[*] rel_flush rel_align stat_clear}]
set release_outputs [get_ports {lane_up lane_count[*] lane_head_seq[*] lane_overflow lane_word[*] lane_word_ok lane_status[*]}]
set_input_delay {*}$core_clock -max 500 $release_inputs
set_input_delay {*}$core_clock -min 0 $release_inputs
set_output_delay {*}$core_clock -max 500 $release_outputs
set_output_delay {*}$core_clock -min 0 $release_outputs

# SCAN PORTS
# In this mode each chain end carries an ordinary register of its clock, so it gets the release budget.
set_input_delay {*}$lane_clock -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_clock -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[1]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[1]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[1]}]

# RESETS AND LANE NUMBER
# Both resets are asserted asynchronously and reach only the cleared stages of the reset synchronizers.
# The lane number is tied at the top. A bound of half a cycle keeps these nets short, and no hold applies.
set static_inputs [get_ports {lane_rst_n core_rst_n lane_id[*]}]
set_max_delay 500 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

# CLOCK CROSSINGS
proc first_stage_inputs {clock pattern} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The Gray write pointer crosses into its two-flop synchronizer within the specification's bound of 0.8 of the core period.
# Its bit-to-bit skew is measured on the routed layout. Each pointer exception names its launching clock,
# because the flow also times these registers on scan_clk, where the path is an ordinary one and needs
# hold repair.
set write_pointer_sync [first_stage_inputs core_clk {u_fifo.u_write_pointer_sync.first_stage*/D}]
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks rclk] -to $write_pointer_sync

# The Gray read pointer crosses back to the lane clock under the same bound.
set read_pointer_sync [first_stage_inputs rclk {u_fifo.u_read_pointer_sync.first_stage*/D}]
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# Lock state, the toggles of the event synchronizers and the Gray overflow count enter their first
# stages from the lane clock.
set event_sync [concat \
  [first_stage_inputs core_clk {u_locked_sync.first_stage*/D}] \
  [first_stage_inputs core_clk {u_*_sync.u_toggle_sync.first_stage*/D}] \
  [first_stage_inputs core_clk {u_overflow_sync.u_count_sync.first_stage*/D}]]
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to $event_sync
set_false_path -hold -from [get_clocks rclk] -to $event_sync

# FIFO entries are read at least two core edges after the write pointer that covers them has left its
# register, so the data path only needs the same bound as the pointer.
set fifo_entries [get_cells {u_fifo.g_entry*.word*}]
set_max_delay $::crossing_bound -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]
