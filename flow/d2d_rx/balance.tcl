# CORE CLOCK AT THE PARTITIONS
# The tree builder brought core_clk to the eight partitions' pins up to 44 ps apart at the slow corner, and
# each partition's own tree adds its 64 ps on top, so the skew over both levels passed 100 ps. Every pin
# that comes early gets clock buffers in front of it, one a round, until all lie within a few ps of the
# latest. Arrivals are the late ones at the slow corner through the built tree. The constraints are read
# again with the tree built only after this, since a second reading of their port budgets, which name
# reference pins, crashed OpenSTA.
global rx_balance_tolerance rx_balance_rounds
set rx_balance_tolerance 4.0
set rx_balance_rounds 6

set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement

# The latest rising arrival of core_clk at a pin at one corner, in ps
proc rx_clock_arrival {pin corner} {
    sta::find_timing_cmd 0
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
            continue
        }
        if {$clock ne "core_clk" || $path_corner ne $corner} {
            continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time > $found} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} {
        error "no propagated core_clk arrival at [get_full_name $pin] at the $corner corner"
    }
    return $found
}

proc rx_partition_arrivals {} {
    set arrivals {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set pin [get_pins u_lane$lane/core_clk]
        if {[llength $pin] != 1} {
            error "no core_clk pin on u_lane$lane"
        }
        dict set arrivals $lane [rx_partition_arrival $lane]
    }
    return $arrivals
}

proc rx_partition_arrival {lane} {
    return [rx_clock_arrival [get_pins u_lane$lane/core_clk] slow]
}

proc rx_report_arrivals {title arrivals} {
    set text {}
    dict for {lane time} $arrivals {
        lappend text [format "u_lane%d %.1f" $lane $time]
    }
    puts "core_clk at the partition pins, slow corner, $title: [join $text {, }] ps"
}

# A buffer in front of the partition's clock pin, just outside the partition's halo across the pin's edge
proc rx_insert_clock_buffer {lane serial} {
    set block [ord::get_db_block]
    set inst [$block findInst u_lane$lane]
    set iterm [$inst findITerm core_clk]
    set pin_box [$iterm getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set away [ord::microns_to_dbu [expr {$::env(RX_LANE_HALO) + 0.5}]]
    set distances [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $away}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $away}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $away}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $away}] $y]]
    set best ""
    foreach {distance place} $distances {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set location $place
        }
    }
    lassign $location x y

    # The same buffer as the tree's driver of the pin
    set master ""
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set master [[[$driver getInst] getMaster] getName]
        }
    }
    if {![string match BUF* $master]} {
        error "the tree drives u_lane$lane/core_clk from $master, not from a buffer"
    }
    set name u_lane${lane}_core_clk_balance_$serial
    insert_buffer -buffer_cell $master -load_pins [get_pins u_lane$lane/core_clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    set net [[$inst findITerm core_clk] getNet]
    $net setSigType CLOCK
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    error "no buffer drives u_lane$lane/core_clk after the insertion"
}

# Buffer sizes to choose from, in the flavour of the tree's own buffers
proc rx_buffer_sizes {flavour} {
    set sizes {}
    foreach size {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
        if {$master ne "NULL"} {
            lappend sizes $master
        }
    }
    return $sizes
}

# Each early pin gets one buffer a round, of the size that brings the pin nearest the target. A buffer that
# brings it no nearer than it was is taken out again, and the pin gets no more.
set arrivals [rx_partition_arrivals]
rx_report_arrivals "after the tree" $arrivals
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set inserted 0
set given_up {}
for {set round 1} {$round <= $rx_balance_rounds} {incr round} {
    set early {}
    dict for {lane time} $arrivals {
        if {$target - $time > $rx_balance_tolerance && $lane ni $given_up} {
            lappend early $lane
        }
    }
    if {![llength $early]} {
        break
    }
    foreach lane $early {
        set before [expr {$target - [rx_partition_arrival $lane]}]
        set buffer [rx_insert_clock_buffer $lane $round]
        regexp {_75t_(\S+)$} [[$buffer getMaster] getName] -> flavour
        set best ""
        foreach master [rx_buffer_sizes $flavour] {
            $buffer swapMaster $master
            estimate_parasitics -placement
            set error [expr {abs($target - [rx_partition_arrival $lane])}]
            if {$best eq "" || $error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        if {$best_error >= abs($before)} {
            remove_buffers [list [$buffer getName]]
            lappend given_up $lane
            puts [format "u_lane%d: no buffer size brings it nearer than %.1f ps" $lane $before]
        } else {
            $buffer swapMaster $best
            incr inserted
            puts [format "u_lane%d: %s, %.1f ps from the target, was %.1f" $lane [$best getName] $best_error $before]
        }
        estimate_parasitics -placement
    }
    set arrivals [rx_partition_arrivals]
    rx_report_arrivals "round $round" $arrivals
}
# Each insertion moves the others a little, through the load on the nets above. One more pass sizes the
# last buffer of every pin that ended more than the tolerance off the target.
dict for {lane time} $arrivals {
    if {abs($target - $time) <= $rx_balance_tolerance} {
        continue
    }
    set net [[[[ord::get_db_block] findInst u_lane$lane] findITerm core_clk] getNet]
    set buffer ""
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *_core_clk_balance_* [[$driver getInst] getName]]} {
            set buffer [$driver getInst]
        }
    }
    if {$buffer eq ""} {
        continue
    }
    regexp {_75t_(\S+)$} [[$buffer getMaster] getName] -> flavour
    set best [$buffer getMaster]
    set best_error [expr {abs($target - $time)}]
    foreach master [rx_buffer_sizes $flavour] {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [expr {abs($target - [rx_partition_arrival $lane])}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $buffer swapMaster $best
    estimate_parasitics -placement
    puts [format "u_lane%d: resized to %s, %.1f ps from the target" $lane [$best getName] $best_error]
}

detailed_placement
estimate_parasitics -placement
set arrivals [rx_partition_arrivals]
rx_report_arrivals "placed" $arrivals
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "Balanced the partitions' core_clk pins with %d buffers to a spread of %.1f ps" $inserted $spread]

