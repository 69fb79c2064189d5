# HAND-OFF SDC CHECK, ONE SESSION
# A level's netlist, parasitics and one corner's Liberty (an openroad session, with the LEF of the cells and
# macros so that the sign-off helper knows the hardened blocks, as on the layout), with either the project's own
# constraints of a mode and grade (HSDC_KIND=project, the grade's speed file and the mode's constraints read in
# that order from the project's root with the tree built, as sign-off reads them) or the hand-off's standalone
# SDC (HSDC_KIND=handoff, with sdc_corner set to the corner). Prints the worst slacks and writes the constraints
# as the timer holds them (HSDC_WRITE), so that flow/scripts/handoff_sdc.py can compare the two.
proc fail {message} {
  puts "HANDOFF SDC CHECK FAIL: $message"
  exit 1
}
foreach name {HSDC_LEFS HSDC_LIBS HSDC_NETLIST HSDC_DESIGN HSDC_SPEF HSDC_SDC HSDC_CORNER HSDC_KIND HSDC_WRITE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach lef $::env(HSDC_LEFS) {
  read_lef $lef
}
foreach lib $::env(HSDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HSDC_NETLIST)
if {[catch {link_design $::env(HSDC_DESIGN)} message]} {
  fail "$::env(HSDC_DESIGN) does not link: $message"
}
read_spef $::env(HSDC_SPEF)

switch -- $::env(HSDC_KIND) {
  project {
    set ::clock_tree_built 1
    foreach file $::env(HSDC_SDC) {
      read_sdc $file
    }
  }
  handoff {
    set sdc_corner $::env(HSDC_CORNER)
    read_sdc $::env(HSDC_SDC)
  }
  default {
    fail "HSDC_KIND is project or handoff"
  }
}

set figures {}
foreach side {max min} {
  lappend figures [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  lappend figures [format %.3f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}
write_sdc -no_timestamp $::env(HSDC_WRITE)
puts "HSDC RESULT [join $figures { }]"
