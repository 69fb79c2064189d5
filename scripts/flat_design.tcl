# A script that sources this file defines fail and sources timing_setup.tcl first.

proc flat_input {name default} {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
  if {![file exists $value]} {
    fail "missing $name $value"
  }
  return $value
}

# The top's netlist with its eight partition instances, the partition's netlist for each of them, and each
# level's parasitics, a partition's under its instance path
proc load_flat_design {corner} {
  set top_netlist [flat_input FLAT_TOP_NETLIST build/d2d_rx/results/asap7/d2d_rx/eco/6_final.v]
  set lane_netlist [flat_input FLAT_LANE_NETLIST build/d2d_lane/results/asap7/d2d_lane/base/6_final.v]
  set top_spef [flat_input FLAT_TOP_SPEF build/d2d_rx/results/asap7/d2d_rx/eco/6_final.spef]
  set lane_spef [flat_input FLAT_LANE_SPEF build/d2d_lane/results/asap7/d2d_lane/base/6_final.spef]

  # NETLISTS
  # The SRAM macro has a typical view only, which every corner reads.
  read_corner_liberty $corner [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib]
  read_verilog $lane_netlist
  read_verilog $top_netlist
  if {![link_design d2d_rx]} {
    fail "d2d_rx does not link"
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    set inst [get_cells -quiet u_lane$lane]
    if {[llength $inst] != 1 || [get_property $inst ref_name] ne "d2d_lane"} {
      fail "the top has no instance u_lane$lane of d2d_lane"
    }
  }

  # PARASITICS
  read_spef $top_spef
  for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane$lane $lane_spef
  }

  # A SPEF that does not match its netlist leaves nets without parasitics, with warnings only. The tree's
  # dummy loads drive no net and are passed by.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers have no parasitics, [lindex $missing 0] the first"
  }
  return "netlists $top_netlist and $lane_netlist, parasitics $top_spef and $lane_spef"
}
