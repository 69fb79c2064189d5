# SCAN CHAINS
# SCAN_CHAINS names the clock of each chain in port order, starting at scan_in[SCAN_CHAIN_FIRST].
source [file join [file dirname [info script]] scan_rules.tcl]
set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set leaf_hop [expr {round($::env(SCAN_LEAF_HOP) * $micron)}]
set core [$block getCoreArea]

# MEMBERS
set clocks [lsort -unique $chain_clocks]
set members [dict create]
foreach clock $clocks {
  dict set members $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan::domain $inst $clocks]
  if {$clock eq ""} {
    error "scan register [$inst getName] is on none or several of the chain clocks $clocks"
  }
  dict lappend members $clock $inst
}

# ORDER
# The chains are stitched after the clock tree, in the order of its leaves, so that a shift hop joins two
# registers on one leaf, or on leaves that part as low in the tree as can be. A hop between distant branches
# sees their skew and would need hold buffers. The tree is walked from the root, each cell's branches from
# the latest mean clock arrival of their leaves to the earliest, so that a hop between leaves mostly goes
# from a later clock to an earlier one, which holds. A tree cell that drives registers as well as further
# tree cells is clocked before everything below it, so its own registers follow its subtrees. A hop into
# another leaf has the OCV of both leaf branches against it, and one of a few microns took a hold buffer, so
# each leaf is entered at least SCAN_LEAF_HOP um from the last register. A clock with several chains has its
# order cut into equal runs.

# The cell whose clock output drives a tree cell's clock input, or "" at the root
proc tree_parent {inst} {
  set input [$inst findITerm [expr {[scan::is_clock_gate $inst] ? "CLK" : "A"}]]
  if {$input eq "NULL" || [llength [scan::inputs $inst]] != 1 && ![scan::is_clock_gate $inst]} {
    return ""
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [scan::driver $net]
  if {$driver eq ""} {
    return ""
  }
  return [$driver getInst]
}

# A leaf's registers from its entry on, each followed by its nearest unvisited neighbour. The entry is the
# register nearest to (x, y) at least min_hop away, or the farthest where none is.
proc nearest_path {insts x y min_hop} {
  set remaining $insts
  set path {}
  while {[llength $remaining]} {
    set best 0
    set best_distance ""
    set farthest 0
    set farthest_distance -1
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      lassign [[lindex $remaining $index] getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance > $farthest_distance} {
        set farthest $index
        set farthest_distance $distance
      }
      if {[llength $path] == 0 && $distance < $min_hop} continue
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best_distance eq ""} {
      set best $farthest
    }
    set inst [lindex $remaining $best]
    lappend path $inst
    lassign [$inst getLocation] x y
    set remaining [lreplace $remaining $best $best]
  }
  return $path
}

# Latest rising clock arrival at a tree cell's output, in the session's time unit
proc clock_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  error "tree cell [$inst getName] has no output"
}

# Sum of leaf arrivals and count of leaves below a tree cell, kept in the table for every cell on the way
proc subtree_sum {node children table_name} {
  upvar $table_name table
  set name [$node getName]
  set sum 0.0
  set count 0
  if {[dict exists $table $name]} {
    lassign [dict get $table $name] sum count
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lassign [subtree_sum $child $children table] child_sum child_count
      set sum [expr {$sum + $child_sum}]
      incr count $child_count
    }
  }
  dict set table $name [list $sum $count]
  return [list $sum $count]
}

# Arrivals through the built tree; a clock that the session holds ideal is set back afterwards
set ideal_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal_clocks $clock
  }
}
if {[llength $ideal_clocks]} {
  set_propagated_clock $ideal_clocks
}
estimate_parasitics -placement

