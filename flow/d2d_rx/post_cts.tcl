# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own on the register tree, near its clock pins. The buffer hangs on the
# trunk's tap above the nearest leaf, so the SRAM is clocked about two stages before the
# registers: its inputs need 50 ps of hold, and their setup paths have several hundred ps to spare. Two
# levels up left about 900 hold buffers on the write data at FF.
global rx_sram_clocks rx_trunk_taps
set block [ord::get_db_block]

# Leaf nets of the register tree and their drivers
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm QN] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lassign [$driver getLocation] x y
            dict set leaves [$net getName] [list $x $y [[$driver getMaster] getName]]
        }
    }
}

# The net that feeds the clock buffer driving a net, or the net itself at the root of the tree
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$driver findITerm Y] eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        return [$input getNet]
    }
    return $net
}

set count 0
foreach entry $rx_sram_clocks {
    lassign $entry inst pin
    if {$pin ne "wclk"} {
        continue
    }
    set box [[$inst findITerm wclk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name place} $leaves {
        lassign $place x y master
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
            set best_master $master
        }
    }
    if {$best eq ""} {
        error "no leaf of the register tree found for [$inst getName]"
    }
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $best_master] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set tap [$block findNet $best]
    while {[$tap getName] ni $rx_trunk_taps} {
        set parent [tree_parent $tap]
        if {$parent eq $tap} {
            error "the leaf $best near [$inst getName] hangs on none of the trunk's taps"
        }
        set tap $parent
    }
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach sram_pin {wclk rclk} {
        [$inst findITerm $sram_pin] connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr count
}
puts "Hung $count SRAMs on the register tree"
global_connect
estimate_parasitics -placement

# TAP DEPTH
# The tree builder grows one level fewer below a tap with few registers: in the build of 402a20d the north-west
# tap's 192 registers had two levels and came about 17 ps before the other taps' at SS. Each tap whose tree
# is shallower than the deepest gets a buffer of its tree's own root size in front of that tree for each
# level it lacks. Stages are counted in buffers from the tap to the registers, and the SRAMs' own buffers
# on the tap are left as they are.
proc tree_depth {net} {
    set depth 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set depth [expr {max($depth, 1 + [tree_depth [$output getNet]])}]
        }
    }
    return $depth
}

proc tree_roots {tap} {
    set roots {}
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set feeds_sram 0
        foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
                set feeds_sram 1
            }
        }
        if {!$feeds_sram} {
            lappend roots $iterm
        }
    }
    return $roots
}

set depths {}
foreach name $rx_trunk_taps {
    dict set depths $name [tree_depth [$block findNet $name]]
}
set deepest [tcl::mathfunc::max {*}[dict values $depths]]
dict for {name depth} $depths {
    for {set level $depth} {$level < $deepest} {incr level} {
        set roots [tree_roots [$block findNet $name]]
        if {[llength $roots] != 1} {
            error "the tap $name feeds [llength $roots] trees, not 1"
        }
        set root [lindex $roots 0]
        lassign [[$root getInst] getLocation] x y
        set buffer_name ${name}_depth_$level
        insert_buffer -buffer_cell [[[$root getInst] getMaster] getName] \
            -load_pins [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer_name -net_name $buffer_name
        [[[$root getInst] findITerm A] getNet] setSigType CLOCK
    }
    puts "Tap $name: [dict get $depths $name] levels, now [tree_depth [$block findNet $name]]"
}
estimate_parasitics -placement

# CORE CLOCK AT THE PARTITIONS
source [file join [file dirname [info script]] balance.tcl]

# CREDIT REGISTERS
# The mesh stop's credit inputs arrive from 0 ps after the block's mean clock arrival, so their hold needs
# their registers clocked early at FF, while at 18 Gb/s their setup and the port registers' 30 ps window need
# them near the mean at SS. A hold buffer costs about 2.2 ps at SS for each ps it adds at FF, and moving up a
# stage of the tree (low-Vt buffers and wires) costs 1.35 to 1.4 ps at SS for each ps it gains at FF. The two
# credit registers therefore take their clock from the trunk's tap of their column, like the SRAMs, through a
# chain of their own: three regular-Vt buffers, about 1.9 times slower at SS than at FF, in place of the
# tree's three stages below the tap. The flow prints where they land against the top registers' mean.
set credit_chain {BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set credits {}
foreach inst [$block getInsts] {
    if {[string match {u_mesh_port.credit_return*} [$inst getName]]} {
        lappend credits $inst
    }
}
if {[llength $credits] != 2} {
    error "found [llength $credits] credit registers, not 2"
}
set credit_tap ""
set credit_x 0
set credit_y 0
foreach inst $credits {
    set tap [[$inst findITerm CLK] getNet]
    while {[$tap getName] ni $rx_trunk_taps} {
        set parent [tree_parent $tap]
        if {$parent eq $tap} {
            error "the credit register [$inst getName] hangs on none of the trunk's taps"
        }
        set tap $parent
    }
    if {$credit_tap ne "" && $tap ne $credit_tap} {
        error "the credit registers hang on two taps, [$credit_tap getName] and [$tap getName]"
    }
    set credit_tap $tap
    lassign [$inst getLocation] x y
    incr credit_x [expr {$x / 2}]
    incr credit_y [expr {$y / 2}]
}

# The chain runs from the tap's driver to the registers, one buffer at each quarter of the way.
set tap_driver [[rx_net_driver $credit_tap] getInst]
lassign [$tap_driver getLocation] tap_x tap_y
set input $credit_tap
set stage 0
foreach master_name $credit_chain {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name for the credit registers' clock"
    }
    incr stage
    set buffer [odb::dbInst_create $block $master credit_clock_buffer_$stage]
    set net [odb::dbNet_create $block credit_clock_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set fraction [expr {double($stage) / ([llength $credit_chain] + 1)}]
    $buffer setLocation [expr {round($tap_x + $fraction * ($credit_x - $tap_x))}] \
        [expr {round($tap_y + $fraction * ($credit_y - $tap_y))}]
    $buffer setPlacementStatus PLACED
    set input $net
}
foreach inst $credits {
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $input
    puts "[$inst getName] moved from [$leaf getName] to a chain of [llength $credit_chain] on [$credit_tap getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement
set top_pins [rx_top_register_pins]
set credit_pins {}
foreach pin $top_pins {
    if {[[sta::sta_to_db_pin $pin] getInst] in $credits} {
        lappend credit_pins $pin
    }
}
if {[llength $credit_pins] != 2} {
    error "the timer finds [llength $credit_pins] credit register clock pins, not 2"
}
foreach corner {slow fast} {
    set mean [rx_top_register_mean $top_pins $corner]
    set offsets {}
    foreach pin $credit_pins {
        lappend offsets [format %+.1f [expr {[rx_clock_arrival $pin $corner] - $mean}]]
    }
    puts [format "credit registers at the %s corner: %s ps from the top registers' mean of %.1f ps" $corner \
        [join $offsets {, }] $mean]
}

# TIMING AFTER THE TREE
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
