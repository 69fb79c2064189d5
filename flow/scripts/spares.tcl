# SPARE CELLS
# Groups of spare gates and flops on a regular grid over the placed registers. Each group is built at the row
# run nearest its window's centre and legalized by the next stages with the rest. Gate
# inputs and flop data go to the group's tie cell, outputs stay open. Gates and tie cells are kept from
# repair; the flops hang on their domain's ungated clock net and are left free, since a dont_touch flop
# stops the tree builder.
source [file join [file dirname [info script]] scan_rules.tcl]

namespace eval spare {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
}

# Masters in group order, each as often as the setting names it
proc spare::masters {} {
  variable db
  set masters {}
  foreach {name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name is not in the libraries"
    }
    lappend masters {*}[lrepeat $count $master]
  }
  return $masters
}

# The ungated net of a clock port's domain with the most registers, before the tree is built
proc spare::clock_net {port} {
  variable block
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![scan::is_register $inst] || [scan::is_spare $inst]} continue
    if {[scan::domain $inst [lsort -unique $::env(SPARE_CLOCKS)]] ne $port} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [scan::driver $net]
    if {$driver ne "" && [scan::is_clock_gate [$driver getInst]]} continue
    dict incr counts [$net getName]
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq ""} {
    error "no ungated register clock net reaches $port"
  }
  puts "Spare flops on $port take net $best ($most registers)"
  return [$block findNet $best]
}

# Row runs long enough for a group, outside every macro's halo, as {x_min x_max y}
proc spare::row_runs {min_length} {
  variable block
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lassign {0 0 0 0} left bottom right top
    if {$halo ne "NULL"} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
    }
    lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
  set runs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$x1 <= $kx0 || $x0 >= $kx1} {
          lappend cut $piece
          continue
        }
        if {$kx0 > $x0} {
          lappend cut [list $x0 $kx0]
        }
        if {$kx1 < $x1} {
          lappend cut [list $kx1 $x1]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 - $x0 >= $min_length} {
        lappend runs [list $x0 $x1 [$box yMin]]
      }
    }
  }
  return $runs
}

# GRID
# One window per pitch over the area that the level's registers span, with a group in every window
set block $spare::block
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x_min ""
foreach inst [$block getInsts] {
  if {![scan::is_register $inst] || [scan::is_spare $inst]} continue
  lassign [$inst getLocation] x y
  if {$x_min eq ""} {
    lassign [list $x $y $x $y] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
if {$x_min eq ""} {
  error "no register to lay the spare groups over"
}
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set columns [expr {max(1, round([ord::dbu_to_microns [expr {$x_max - $x_min}]] / $pitch_x))}]
set grid_rows [expr {max(1, round([ord::dbu_to_microns [expr {$y_max - $y_min}]] / $pitch_y))}]
set step_x [expr {double($x_max - $x_min) / $columns}]
set step_y [expr {double($y_max - $y_min) / $grid_rows}]

# GROUP CONTENTS
set logic [spare::masters]
set flop_master [$spare::db findMaster $::env(SPARE_FLOP_CELL)]
set tie_master [$spare::db findMaster $::env(SPARE_TIE_CELL)]
if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
  error "spare flop $::env(SPARE_FLOP_CELL) or tie cell $::env(SPARE_TIE_CELL) is not in the libraries"
}
set clock_nets {}
foreach port $::env(SPARE_CLOCKS) {
  lappend clock_nets [spare::clock_net $port]
}
set members {}
foreach master $logic {
  lappend members [list $master ""]
}
foreach net $clock_nets {
  lappend members [list $flop_master $net]
}
lappend members [list $tie_master ""]

# Two rows of cells, the first half of the group's width in the lower one
set group_width 0
foreach member $members {
  incr group_width [[lindex $member 0] getWidth]
}
set half_width [expr {int(ceil($group_width / 2.0 / $site_width)) * $site_width + 2 * $site_width}]
set runs [spare::row_runs [expr {2 * $half_width}]]

# PLACEMENT
set kept {}
set kept_nets {}
set group 0
set cells 0
for {set window 0} {$window < $columns * $grid_rows} {incr window} {
  set centre_x [expr {$x_min + ($window % $columns + 0.5) * $step_x}]
  set centre_y [expr {$y_min + ($window / $columns + 0.5) * $step_y}]

  # Nearest run whose row above is free over the group's width as well
  set best ""
  set best_distance ""
  foreach run $runs {
    lassign $run x0 x1 y
    set x [expr {min(max($centre_x - $half_width / 2, $x0), $x1 - $half_width)}]
    set upper 0
    foreach other $runs {
      lassign $other other_x0 other_x1 other_y
      if {$other_y == $y + $row_height && $other_x0 <= $x && $other_x1 >= $x + $half_width} {
        set upper 1
      }
    }
    if {!$upper} continue
    set distance [expr {abs($x + $half_width / 2 - $centre_x) + abs($y + $row_height - $centre_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row run of [ord::dbu_to_microns [expr {2 * $half_width}]] um for spare group $group"
  }
  lassign $best origin_x origin_y
  set origin_x [expr {int($origin_x / $site_width) * $site_width}]

  set prefix [format "spare_g%02d" $group]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set x $origin_x
  set y $origin_y
  set index 0
  foreach member $members {
    lassign $member master clock_net
    if {$master eq $tie_master} {
      set inst $tie
    } else {
      set name [string tolower [regsub {_ASAP7.*$} [$master getName] ""]]
      set inst [odb::dbInst_create $block $master ${prefix}_${index}_$name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      if {$clock_net eq ""} {
        lappend kept $inst
      }
    }
    if {$x + [$master getWidth] > $origin_x + $half_width} {
      set x $origin_x
      set y [expr {$origin_y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    incr index
    incr cells
  }
  lappend kept $tie
  lappend kept_nets $low
  incr group
}

# Cells marked dont_touch are skipped by global_connect, so their supplies are connected first.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "Spare cells: $group groups of [llength $members] cells on a grid of $columns by $grid_rows windows, $cells cells"
