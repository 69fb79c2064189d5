# GEOMETRY
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set centre [expr {$die_width / 2}]

set lane_master [$db findMaster d2d_lane]
set sram_master [$db findMaster fakeregfile_64x64]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Same pitch and end channels as the outline, on a multiple of the site and the M5 track
set lane_pitch [expr {ceil(($lane_width + $::env(RX_CHANNEL)) / 0.432 - 1e-9) * 0.432}]
set row_x [expr {$core_x + ceil(($lane_pitch - $lane_width) / 0.432 - 1e-9) * 0.432}]
set row_y [expr {$core_y + $::env(RX_SOUTH_STRIP)}]

proc lane_x {lane} {
    upvar 1 row_x row_x lane_pitch lane_pitch
    return [expr {$row_x + $lane * $lane_pitch}]
}

# Numbered instances by master, such as u_lane3 or u_line_buffer.u_sram5.u_macro
proc numbered_instances {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp $pattern [$inst getName] -> number]} {
            utl::error FLW 910 "Instance [$inst getName] of $master_name has no number in its name"
        }
        dict set found $number $inst
    }
    return $found
}

# A halo is stored as its margins on the four sides
proc set_halo {inst left bottom right top} {
    odb::dbBox_create $inst [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
}

# PARTITIONS
# One row along the south edge in lane order from west to east, above the strip that holds the port buffers
set lanes [numbered_instances d2d_lane {u_lane([0-7])$}]
if {[dict size $lanes] != 8} {
    utl::error FLW 911 "Expected eight d2d_lane partitions, found [dict size $lanes]"
}
# The partitions sit on a row boundary. The tap cell step cuts rows by each macro's own halo, so a halo of
# one row under each partition takes away the row below it, and with it the M1 and M2 supply rail that
# would otherwise run along the partition's edge and touch its M2 obstruction.
set halo $::env(RX_LANE_HALO)
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
dict for {lane inst} $lanes {
    place_inst -name [$inst getName] -location [list [lane_x $lane] $row_y] -orientation R0 -status FIRM
    set_halo $inst $halo $row_height $halo $halo
}

# SRAMS
# SRAM k stands on end above partition k, its read data at the top next to the port registers. The
# SRAMs of lanes 0 to 3 sit at the west side of their column and those of lanes 4 to 7 at the east
# side, each with its pin edge towards the centre where its lane slice and the line check are.
# SRAM 8 holds the metadata at the centre.
set srams [numbered_instances fakeregfile_64x64 {u_sram([0-8])[./]}]
if {[dict size $srams] != 9} {
    utl::error FLW 912 "Expected nine fakeregfile_64x64 SRAMs, found [dict size $srams]"
}
set halo $::env(RX_SRAM_HALO)
set sram_top [expr {$core_top - $::env(RX_PORT_BAND) - $halo}]

# Flipped in y, every pin centre lies 0.004 um above a whole number of 0.048 um M4 pitches from the
# origin, so an origin 0.004 um below an M4 track (0.012 um offset) puts every pin on a track. Pins
# half off their track were out of the detailed router's reach.
set sram_y [expr {floor(($sram_top - $sram_height - 0.008) / 0.048) * 0.048 + 0.008}]
dict for {number inst} $srams {
    if {$number == 8} {
        set x [expr {$centre - $sram_width / 2}]
        set orientation MX
    } elseif {$number < 4} {
        set x [expr {[lane_x $number] + $halo}]
        set orientation R180
    } else {
        set x [expr {[lane_x $number] + $lane_width - $halo - $sram_width}]
        set orientation MX
    }
    set x [expr {round($x / 0.054) * 0.054}]
    place_inst -name [$inst getName] -location [list $x $sram_y] -orientation $orientation -status FIRM
    set_halo $inst $halo $halo $halo $halo
}

# PINS
set pin_depth 0.192

proc place_on_edge {names edge layer start step} {
    upvar 1 die_width die_width die_height die_height pin_depth pin_depth
    set offset $start
    foreach name $names {
        switch $edge {
            north { set location [list $offset $die_height]; set size [list 0.024 $pin_depth] }
            south { set location [list $offset 0]; set size [list 0.024 $pin_depth] }
            east { set location [list $die_width $offset]; set size [list $pin_depth 0.024] }
            west { set location [list 0 $offset]; set size [list $pin_depth 0.024] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set offset [expr {$offset + $step}]
    }
}

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# PHY pins of each partition, straight below its own pins
dict for {lane inst} $lanes {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box yMin] > [ord::microns_to_dbu [expr {$row_y + 0.5}]]} {
            continue
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        foreach bterm [$net getBTerms] {
            place_on_edge [list [$bterm getName]] south $layer $x 0
        }
    }
}

# Mesh stop metadata, valid, credits and the core clock at the north centre
set centre_pins [concat [bus mesh_line 512 543] mesh_credit\[0\] mesh_credit\[1\] core_clk mesh_valid [bus mesh_line 544 575]]
set centre_step 0.288
set centre_span [expr {([llength $centre_pins] - 1) * $centre_step}]
set centre_start [expr {round(($centre - $centre_span / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_on_edge $centre_pins north M5 $centre_start $centre_step

# The scan clock enters between mesh_credit[1] and core_clk, so that both clocks share the same short path to
# the test clock mux. From the west edge, its feed's early-late spread cost the shift mode's hold at
# mesh_credit 12 ps at SS and 9 ps at FF.
set core_clk_x [expr {$centre_start + [lsearch -exact $centre_pins core_clk] * $centre_step}]
place_on_edge [list scan_clk] north M5 [expr {$core_clk_x - $centre_step / 2}] 0

# Mesh stop payload of lane k above partition k, kept clear of the centre group
set payload_step 0.48
set payload_span [expr {63 * $payload_step}]
set keep_clear 2.0
foreach lane {0 1 2 3 4 5 6 7} {
    set start [expr {[lane_x $lane] + ($lane_width - $payload_span) / 2}]
    if {$lane == 3} {
        set start [expr {min($start, $centre_start - $keep_clear - $payload_span)}]
    } elseif {$lane == 4} {
        set start [expr {max($start, $centre_start + $centre_span + $keep_clear)}]
    }
    set start [expr {round(($start - 0.012) / 0.048) * 0.048 + 0.012}]
    place_on_edge [bus mesh_line [expr {64 * $lane}] [expr {64 * $lane + 63}]] north M5 $start $payload_step
}

# Transmit bridge on the east edge, test pins and core reset on the west edge, both beside the top region
set side_step 0.48
set side_start [expr {round(($core_top - 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
set transmit_pins [concat txb_replay txb_restart [bus txb_tag 0 7] txb_cfg_valid [bus txb_cfg_addr 0 3] [bus txb_cfg_data 0 31]]
place_on_edge $transmit_pins east M4 $side_start -$side_step

set test_pins [list core_rst_n test_mode scan_en]
for {set chain 0} {$chain < 20} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_on_edge $test_pins west M4 $side_start -$side_step

# Every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 913 "Port [$bterm getName] has no place in the floorplan"
    }
}
