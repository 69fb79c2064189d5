set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  global micron
  return [expr {$value / $micron}]
}

# UTILIZATION
# Cells, taps and macros over the core, as signoff counts it. The start is the planned utilization;
# placement may add up to twelve points of buffers and resizing before the outline must be drawn again,
# and the outline's rounding to whole sites may leave it one point below.
proc check_utilization {block} {
  set target [setting FLOORPLAN_UTILIZATION [setting CORE_UTILIZATION]]
  if {$target eq ""} {
    fail "the settings give no planned utilization (FLOORPLAN_UTILIZATION or CORE_UTILIZATION)"
    return
  }
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  set low [expr {$target - 1.0}]
  set high [expr {$target + 12.0}]
  set text [format "utilization %.1f %% against the planned start of %s %% (bounds %.0f to %.0f %%)" $utilization $target $low $high]
  if {$utilization < $low || $utilization > $high} {
    fail $text
  } else {
    pass $text
  }

  set aspect [setting FLOORPLAN_ASPECT]
  if {$aspect ne ""} {
    set die [$block getDieArea]
    set measured [expr {double([$die dy]) / [$die dx]}]
    set text [format "outline %.2f x %.2f um, height over width %.3f against %s" [microns [$die dx]] [microns [$die dy]] $measured $aspect]
    if {abs($measured - $aspect) > 0.01 * $aspect} {
      fail $text
    } else {
      pass $text
    }
  }
}

# KEEP-OUTS
# FLOORPLAN_KEEPOUTS lists the planned placement keep-outs as {x1 y1 x2 y2} in microns, and MACRO_PLACE_HALO
# the keep-out around every macro. Each planned one must exist and hold no cell, and no other may exist.
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc cell_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
  }
  return $boxes
}

proc check_keepouts {block} {
  set planned [setting FLOORPLAN_KEEPOUTS]
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set cells [cell_boxes $block]
  foreach keepout $planned {
    set present 0
    foreach box $found {
      set equal 1
      foreach a $keepout b $box {
        if {abs($a - $b) > 0.01} {
          set equal 0
        }
      }
      if {$equal} {
        set present 1
      }
    }
    if {!$present} {
      fail "planned keep-out $keepout is missing"
      continue
    }
    set inside 0
    foreach cell $cells {
      if {[overlaps [lindex $cell 1] $keepout]} {
        incr inside
      }
    }
    if {$inside} {
      fail "$inside cells lie in the keep-out $keepout"
    } else {
      pass "keep-out $keepout present and empty"
    }
  }
  foreach box $found {
    set listed 0
    foreach keepout $planned {
      set equal 1
      foreach a $keepout b $box {
        if {abs($a - $b) > 0.01} {
          set equal 0
        }
      }
      if {$equal} {
        set listed 1
      }
    }
    if {!$listed} {
      fail "keep-out $box is not in the plan"
    }
  }
  if {![llength $planned] && ![llength $found]} {
    pass "no placement keep-outs, as planned"
  }

  set halo [setting MACRO_PLACE_HALO]
  if {$halo eq ""} return
  lassign $halo halo_x halo_y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set ring [list [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
      [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
    set inside 0
    foreach cell $cells {
      if {[overlaps [lindex $cell 1] $ring]} {
        incr inside
      }
    }
    if {$inside} {
      fail "$inside cells lie within the $halo um keep-out of macro [$inst getName]"
    } else {
      pass "keep-out of $halo um around macro [$inst getName] holds no cell"
    }
  }
}

# PINS
# PIN_PLAN sets pin_plan, a dict from edge to groups of ports, west to east on the north and south edges
# and south to north on the east and west edges. Every port must be on its edge and in that order.
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

proc pin_position {bterm edge} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$edge in {north south}} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc check_pins {block} {
  set plan_file [setting PIN_PLAN]
  if {$plan_file eq ""} {
    fail "the settings name no PIN_PLAN"
    return
  }
  source $plan_file
  set planned {}
  set wrong 0
  dict for {edge groups} $pin_plan {
    set previous ""
    set count 0
    foreach name [concat {*}$groups] {
      lappend planned $name
      incr count
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        fail "planned port $name does not exist"
        incr wrong
        continue
      }
      set found [pin_edge $block $bterm]
      if {$found ne $edge} {
        fail "port $name is on [expr {$found eq "" ? "no edge" : $found}], planned $edge"
        incr wrong
        continue
      }
      set position [pin_position $bterm $edge]
      if {$previous ne "" && $position <= [lindex $previous 1]} {
        fail "port $name is out of the planned order on the $edge edge, after [lindex $previous 0]"
        incr wrong
      }
      set previous [list $name $position]
    }
    puts "  $count ports planned on the $edge edge"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $planned} {
      fail "port [$bterm getName] is not in the pin plan"
      incr wrong
    }
  }
  if {!$wrong} {
    pass "all [llength $planned] ports on their planned edges in the planned order"
  }
}

# MACROS
# MACRO_ORIENTATIONS lists pairs of an instance pattern and its orientation. Every macro must match one,
# sit in that orientation and be fixed.
proc check_macros {block} {
  set plan [setting MACRO_ORIENTATIONS]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    incr count
    set wanted ""
    foreach {pattern orientation} $plan {
      if {[string match $pattern [$inst getName]]} {
        set wanted $orientation
        break
      }
    }
    if {$wanted eq ""} {
      fail "macro [$inst getName] is not in the plan"
    } elseif {[$inst getOrient] ne $wanted} {
      fail "macro [$inst getName] is in [$inst getOrient], planned $wanted"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    } else {
      pass "macro [$inst getName] in $wanted"
    }
  }
  if {!$count} {
    if {[llength $plan]} {
      fail "the plan has macros and the database none"
    } else {
      pass "no macros, as planned"
    }
  }
}

