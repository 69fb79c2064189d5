proc fail {message} {
  puts "GRAY FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] timing_setup.tcl]

# INPUTS
# The partition's routed database, its SPEF (empty to extract or estimate from the database), the corner and
# the grade's speed file, which has no default.
foreach name {GRAY_ODB GRAY_SPEED_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(GRAY_ODB)
set spef [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]
set corner [expr {[info exists ::env(GRAY_CORNER)] ? $::env(GRAY_CORNER) : "ss"}]
set speed_sdc $::env(GRAY_SPEED_SDC)
set grade [read_speed_grade $speed_sdc]

# LIMITS
# The skew limit is the same at every grade. Each bit's delay stays under the grade's crossing bound.
set max_skew 200.0
set max_delay $::crossing_bound

# DESIGN
if {![file exists $odb]} {
  fail "missing database $odb"
}
read_db $odb
read_corner_liberty $corner

# CLOCKS
# Only arrivals are read here, so both clocks get the grade's core period and the timer needs no common
# multiple. No crossing exception is set, so that the early paths, which the mode constraints leave out, are
# timed too.
create_clock -name rclk -period $::core_period [get_ports rclk]
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rclk core_clk}]
set_propagated_clock [all_clocks]
set_ocv_derates
set parasitics [load_parasitics $spef]

# BUSES
# Each bus is found from the first stage of its synchronizer, and each bit's launch register is the one
# register of the other clock in that stage's fan-in.
proc register_names {clock} {
  set names [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

set buses {
  {write_pointer rclk core_clk u_fifo.u_write_pointer_sync.first_stage*}
  {read_pointer core_clk rclk u_fifo.u_read_pointer_sync.first_stage*}
  {overflow_count rclk core_clk u_overflow_sync.u_count_sync.first_stage* 2}
}

set rows {}
set failures {}
foreach bus $buses {
  lassign $bus name launch_clock capture_clock pattern width
  if {$width eq ""} {
    set width 5
  }
  set launch_registers [register_names $launch_clock]
  set capture_registers [register_names $capture_clock]
  set stages [lsort -dictionary [lmap cell [get_cells $pattern] {get_full_name $cell}]]
  if {[llength $stages] != $width} {
    fail "$name: [llength $stages] first-stage registers match $pattern, $width expected"
  }

  set late_delays {}
  set early_delays {}
  foreach stage $stages {
    if {![dict exists $capture_registers $stage]} {
      fail "$name: $stage is not clocked by $capture_clock"
    }
    set data_pin [get_pins $stage/D]
    set launches {}
    foreach cell [get_fanin -to $data_pin -flat -startpoints_only -only_cells] {
      if {[dict exists $launch_registers [get_full_name $cell]]} {
        lappend launches [get_full_name $cell]
      }
    }
    if {[llength $launches] != 1} {
      fail "$name: $stage has [llength $launches] launch registers on $launch_clock in its fan-in"
    }
    set launch [lindex $launches 0]
    set clock_pin [get_pins $launch/CLK]

    # Delay from the launch register's clock pin to the stage's D pin, over both edges at D
    set delays {}
    foreach side {min max} {
      set clock_time [clock_arrival $clock_pin $launch_clock $side]
      if {$clock_time eq ""} {
        fail "$name: no $side clock arrival at [get_full_name $clock_pin]"
      }
      foreach edge {rise fall} {
        set ends [find_timing_paths -from $clock_pin -${edge}_to $data_pin -path_delay $side]
        if {[llength $ends] != 1} {
          fail "$name: no $side path from [get_full_name $clock_pin] to a $edge at $stage/D"
        }
        dict lappend delays $side [expr {[[[lindex $ends 0] path] arrival] * 1e12 - $clock_time}]
      }
    }
    set early [tcl::mathfunc::min {*}[dict get $delays min]]
    set late [tcl::mathfunc::max {*}[dict get $delays max]]
    lappend early_delays $early
    lappend late_delays $late
    lappend rows [list $name $launch $stage $early $late]
  }

  # Skew counts the earliest bit against the latest, so it covers rise against fall too.
  set skew [expr {[tcl::mathfunc::max {*}$late_delays] - [tcl::mathfunc::min {*}$early_delays]}]
  set delay [tcl::mathfunc::max {*}$late_delays]
  dict set summary $name [list $skew $delay]
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.1f ps is over %.0f ps" $name $skew $max_skew]
  }
  if {$delay >= $max_delay} {
    lappend failures [format "%s delay %.1f ps is not under %s ps" $name $delay $max_delay]
  }
}

# REPORT
puts "Gray pointer buses of [[ord::get_db_block] getName] at grade $grade, [string toupper $corner], $parasitics"
puts "Speed file $speed_sdc: crossing bound $::crossing_bound ps"
puts [format "%-14s %-44s %-52s %9s %9s" bus launch "first stage" "early ps" "late ps"]
foreach row $rows {
  lassign $row name launch stage early late
  puts [format "%-14s %-44s %-52s %9.1f %9.1f" $name $launch $stage $early $late]
}
puts ""
puts [format "%-6s %-6s %-14s %12s %12s %12s %14s" grade corner bus "skew ps" "limit ps" "delay ps" "limit ps"]
dict for {name figures} $summary {
  lassign $figures skew delay
  puts [format "%-6s %-6s %-14s %12.1f %12.0f %12.1f %14s" $grade [string toupper $corner] $name $skew $max_skew \
    $delay "under $max_delay"]
}
puts "The partition is placed eight times, so these [llength $buses] buses stand for all [expr {8 * [llength $buses]}] of the block."

if {[llength $failures]} {
  foreach failure $failures {
    puts "GRAY FAIL: $failure at grade $grade, [string toupper $corner]"
  }
  exit 1
}
puts "GRAY PASS at grade $grade, [string toupper $corner]"
