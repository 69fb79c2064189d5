# SPARE CELL CHECK
# Census of the spare groups by type and each register's distance to its nearest group, on one level's database.
# The group's contents, clocks and reach come from the level's flow settings, the number of groups from
# SPARE_GROUPS. Fails on a short group, a spare outside the rows or inside a macro's halo, a loaded spare output,
# an input off the group's tie cell, a flop off its domain's clock, or a register beyond the reach.
source [file join [file dirname [info script]] .. flow scripts scan_rules.tcl]

set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "SPARE FAIL: $message"
  }
}

foreach name {SPARE_ODB SPARE_SETTINGS SPARE_GROUPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SPARE FAIL: $name is not set"
    exit 1
  }
}
foreach name {SPARE_ODB SPARE_SETTINGS} {
  if {![file exists $::env($name)]} {
    puts "SPARE FAIL: missing $::env($name)"
    exit 1
  }
}
source $::env(SPARE_SETTINGS)
foreach name {SPARE_CELLS SPARE_FLOP_CELL SPARE_TIE_CELL SPARE_CLOCKS SPARE_REACH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SPARE FAIL: the flow's settings give no $name"
    exit 1
  }
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SPARE FAIL: $::env(SPARE_ODB) holds no design"
  exit 1
}
puts "Spare check of $::env(SPARE_ODB)"

# EXPECTED GROUP
set expected [dict create]
foreach {name count} $::env(SPARE_CELLS) {
  dict incr expected $name $count
}
dict incr expected $::env(SPARE_FLOP_CELL) [llength $::env(SPARE_CLOCKS)]
dict incr expected $::env(SPARE_TIE_CELL)
set clocks [lsort -unique $::env(SPARE_CLOCKS)]

# GROUPS
set groups [dict create]
foreach inst [$block getInsts] {
  if {![scan::is_spare $inst]} continue
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    fail "[$inst getName] names no group"
    continue
  }
  dict lappend groups $group $inst
}
set wanted $::env(SPARE_GROUPS)
if {[dict size $groups] != $wanted} {
  fail "[dict size $groups] spare groups, the plan has $wanted"
}

# KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
set core [$block getCoreArea]

# Loads of a net other than the spare's own pin
proc loads {net own} {
  set found 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $own && [$iterm isInputSignal]} {
      incr found
    }
  }
  return [expr {$found + [llength [$net getBTerms]]}]
}

# CENSUS, PLACES AND CONNECTIONS
set census [dict create]
set centres {}
dict for {group insts} $groups {
  set count [dict create]
  set tie_net ""
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $::env(SPARE_TIE_CELL)} {
      set tie_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    fail "$group has no tie cell driving a net"
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    dict incr count $master
    dict incr census $master
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]

    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      fail "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] lies outside the core"
    }
    foreach keepout $keepouts {
      lassign $keepout macro kx0 ky0 kx1 ky1
      if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        fail "[$inst getName] lies inside the halo of $macro"
      }
    }

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$master eq $::env(SPARE_TIE_CELL)} continue
        if {$net ne "NULL" && [loads $net $iterm]} {
          fail "output [$inst getName]/$pin is loaded (net [$net getName])"
        }
      } elseif {$pin eq "CLK"} {
        if {$net eq "NULL" || [scan::domain $inst $clocks] eq ""} {
          fail "flop [$inst getName] is on none of the clocks $clocks"
        }
      } elseif {$net eq "NULL" || $net ne $tie_net} {
        fail "input [$inst getName]/$pin is not on its group's tie cell"
      }
    }
  }
  if {$tie_net ne "" && $tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal] && ![scan::is_spare [$iterm getInst]]} {
        fail "tie net [$tie_net getName] reaches [[$iterm getInst] getName]"
      }
    }
  }
  dict for {name number} $expected {
    set have [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
    if {$have != $number} {
      fail "$group holds $have of $number $name"
    }
  }
  dict for {name number} $count {
    if {![dict exists $expected $name]} {
      fail "$group holds $number $name, which the group does not have"
    }
  }
  lappend centres [list $group [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

# Spare flops by clock
set flop_clocks [dict create]
foreach inst [$block getInsts] {
  if {![scan::is_spare $inst] || ![scan::is_register $inst]} continue
  dict incr flop_clocks [scan::domain $inst $clocks]
}
foreach clock $clocks {
  set want [expr {[llength [lsearch -all $::env(SPARE_CLOCKS) $clock]] * [dict size $groups]}]
  set have [expr {[dict exists $flop_clocks $clock] ? [dict get $flop_clocks $clock] : 0}]
  if {$have != $want} {
    fail "$have spare flops on $clock, the groups need $want"
  }
}

# REACH
set micron [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {$::env(SPARE_REACH) * $micron}]
set registers 0
set beyond 0
set worst 0.0
set worst_register ""
set worst_group ""
array set further {1 0.0 2 0.0}
foreach inst [$block getInsts] {
  if {![scan::is_register $inst] || [scan::is_spare $inst]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set nearest_group ""
  set distances {}
  foreach centre $centres {
    lassign $centre group cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    lappend distances $distance
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest eq ""} break
  set distances [lsort -real $distances]
  foreach rank {1 2} {
    if {[llength $distances] > $rank} {
      set further($rank) [expr {max($further($rank), [lindex $distances $rank])}]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
    set worst_group $nearest_group
  }
  if {$nearest > $reach} {
    incr beyond
    fail [format "register %s lies %.1f um from the nearest group %s, beyond %s um" [$inst getName] \
      [expr {$nearest / $micron}] $nearest_group $::env(SPARE_REACH)]
  }
}
if {$registers == 0} {
  fail "no register to measure the reach from"
}

# REPORT
puts [format "%-24s %6s %8s" cell count per_group]
dict for {name number} [lsort -stride 2 -index 0 $census] {
  set per [expr {[dict size $groups] ? double($number) / [dict size $groups] : 0}]
  puts [format "%-24s %6d %8.1f" $name $number $per]
}
set total [tcl::mathop::+ 0 {*}[dict values $census]]
puts [format "Spare cells: %d in %d groups, flops by clock: %s" $total [dict size $groups] $flop_clocks]
puts [format "Reach: %d registers, worst %.1f um (%s to %s), %d beyond %s um" $registers [expr {$worst / $micron}] \
  $worst_register $worst_group $beyond $::env(SPARE_REACH)]
puts [format "Second and third nearest groups: at most %.1f and %.1f um from a register" \
  [expr {$further(1) / $micron}] [expr {$further(2) / $micron}]]
if {$failures} {
  puts "SPARE FAIL: $failures findings"
  exit 1
}
puts "SPARE PASS"