# SCAN
# SCAN_CHAINS names the clock of each chain in port order from scan_in[SCAN_CHAIN_FIRST]. Every register
# that may join a chain must be a scan register, the stages of the reset synchronizers and each
# synchronizer's first stage must not, and each chain must run from its scan_in port to its scan_out
# port through registers of its clock only, with every scan register in exactly one chain.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and ports reached from a net through buffers.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc source_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan::driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc check_scan {block} {
  set chain_clocks [setting SCAN_CHAINS]
  if {$chain_clocks eq ""} {
    fail "the settings give no SCAN_CHAINS"
    return
  }
  set clocks [lsort -unique $chain_clocks]
  set excluded [scan::excluded $block $clocks]
  set scan_registers {}
  set unswapped 0
  set wrong_enable 0
  foreach inst [$block getInsts] {
    if {![scan::is_register $inst]} continue
    set name [$inst getName]
    set is_scan [scan::has_pin $inst SI]
    if {[dict exists $excluded $name]} {
      if {$is_scan} {
        fail "$name is a scan register, but a [dict get $excluded $name]"
      }
      continue
    }
    if {!$is_scan} {
      fail "register $name is not swapped to a scan register"
      incr unswapped
      continue
    }
    dict set scan_registers $name 0
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr wrong_enable
    }
  }
  if {$wrong_enable} {
    fail "$wrong_enable scan registers have SE off scan_en"
  }
  if {!$unswapped} {
    pass "[dict size $scan_registers] scan registers, [dict size $excluded] registers kept out of the chains as synchronizer stages or spares"
  }

  set first [setting SCAN_CHAIN_FIRST 0]
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set clock [lindex $chain_clocks $index]
    set number [expr {$first + $index}]
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "chain $number has no scan_in or scan_out port"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set broken 0
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $number forks or stops after $length registers ([llength $loads] loads)"
        set broken 1
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne [$scan_out getName]} {
          fail "chain $number ends on [$load getName]"
          set broken 1
        }
        break
      }
      set inst [$load getInst]
      set name [$inst getName]
      if {![dict exists $scan_registers $name] || [dict get $scan_registers $name]} {
        fail "chain $number passes $name, which is no free scan register"
        set broken 1
        break
      }
      dict set scan_registers $name 1
      if {[scan::domain $inst $clocks] ne $clock} {
        fail "chain $number on $clock passes $name of another clock"
        set broken 1
      }
      incr length
      set net [scan::output_net $inst]
    }
    if {!$broken} {
      pass "chain $number on $clock: $length registers from scan_in\[$number\] to scan_out\[$number\]"
    }
  }
  set missing 0
  dict for {name used} $scan_registers {
    if {!$used} {
      incr missing
    }
  }
  if {$missing} {
    fail "$missing scan registers are in no chain"
  }
}

# ROUTING LAYERS
# The plan is the limits file's [routing] top_layer (and top_supply_layer). The flow must route to it,
# and every signal pin lies at or below it and every supply pin on the supply layer.
proc limits_value {file key} {
  set section ""
  set channel [open $file]
  set value ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> name]} {
      set section $name
    } elseif {$section eq "routing" && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> found]} {
      set value $found
    }
  }
  close $channel
  return $value
}

proc check_layers {block} {
  set top [limits_value $::env(CHECK_LIMITS) top_layer]
  if {$top eq ""} {
    fail "the limits give no \[routing\] top_layer"
    return
  }
  set supply [limits_value $::env(CHECK_LIMITS) top_supply_layer]
  if {$supply eq ""} {
    set supply $top
  }
  set routed [setting MAX_ROUTING_LAYER]
  if {$routed ne $top} {
    fail "MAX_ROUTING_LAYER is [expr {$routed eq "" ? "unset" : $routed}], planned $top"
  } else {
    pass "MAX_ROUTING_LAYER $routed as planned"
  }
  set level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  set high 0
  set wrong_supply 0
  foreach bterm [$block getBTerms] {
    set is_supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$is_supply && [$layer getName] ne $supply} {
          incr wrong_supply
        } elseif {!$is_supply && [$layer getRoutingLevel] > $level} {
          fail "port [$bterm getName] is on [$layer getName], above $top"
          incr high
        }
      }
    }
  }
  if {$wrong_supply} {
    fail "$wrong_supply supply pin shapes are off $supply"
  }
  if {!$high && !$wrong_supply} {
    pass "signal pins at or below $top, supply pins on $supply"
  }
}

# RUN
if {[catch {
  foreach name {CHECK_ODB CHECK_SETTINGS CHECK_LIMITS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      error "$name does not name a file"
    }
  }
  source $::env(CHECK_SETTINGS)
  source [file join [file dirname [file normalize [info script]]] .. flow scripts scan_rules.tcl]
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  puts "Floorplan check of $::env(CHECK_ODB)"
  check_utilization $block
  check_keepouts $block
  check_pins $block
  check_macros $block
  check_scan $block
  check_layers $block
} message]} {
  puts "FLOORPLAN CHECK FAIL: the check could not run: $message"
  exit 1
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] findings"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