set ordered [dict create]
set leaf_counts [dict create]
dict for {clock insts} $members {
  # Tree above the registers: each cell's children, and the registers on each leaf
  set children [dict create]
  set leaves [dict create]
  set register_leaf [dict create]
  set roots {}
  foreach inst $insts {
    set driver [scan::driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
      error "scan register [$inst getName] has no clock driver"
    }
    set node [$driver getInst]
    if {![dict exists $leaves [$node getName]]} {
      set child $node
      set parent [tree_parent $child]
      while {$parent ne "" && ![dict exists $children [$parent getName]]} {
        dict set children [$parent getName] [list $child]
        set child $parent
        set parent [tree_parent $child]
      }
      if {$parent eq ""} {
        lappend roots $child
      } elseif {[lsearch -exact [dict get $children [$parent getName]] $child] < 0} {
        dict lappend children [$parent getName] $child
      }
    }
    dict lappend leaves [$node getName] $inst
    dict set register_leaf [$inst getName] [$node getName]
  }
  dict set leaf_counts $clock [dict size $leaves]

  # Mean clock arrival of the leaves below each tree cell
  set sums [dict create]
  set arrivals [dict create]
  dict for {leaf leaf_insts} $leaves {
    dict set arrivals $leaf [clock_arrival [$block findInst $leaf]]
    dict set sums $leaf [list [dict get $arrivals $leaf] 1]
  }
  set root_keys {}
  foreach root [lsort -unique $roots] {
    lassign [subtree_sum $root $children sums] sum count
    lappend root_keys [list [expr {$sum / $count}] [$root getName] $root]
  }

  # Depth-first walk; a leaf's registers come out nearest first from the last one placed
  set sorted {}
  set x [$core xMin]
  set y [$core yMin]
  set stack {}
  foreach key [lsort -real -index 0 [lsort -decreasing -index 1 $root_keys]] {
    lappend stack [list [lindex $key 2] 0]
  }
  while {[llength $stack]} {
    lassign [lindex $stack end] node emit
    set stack [lrange $stack 0 end-1]
    set name [$node getName]
    if {$emit} {
      set path [nearest_path [dict get $leaves $name] $x $y $leaf_hop]
      lappend sorted {*}$path
      lassign [[lindex $path end] getLocation] x y
      continue
    }

    if {[dict exists $leaves $name]} {
      lappend stack [list $node 1]
    }
    if {[dict exists $children $name]} {
      set keys {}
      foreach child [dict get $children $name] {
        lassign [dict get $sums [$child getName]] sum count
        lappend keys [list [expr {$sum / $count}] [$child getName] $child]
      }
      foreach key [lsort -real -index 0 [lsort -decreasing -index 1 $keys]] {
        lappend stack [list [lindex $key 2] 0]
      }
    }
  }
  if {[llength $sorted] != [llength $insts]} {
    error "the walk of the $clock tree reached [llength $sorted] of [llength $insts] scan registers"
  }

  # Hops into a later clock
  set later 0
  set worst 0.0
  set previous ""
  foreach inst $sorted {
    set arrival [dict get $arrivals [dict get $register_leaf [$inst getName]]]
    if {$previous ne "" && $arrival > $previous} {
      incr later
      set worst [expr {max($worst, $arrival - $previous)}]
    }
    set previous $arrival
  }
  puts [format "Scan order on %s: %d of %d hops meet a later clock, by at most %.1f" $clock $later [expr {[llength $sorted] - 1}] $worst]
  dict set ordered $clock $sorted
}

if {[llength $ideal_clocks]} {
  unset_propagated_clock $ideal_clocks
}

# PORT BUFFERS
# The chain ports had no load when the flow buffered its ports, so they get the same buffer as the others
# here, next to their pins. Hold repair can then add delay behind the scan input.
proc port_buffer_master {block} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[[lindex $loads 0] getInst] getMaster]
    }
  }
  error "no buffered input port to copy the port buffer from"
}

proc add_port_buffer {block master bterm} {
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_buffered"]
  set port_net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# STITCH
set buffer_master [port_buffer_master $block]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach clock $clocks {
  set insts [dict get $ordered $clock]
  set numbers [lsearch -exact -all $chain_clocks $clock]
  set run [expr {int(ceil([llength $insts] / double([llength $numbers])))}]
  set part 0
  foreach index $numbers {
    set number [expr {$first_chain + $index}]
    set links [lrange $insts [expr {$part * $run}] [expr {($part + 1) * $run - 1}]]
    incr part

    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set previous [$scan_in getNet]
    foreach inst $links {
      [$inst findITerm SI] connect $previous
      set previous [scan::output_net $inst]
    }
    add_port_buffer $block $buffer_master $scan_in

    # The RTL ties the chain output low, so the port leaves its tie cell for the last register.
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    add_port_buffer $block $buffer_master $scan_out
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    puts $report "chain $number\t$clock\t[llength $links]\t[[lindex $links 0] getName]\t[[lindex $links end] getName]"
    puts "Scan chain $number on $clock: [llength $links] registers on [dict get $leaf_counts $clock] leaves of the tree"
  }
}
close $report
global_connect
