# SIZES
set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Partition pitches sit on 0.432 um, a multiple of both the site and the M5 track, so the partitions'
# pins line up with the top's tracks.
set track_step 0.432

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

set lane_master [$db findMaster d2d_lane]
set sram_master [$db findMaster fakeregfile_64x64]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_height [microns [$sram_master getHeight]]

# PARTITION ROW
# The row leaves a channel at both ends as well, so the strip under every partition is fed from both sides.
set lane_pitch [snap_up [expr {$lane_width + $::env(RX_CHANNEL)}] $track_step]
set end_gap [snap_up [expr {$lane_pitch - $lane_width}] $track_step]
set row_width [expr {7 * $lane_pitch + $lane_width + 2 * $end_gap}]

# TOP REGION
# The region above the row holds the SRAMs on end and the top's own cells. It is at least an SRAM
# with its keep-outs and a band of port registers under the north edge, and otherwise grows with
# the synthesized cell area at the planned utilization of the top's rows.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set sram_area [expr {9 * ([microns [$sram_master getWidth]] + 2 * $::env(RX_SRAM_HALO)) * ($sram_height + 2 * $::env(RX_SRAM_HALO))}]
set area_height [expr {($cell_area / $::env(RX_TOP_UTILIZATION) + $sram_area) / $row_width}]
set sram_band [expr {$sram_height + 2 * $::env(RX_SRAM_HALO) + $::env(RX_PORT_BAND) + $::env(RX_SLICE_BAND)}]
set top_height [snap_up [expr {max($area_height, $sram_band)}] $row_height]
set top_height [expr {$top_height + $::env(RX_EXTRA_ROWS) * $row_height}]

# OUTLINE
set margin $::env(RX_CORE_MARGIN)
set core_width [snap_up $row_width $site_width]
set core_height [snap_up [expr {$::env(RX_SOUTH_STRIP) + $lane_height + $top_height}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 901 [format "Top cell area %.0f um2, partition %.3f x %.3f um at a pitch of %.3f um" $cell_area $lane_width $lane_height $lane_pitch]
utl::info FLW 902 [format "Top region %.2f um (area %.2f, SRAM band %.2f), die %s" $top_height $area_height $sram_band $::env(DIE_AREA)]
