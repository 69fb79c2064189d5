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

# CORE CLOCK AT THE PARTITIONS
source [file join [file dirname [info script]] balance.tcl]

# CREDIT REGISTERS
# The mesh stop's credit inputs arrive from 0 ps after the block's mean clock arrival, so their hold needs a
# path of about 53 ps at FF, while at 18 Gb/s their setup leaves about 47 ps at SS. A hold buffer costs about
# 2.2 ps at SS for each ps it adds at FF, but a leaf clock buffer is nearly as slow at FF as at SS. Each
# credit register is therefore taken off its leaf onto the net that feeds the leaf, one leaf stage (about
# 30 ps) ahead of the mean and inside the 30 ps window of the port registers.
set moved 0
foreach inst [$block getInsts] {
    if {![string match {u_mesh_port.credit_return*} [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set parent [tree_parent $leaf]
    if {$parent eq $leaf} {
        error "the credit register [$inst getName] is clocked at the root of the tree"
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "[$inst getName] moved from [$leaf getName] to [$parent getName]"
    incr moved
}
if {$moved != 2} {
    error "found $moved credit registers, not 2"
}
estimate_parasitics -placement

# TIMING AFTER THE TREE
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
