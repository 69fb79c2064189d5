proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

set scripts [file dirname [info script]]
source $scripts/timing_setup.tcl
source $scripts/flat_design.tcl

# INPUTS
# One speed grade, one mode (func or shift) and one corner (ss or ff) a session, since a second corner loaded
# alongside changes the first one's figures. FLAT_SPEED_SDC names the grade's speed file, which has no default.
# FLAT_IDEAL_CLOCKS=1 times a top that has no clock tree yet.
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "ss"}]
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set report_file [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : ""}]
if {$mode ni {func shift}} {
  fail "unknown mode $mode, use func or shift"
}
if {![info exists ::env(FLAT_SPEED_SDC)] || $::env(FLAT_SPEED_SDC) eq ""} {
  fail "FLAT_SPEED_SDC is not set, name a speed file such as constraints/speed_18g.sdc"
}
set speed_sdc $::env(FLAT_SPEED_SDC)
set grade [read_speed_grade $speed_sdc]

# DESIGN
set source [load_flat_design $corner]

# CONSTRAINTS
# The top's constraints of the mode read the grade's periods and bound, which the speed file set above, and
# measure port budgets from the mean clock arrival, which needs the propagated clocks of a built tree.
# FLAT_SDC names other constraints for the mode, for the check's bad inputs.
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/d2d_rx.$mode.sdc"}]
if {![file exists $sdc]} {
  fail "missing constraints $sdc"
}
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# The specification bounds every path between asynchronous clocks by the grade's crossing bound, 0.8 of the
# core period, without clock latency and drops its hold check. Each partition's own constraints do so path by
# path inside it, and the top's constraints do not reach inside the partitions, so the same rule is set here for
# each lane clock.
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_clock [get_clocks rclk$lane]
  set core_clock [get_clocks core_clk]
  set_max_delay $::crossing_bound -ignore_clock_latency -from $lane_clock -to $core_clock
  set_max_delay $::crossing_bound -ignore_clock_latency -from $core_clock -to $lane_clock
  set_false_path -hold -from $lane_clock -to $core_clock
  set_false_path -hold -from $core_clock -to $lane_clock
}

# SCAN FLOPS IN SHIFT
# In the shift mode scan_en holds every scan flop's mux on its scan input, so its D pin captures nothing.
# The kit's Liberty gives the D pin's checks no condition on SE, so the analysis would still time the
# functional inputs into D against scan_clk. The rule is proved from each scan flop's next state in the
# Liberty of this corner (no dependence on D with SE at 1), and applied only to flops whose SE pin is at
# logic 1 in this mode. Checks into SI and every other pin stay.
proc scan_next_state_ignores_d {liberty_files} {
  set proved {}
  foreach file $liberty_files {
    if {[string match *.gz $file]} {
      set stream [open "|gzip -dc $file"]
    } else {
      set stream [open $file]
    }
    set cell ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set cell $name
      } elseif {[string match SDF* $cell] && [regexp {next_state\s*:\s*"([^"]+)"} $line -> next]} {
        set expression [string map {* && + || ! !} $next]
        set ignores 1
        foreach si {0 1} {
          set values {}
          foreach d {0 1} {
            set text [string map [list SE 1 SI $si D $d] $expression]
            if {![regexp {^[01()!&| ]+$} $text]} {
              fail "cannot evaluate the next state of $cell: $next"
            }
            lappend values [expr $text]
          }
          if {[lindex $values 0] != [lindex $values 1]} {
            set ignores 0
          }
        }
        dict set proved $cell $ignores
      }
    }
    close $stream
  }
  return $proved
}

# CLOCK GATES IN SHIFT
# With scan_en at 1 on its test enable, the kit's clock gate passes no rising edge in OpenSTA, which left the
# registers behind every gate untimed (25,856 of the 33,048 scan flops). The constant goes to the scan flops'
# SE pins instead, where it selects the scan input as before, and the gates' enables stay free, so that
# scan_clk passes every gate. Every scan input must then be timed.
if {$mode eq "shift" && [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports scan_en]]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
  set timed [llength [find_timing_paths -path_delay min -to $scan_inputs -group_path_count [llength $scan_inputs] \
    -endpoint_path_count 1]]
  if {$timed != [llength $scan_inputs]} {
    fail "only $timed of [llength $scan_inputs] scan inputs are timed in the shift mode"
  }
  puts "Shift mode: all $timed scan inputs are timed"
}

if {$mode eq "shift"} {
  set proved [scan_next_state_ignores_d [corner_liberty $corner]]
  set d_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set master [get_property $cell ref_name]
    if {![dict exists $proved $master]} {
      fail "no next state for scan flop $master in the Liberty of [string toupper $corner]"
    }
    if {![dict get $proved $master]} {
      fail "the next state of $master depends on D with SE at 1"
    }
    set se [get_pins -quiet [get_full_name $cell]/SE]
    if {$se eq "" || [sta::pin_sim_logic_value $se] ne "1"} continue
    lappend d_pins [get_pins [get_full_name $cell]/D]
  }
  if {![llength $d_pins]} {
    fail "no scan flop has SE at 1 in the shift mode"
  }
  set_false_path -to $d_pins
  puts "Shift mode: checks into D left out at [llength $d_pins] scan flops whose SE is at 1"
}

# SLACK
set figures {}
foreach side {max min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    fail "no $side path is timed"
  }
  set endpoint [get_full_name [[lindex $ends 0] pin]]
  dict set figures $side [list $worst $total $endpoint]
}

# REPORT
set clocks [expr {$ideal ? "IDEAL clocks, the top has no tree yet" : "propagated clocks"}]
lassign [dict get $figures max] setup_worst setup_total setup_endpoint
lassign [dict get $figures min] hold_worst hold_total hold_endpoint
set summary [list \
  "Flat timing of d2d_rx at grade $grade, mode $mode, corner [string toupper $corner], $clocks" \
  "Speed file $speed_sdc: core_clk $::core_period ps, rclk $::lane_period ps, crossing bound $::crossing_bound ps" \
  "Constraints $sdc" \
  "Source: $source" \
  [format "%-6s %-6s %-6s %12s %12s %12s %12s" grade mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"] \
  [format "%-6s %-6s %-6s %12.1f %12.1f %12.1f %12.1f" $grade $mode [string toupper $corner] $setup_worst $setup_total \
    $hold_worst $hold_total] \
  "Worst setup path ends at $setup_endpoint" \
  "Worst hold path ends at $hold_endpoint"]
puts [join $summary "\n"]

if {$report_file ne ""} {
  set stream [open $report_file w]
  puts $stream [join $summary "\n"]
  puts $stream ""
  close $stream
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
}

set failures {}
if {$setup_worst < 0} {
  lappend failures [format "setup slack %.1f ps" $setup_worst]
}
if {$hold_worst < 0} {
  lappend failures [format "hold slack %.1f ps" $hold_worst]
}
if {[llength $failures]} {
  puts "FLAT FAIL: negative [join $failures { and }] in $mode at [string toupper $corner], grade $grade"
  exit 1
}
puts "FLAT PASS in $mode at [string toupper $corner], grade $grade"
