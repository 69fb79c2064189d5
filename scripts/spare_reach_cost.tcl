# SPARE REACH COST
# What an ECO at the reach costs: a spare XOR2 (its other input tied low, so a buffer) of a group about
# COST_REACH um from a register is put into that register's D input, followed by the group's two inverters
# when COST_LEVELS is 3. The setup slack at that D input is compared before and after, at the slow corner
# with placement estimates for every net and the flow's constraints. Runs in the flow's environment, e.g.
# make lane-run LANE_SCRIPT=scripts/spare_reach_cost.tcl COST_ODB=4_cts.odb COST_SDC=4_cts.sdc COST_REACH=20
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(COST_ODB) $::env(COST_SDC)
source [file join [file dirname [info script]] .. flow scripts scan_rules.tcl]
set block [ord::get_db_block]
set levels [expr {[info exists ::env(COST_LEVELS)] ? $::env(COST_LEVELS) : 1}]
estimate_parasitics -placement

# GROUP CENTRES
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  error "no spare group in $::env(COST_ODB)"
}
set centres {}
dict for {group insts} $groups {
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list $group [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

# REGISTER AND GROUP
# The register and group whose distance comes nearest the reach, and every register's setup slack at D
set target [expr {$::env(COST_REACH) * [$block getDbUnitsPerMicron]}]
set register ""
set slacks {}
set slack_of [dict create]
foreach inst [$block getInsts] {
  if {![scan::is_register $inst] || [scan::is_spare $inst]} continue
  set pin [get_pins -quiet "[$inst getName]/D"]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < 1e20} {
    lappend slacks $slack
    dict set slack_of [$inst getName] $slack
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set offset [expr {abs($distance - $target)}]
    if {$register eq "" || $offset < $best_offset} {
      set best_offset $offset
      set best_distance $distance
      set register $inst
      set spare_group $group
    }
  }
}
set name [$register getName]
puts [format "Register %s, %.1f um from %s" $name [ord::dbu_to_microns [expr {round($best_distance)}]] $spare_group]
set before [get_property [get_pins "$name/D"] slack_max]

# ECO
set cells [list [$block findInst ${spare_group}_7_xor2x1]]
if {$levels == 3} {
  lappend cells [$block findInst ${spare_group}_4_invx1] [$block findInst ${spare_group}_5_invx1]
}
[$block findNet ${spare_group}_low] setDoNotTouch 0
set net [[$register findITerm D] getNet]
[$register findITerm D] disconnect
foreach cell $cells {
  $cell setDoNotTouch 0
  [$cell findITerm A] disconnect
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "[$cell getName]_eco"]
  [$cell findITerm Y] connect $net
}
[$register findITerm D] connect $net
estimate_parasitics -placement
set after [get_property [get_pins "$name/D"] slack_max]
report_checks -to [get_pins "$name/D"] -fields {cap slew} -digits 1

# REPORT
set cost [expr {$before - $after}]
set above 0
foreach slack $slacks {
  if {$slack > $cost} {
    incr above
  }
}
puts [format "Reach cost of %d level(s): setup slack %.1f -> %.1f ps, %.1f ps" $levels $before $after $cost]
puts [format "%d of %d register D inputs have more setup slack than %.1f ps, the least %.1f ps" $above \
  [llength $slacks] $cost [tcl::mathfunc::min {*}$slacks]]
foreach {register slack} [lsort -stride 2 -index 1 -real $slack_of] {
  if {$slack > $cost} break
  puts [format "  %s %.1f ps" $register $slack]
}
