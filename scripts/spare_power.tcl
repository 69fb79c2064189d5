# SPARE POWER
# Leakage and clock power of one level's spare cells at TT and 1.0 GHz, with the leaf buffers of the clock tree
# that drive spare flops alone and the dummy loads beside them. Inputs: SPARE_POWER_NETLIST, SPARE_POWER_SPEF,
# SPARE_POWER_LIBS (Liberty files, globs allowed), SPARE_POWER_TOP and SPARE_POWER_CLOCKS (clock ports).
foreach name {SPARE_POWER_NETLIST SPARE_POWER_SPEF SPARE_POWER_LIBS SPARE_POWER_TOP SPARE_POWER_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SPARE POWER FAIL: $name is not set"
    exit 1
  }
}
foreach pattern $::env(SPARE_POWER_LIBS) {
  set files [glob -nocomplain $pattern]
  if {![llength $files]} {
    puts "SPARE POWER FAIL: no Liberty file matches $pattern"
    exit 1
  }
  foreach file $files {
    read_liberty $file
  }
}
read_verilog $::env(SPARE_POWER_NETLIST)
link_design $::env(SPARE_POWER_TOP)
read_spef $::env(SPARE_POWER_SPEF)
foreach port $::env(SPARE_POWER_CLOCKS) {
  create_clock -name $port -period 1000 [get_ports $port]
}
set_propagated_clock [all_clocks]

# SPARES AND THEIR LEAVES
set spares [get_cells spare_g*]
if {![llength $spares]} {
  puts "SPARE POWER FAIL: no spare cell in the netlist"
  exit 1
}
set flops [get_cells spare_g* -filter "ref_name =~ DFF*"]
set leaves {}
foreach flop $flops {
  set net [get_nets -of_objects [get_pins [get_full_name $flop]/CLK]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[llength $driver] != 1} continue
  set alone 1
  set dummies {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match spare_g* [get_full_name $cell]]} continue
    set loaded 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne "" && [llength [get_pins -of_objects $output_net -filter "direction == input"]]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend dummies [get_full_name $cell]
      continue
    }
    set alone 0
  }
  if {$alone} {
    lappend leaves [get_full_name $driver] {*}$dummies
  }
}
set leaves [lsort -unique $leaves]

# REPORT
proc total {cells column} {
  set sum 0.0
  foreach cell $cells {
    set figures [sta::instance_power $cell [sta::cmd_scene]]
    set sum [expr {$sum + [lindex $figures $column]}]
  }
  return $sum
}
set spare_leakage [total $spares 2]
set spare_total [total $spares 3]
set leaf_total [expr {[llength $leaves] ? [total [get_cells $leaves] 3] : 0.0}]
puts [format "Spare cells: %d, leakage %.3f uW, all power %.3f uW" [llength $spares] [expr {$spare_leakage * 1e6}] \
  [expr {$spare_total * 1e6}]]
puts [format "Clock cells that serve spare flops alone: %d, %.3f uW" [llength $leaves] [expr {$leaf_total * 1e6}]]
puts [format "Spare power: %.3f uW" [expr {($spare_total + $leaf_total) * 1e6}]]