# THE TOP'S REGISTER TREE
# The top's registers, and the SRAMs hung on their tree, take both clocks through the top's test clock mux and
# the trunk's tree to their column taps, which is shorter than a partition's own tree. Buffers between the mux
# and the trunk bring the top registers' mean arrival to the partitions' registers', which is the mean of the
# pins plus the partition's own mean insertion (RX_LANE_CORE_INSERTION), and RX_TOP_ESTIMATE_LATE later,
# since the placement estimate puts the top's tree later than extraction does. Behind the mux they delay
# scan_clk alike, so the shift mode keeps the same alignment.
# The buffers are of the regular-Vt flavour, as are the partitions' clock gates and test clock mux. With
# low-Vt buffers here, the build of 4c6b428 had the top's registers 10.2 ps before the block's mean at SS and
# 2.6 ps after it at FF (flat, extracted): its chain of five was 1.46 times slower at SS than at FF, and the
# block's mean 1.66 times. The same chain in regular-Vt is 1.68 times slower, so that the top keeps to the
# block's mean at both corners once it meets it at SS.
global rx_balance_top_rounds rx_balance_top_flavour
set rx_balance_top_rounds 14
set rx_balance_top_flavour R

proc rx_top_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "core_clk reaches no register of the top"
    }
    return $pins
}

proc rx_top_register_mean {pins {corner slow}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rx_clock_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc rx_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The test clock mux that drives the top's register tree: up from a register's clock pin through the trunk's
# and the tree's buffers to the first other cell
proc rx_clock_mux {pins} {
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    while {1} {
        set driver [rx_net_driver [$iterm getNet]]
        if {$driver eq ""} {
            error "the top's register tree has no clock mux"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
}

proc rx_mux_output {mux} {
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "the clock mux [$mux getName] has no output"
}

set top_pins [rx_top_register_pins]
set mux [rx_clock_mux $top_pins]
set top_target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] + $::env(RX_LANE_CORE_INSERTION) \
    + $::env(RX_TOP_ESTIMATE_LATE)}]
set top_mean [rx_top_register_mean $top_pins]
puts [format "core_clk mean arrival, slow corner: target %.1f ps, top's registers %.1f ps, behind %s" \
    $top_target $top_mean [$mux getName]]
lassign [$mux getLocation] mux_x mux_y
for {set round 1} {$round <= $rx_balance_top_rounds && $top_target - $top_mean > $rx_balance_tolerance} {incr round} {
    set before [expr {$top_target - $top_mean}]
    set loads {}
    foreach iterm [[[rx_mux_output $mux] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set master [string map [list _75t_L _75t_$rx_balance_top_flavour _75t_SL _75t_$rx_balance_top_flavour] \
        [[[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getInst] getMaster] getName]]
    set name top_core_clk_balance_$round
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
        -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] -buffer_name $name -net_name $name
    set net [[rx_mux_output $mux] getNet]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set best ""
    foreach master [rx_buffer_sizes $rx_balance_top_flavour] {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [expr {abs($top_target - [rx_top_register_mean $top_pins])}]
        if {$best eq "" || $error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    if {$best_error >= abs($before)} {
        remove_buffers [list [$buffer getName]]
        estimate_parasitics -placement
        puts [format "top's registers: no buffer size brings them nearer than %.1f ps" $before]
        break
    }
    $buffer swapMaster $best
    estimate_parasitics -placement
    set top_mean [rx_top_register_mean $top_pins]
    puts [format "top's registers: %s, mean %.1f ps, %.1f ps from the target" [$best getName] $top_mean \
        [expr {$top_target - $top_mean}]]
}
detailed_placement
estimate_parasitics -placement
