# CORE CLOCK TRUNK
# core_clk and scan_clk reach the partitions' pins, and the top's test clock mux reaches its registers, through
# placed buffer trees of one shape: a four-level H-tree of BUFx16f over the eight partition columns. Their
# delay is then mostly cell delay, like that of the partitions' own trees, so the two levels track from SS
# to FF. The tree builder only adds the leaf trees below the eight taps of the top's tree, one a column.
global rx_trunk_buffer rx_trunk_taps
set rx_trunk_buffer BUFx16f_ASAP7_75t_L
set block [ord::get_db_block]
set db [ord::get_db]

# The input pins on a net, split into the partitions' pins and the rest
proc rx_trunk_loads {net} {
    set partitions {}
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            lappend partitions $iterm
        } else {
            lappend others $iterm
        }
    }
    return [list $partitions $others]
}

proc rx_trunk_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A trunk buffer at a place in um, driven from a net, driving a new net of its own name
proc rx_trunk_add_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::rx_trunk_buffer] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}

# H-tree over a sorted list of 2^n column positions: one buffer at the middle of each group, halving the
# group a level, down to one buffer a column at the leaf line. Returns the leaf nets in column order.
proc rx_trunk_tree {name columns line leaf_line input_net} {
    set count [llength $columns]
    set x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
    if {$count == 1} {
        return [list [rx_trunk_add_buffer $name $x $leaf_line $input_net]]
    }
    set net [rx_trunk_add_buffer $name $x $line $input_net]
    set half [expr {$count / 2}]
    return [concat \
        [rx_trunk_tree ${name}_0 [lrange $columns 0 [expr {$half - 1}]] $line $leaf_line $net] \
        [rx_trunk_tree ${name}_1 [lrange $columns $half end] $line $leaf_line $net]]
}

# The lower of the middle rows that lie wholly between two heights in dbu, as a height in um
proc rx_trunk_row {low high} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set origin [lindex [$row getOrigin] 1]
    set height [[$row getSite] getHeight]
    set first [expr {($low - $origin + $height - 1) / $height}]
    set last [expr {($high - $origin) / $height - 1}]
    if {$last < $first} {
        error "no row between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] um for the clock trunk"
    }
    return [ord::dbu_to_microns [expr {$origin + ($first + $last) / 2 * $height}]]
}

# PORTS AND CLOCK CELLS
set core_port [$block findBTerm core_clk]
set scan_port [$block findBTerm scan_clk]
if {$core_port eq "NULL" || $scan_port eq "NULL"} {
    error "the top has no core_clk or scan_clk port"
}
set core_net [$core_port getNet]
set scan_net [$scan_port getNet]
lassign [rx_trunk_loads $core_net] core_pins core_others
lassign [rx_trunk_loads $scan_net] scan_pins scan_others
if {[llength $core_pins] != 8 || [llength $scan_pins] != 8} {
    error "core_clk reaches [llength $core_pins] and scan_clk [llength $scan_pins] partition pins, not 8 each"
}
if {[llength $core_others] != 1 || [llength $scan_others] != 1} {
    error "core_clk and scan_clk must each reach one cell of the top's test clock mux"
}
set mux [[lindex $core_others 0] getInst]
set scan_gate [[lindex $scan_others 0] getInst]
set mux_output ""
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set mux_output [$iterm getNet]
    }
}
if {$mux_output eq ""} {
    error "the test clock mux [$mux getName] drives no net"
}

# FLOORPLAN
# Each line of the trees is a row found between the floorplan's own objects, so the trunk follows the
# outline. The partitions' trees run in the band just above the row, which ends at the SRAMs' south halos
# or at the top of the lane slice band, whichever is lower. The scan clock's tree runs higher in that band
# than the core clock's: on one line their double-spaced wires and the slices' inputs overflowed a gcell. The taps stand halfway up the region above the
# row. The top's tree runs under the port registers, in the lower half of the band between the SRAMs'
# north halos and the core's north edge, and the roots stand between that line and the north edge.
set die [$block getDieArea]
set core [$block getCoreArea]
set buffer_master [$db findMaster $rx_trunk_buffer]
set partitions {}
set row_top [$core yMin]
foreach pin $core_pins {
    set inst [$pin getInst]
    lappend partitions [$inst getName]
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set sram_halo_south [$core yMax]
set sram_halo_north [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getName] in $partitions} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        error "macro [$inst getName] has no halo"
    }
    set sram_halo_south [expr {min($sram_halo_south, [$box yMin] - [$halo yMin])}]
    set sram_halo_north [expr {max($sram_halo_north, [$box yMax] + [$halo yMax])}]
}
if {$sram_halo_north <= $sram_halo_south} {
    error "the top has no macro besides its partitions"
}
set slice_top [expr {$row_top + [ord::microns_to_dbu $::env(RX_SLICE_BAND)]}]
set band_top [expr {min($sram_halo_south, $slice_top)}]
set lane_line [rx_trunk_row $row_top $band_top]
set scan_line [rx_trunk_row [expr {[ord::microns_to_dbu $lane_line] + 2 * [$buffer_master getHeight]}] $band_top]
set tap_line [rx_trunk_row $row_top [$core yMax]]
set top_line [rx_trunk_row $sram_halo_north [expr {($sram_halo_north + [$core yMax]) / 2}]]
set root_line [rx_trunk_row [expr {[ord::microns_to_dbu $top_line] + [$buffer_master getHeight]}] [$core yMax]]
puts "Clock trunk lines in um: partitions $lane_line (scan_clk $scan_line), taps $tap_line, top $top_line, roots $root_line"

