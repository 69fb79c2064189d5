proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

set scripts [file dirname [info script]]
source $scripts/timing_setup.tcl
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]

# DESIGN
# With CLOCK_ODB, and CLOCK_SPEF or an estimate, that level alone in openroad. Without it, the whole block
# flat in sta, from the views that flat_design.tcl reads.
if {[info exists ::env(CLOCK_ODB)] && $::env(CLOCK_ODB) ne ""} {
  if {![file exists $::env(CLOCK_ODB)]} {
    fail "missing database $::env(CLOCK_ODB)"
  }
  read_db $::env(CLOCK_ODB)
  read_corner_liberty $corner
  set flat 0
} else {
  source $scripts/flat_design.tcl
  set source [load_flat_design $corner]
  set flat 1
}

# CLOCKS
# The functional clocks on their ports, driven as the mode constraints drive them, with the test clock muxes
# passing them. Only arrivals are read, and they do not depend on the period, so one run serves both speed
# grades. Every clock gets a period of 1000 ps at either grade, so that the timer needs no common multiple.
set clocks {}
foreach port [get_ports {core_clk rclk*}] {
  set name [get_full_name $port]
  create_clock -name $name -period 1000 $port
  lappend clocks $name
}
if {![llength $clocks]} {
  fail "the design has no core_clk or rclk port"
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clocks]
set_propagated_clock [all_clocks]
set_ocv_derates
if {!$flat} {
  set source [load_parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]]
}

# LIMITS
# Insertion is the latest arrival at a register, and skew the spread of the latest arrivals, both in ps. Means
# take each register midway between its early and late arrival, as the port budgets do.
proc limits {clock} {
  if {$clock eq "core_clk"} {
    return {595 100}
  }
  return {350 80}
}

# ARRIVALS
# Flip-flops of the kit count. The SRAMs' clock pins are listed apart, since the targets name registers.
set failures {}
set rows {}
set macro_rows {}
set level_rows {}
foreach clock [lsort -dictionary $clocks] {
  set arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set time [clock_arrival $pin $clock max]
    if {$time eq ""} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    if {[string match *_ASAP7_75t_* $cell]} {
      set early [clock_arrival $pin $clock min]
      if {$early eq ""} {
        fail "no early arrival of $clock at [get_full_name $pin]"
      }
      lappend arrivals [list $time [get_full_name $pin] [expr {($time + $early) / 2}]]
    } else {
      lappend macro_arrivals $time
    }
  }
  if {![llength $arrivals]} {
    fail "$clock reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  if {$flat && $clock eq "core_clk"} {
    foreach level {top partitions} {
      set times {}
      set middles {}
      foreach arrival $arrivals {
        if {[regexp {^u_lane[0-7]/} [lindex $arrival 1]] == ($level eq "partitions")} {
          lappend times [lindex $arrival 0]
          lappend middles [lindex $arrival 2]
        }
      }
      if {[llength $times]} {
        lappend level_rows [list $level [llength $times] [lindex $times 0] [lindex $times end] \
          [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]]
      }
    }
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  lassign [limits $clock] max_insertion max_skew
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 2}]] / double([llength $arrivals])}]
  lappend rows [list $clock [llength $arrivals] $earliest $latest $mean $skew $max_insertion $max_skew $earliest_pin $latest_pin]
  if {[llength $macro_arrivals]} {
    lappend macro_rows [list $clock [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion %.1f ps at %s is over %d ps" $clock $latest $latest_pin $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.1f ps (%s to %s) is over %d ps" $clock $skew $earliest_pin $latest_pin $max_skew]
  }
}

# PORT REGISTERS
# The mesh stop's and transmit bridge's budgets count from the block's mean core_clk arrival, so the registers
# at those ports must be clocked within 30 ps of it, the share of the inside budget kept for clock offset. As
# in the port budgets, each register counts midway between its early and late arrival.
set port_rows {}
if {$flat} {
  set core_times {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend core_times [expr {([clock_arrival $pin core_clk max] + [clock_arrival $pin core_clk min]) / 2}]
    }
  }
  set block_mean [expr {[tcl::mathop::+ {*}$core_times] / double([llength $core_times])}]
  foreach {group patterns} {"mesh stop" {mesh_*} "transmit bridge" {txb_*}} {
    set registers {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        set found [get_fanout -from $port -endpoints_only -only_cells]
      } else {
        set found [get_fanin -to $port -startpoints_only -only_cells]
      }
      foreach cell $found {
        if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]
            && [llength [get_pins -of_objects $cell -filter "direction == input && is_clock"]] == 1} {
          dict set registers [get_full_name $cell] $cell
        }
      }
    }
    if {![dict size $registers]} {
      fail "no register found at the $group ports"
    }
    set offsets {}
    dict for {name cell} $registers {
      set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
      if {[llength $pin] != 1} {
        fail "register $name has no single clock pin"
      }
      set middle [expr {([clock_arrival $pin core_clk max] + [clock_arrival $pin core_clk min]) / 2}]
      lappend offsets [list [expr {$middle - $block_mean}] $name]
    }
    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] earliest earliest_name
    lassign [lindex $offsets end] latest latest_name
    lappend port_rows [list $group [llength $offsets] $earliest $latest]
    foreach {offset name} [list $earliest $earliest_name $latest $latest_name] {
      if {abs($offset) > 30} {
        lappend failures [format "%s port register %s is %.1f ps from the block's mean core_clk arrival, over 30 ps" \
          $group $name $offset]
      }
    }
  }
}

# REPORT
set level "the whole block, flat"
if {!$flat} {
  set level "[[ord::get_db_block] getName] alone, from its own clock pins"
}
puts "Clock arrivals at [string toupper $corner] with 5 % OCV, $level, the same at both speed grades"
puts "Source: $source"
puts [format "%-10s %9s %12s %12s %9s %9s %14s %9s" clock registers "earliest ps" "latest ps" "mean ps" "skew ps" "insertion max" "skew max"]
foreach row $rows {
  puts [format "%-10s %9d %12.1f %12.1f %9.1f %9.1f %14d %9d" {*}[lrange $row 0 7]]
}
foreach row $macro_rows {
  puts [format "%-10s %4d SRAM clock pins from %.1f to %.1f ps, not counted" {*}$row]
}
foreach row $level_rows {
  puts [format "core_clk   registers of the %-10s %5d, from %.1f to %.1f ps, mean %.1f ps" {*}$row]
}
if {$flat} {
  puts [format "Port registers against the block's mean core_clk arrival of %.1f ps (limit 30 ps):" $block_mean]
  foreach row $port_rows {
    puts [format "  %-16s %4d registers, from %+.1f to %+.1f ps" {*}$row]
  }
} else {
  puts "The top's share of each insertion and the skew between the levels are only seen in the flat run."
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CLOCK FAIL: $failure"
  }
  exit 1
}
puts "CLOCK PASS"