# The mux sits at the centre on the top's line, where both trunks start. The core clock's root stands above
# it at the port, the scan clock's root just west of that, and the scan gate under the scan clock's root.
set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
lassign [rx_trunk_pin_centre $core_port] port_x port_y
set scan_root_x [ord::dbu_to_microns [expr {$port_x - [$buffer_master getWidth]}]]
$mux setLocation [ord::microns_to_dbu $centre] [ord::microns_to_dbu $top_line]
$scan_gate setLocation [ord::microns_to_dbu $scan_root_x] [ord::microns_to_dbu $top_line]

# PARTITION PINS
# A root buffer at each port feeds the mux and the tree to the partitions' pins. Both ports sit side by side
# at the north edge's centre.
proc rx_trunk_partition_tree {name port_net pins mux_pin root_x root_y line} {
    set root [rx_trunk_add_buffer ${name}_root $root_x $root_y $port_net]
    $mux_pin disconnect
    $mux_pin connect $root
    set columns {}
    foreach pin $pins {
        lassign [rx_trunk_pin_centre $pin] x y
        lappend columns [list [ord::dbu_to_microns $x] $pin]
    }
    set columns [lsort -real -index 0 $columns]
    set positions {}
    foreach column $columns {
        lappend positions [lindex $column 0]
    }
    set leaves [rx_trunk_tree ${name}_tree $positions $line $line $root]
    foreach column $columns leaf $leaves {
        set pin [lindex $column 1]
        $pin disconnect
        $pin connect $leaf
    }
}

rx_trunk_partition_tree clock_trunk_core $core_net $core_pins [lindex $core_others 0] \
    [ord::dbu_to_microns $port_x] $root_line $lane_line

rx_trunk_partition_tree clock_trunk_scan $scan_net $scan_pins [lindex $scan_others 0] \
    $scan_root_x $root_line $scan_line

# TOP REGISTERS
# The mux's clock goes over the same tree to one tap a partition column. Each register moves to the tap of
# the column it stands in, and the tree builder grows a leaf tree below each tap.
set registers {}
foreach iterm [$mux_output getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend registers $iterm
    }
}
set columns {}
foreach pin $core_pins {
    lassign [rx_trunk_pin_centre $pin] x y
    lappend columns [ord::dbu_to_microns $x]
}
set columns [lsort -real $columns]
set mux_load [odb::dbNet_create $block clock_trunk_top_in]
$mux_load setSigType CLOCK
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $mux_load
    }
}
set taps [rx_trunk_tree clock_trunk_top $columns $top_line $tap_line $mux_load]
odb::dbNet_destroy $mux_output

set counts [lrepeat [llength $columns] 0]
foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set x [ord::dbu_to_microns $x]
    set best 0
    for {set column 1} {$column < [llength $columns]} {incr column} {
        if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best])} {
            set best $column
        }
    }
    $iterm connect [lindex $taps $best]
    lset counts $best [expr {[lindex $counts $best] + 1}]
}
set rx_trunk_taps {}
foreach tap $taps {
    lappend rx_trunk_taps [$tap getName]
}
puts "Clock trunk: [llength $registers] top registers on [llength $taps] taps, west to east: $counts"

# WIRES
# The trunk's nets route at double spacing, at three times the width on M6 and at double width on M7.
# Double-width wires on M4 and M5 left 117 rectangle-only violations that detailed routing could not clear
# in 20 iterations, and a double-width jog across M6 breaks the deck's rule against even multiples of the
# width there (M6.W.3), which 8 jogs did. Only the trunk's taps get a tree from the builder.
create_ndr -name clock_trunk -width {M4 0.024 M5 0.024 M6 0.096 M7 0.064} -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]] && [$net getName] ni $rx_trunk_taps} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -clk_nets $rx_trunk_taps]
