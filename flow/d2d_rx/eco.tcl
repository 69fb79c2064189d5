# ECO ON THE ROUTED TOP
# The last slew and capacitance misses of the routed top are repaired on its routed database, timed on its
# extracted parasitics at both corners with the flow's constraints. The resizer cannot serve here: on a
# routed database it estimates no wire (EST-0027) and buffers as if every net were a point, which is how
# the first round of this stage broke slew on its own new nets. Each driver of a miss is instead sized up
# within its own flavour, to the smallest buffer that brings every pin of its net within ECO_SLEW_FRACTION
# of its limit on the extracted wire, which stays in place. Cells that the repair leaves alone stay where
# they are, and only the nets whose pins changed are routed again. The stage writes the variant's
# 6_1_fill.odb, from which the flow's own final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}

# NET NAMES
# The clock trunk's nets carry the names of the buffers that drive them. OpenSTA then finds no parasitics for
# them when it reads the final netlist and SPEF apart from the database (123 drivers in flat timing), so each
# such net gets a name of its own here, after its parasitics are read.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "ECO: renamed $renamed nets that shared a name with an instance"
set slew_fraction [expr {[info exists ::env(ECO_SLEW_FRACTION)] ? $::env(ECO_SLEW_FRACTION) : 0.9}]

proc eco_report {title} {
    puts "ECO $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# Pins that miss a slew or capacitance limit, with the limit: {pin limit kind} for each.
proc eco_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set kind ""
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^max slew} $line]} {
            set kind slew
        } elseif {[regexp {^max capacitance} $line]} {
            set kind capacitance
        } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            if {$kind eq ""} {
                error "ECO: a violation outside a slew or capacitance section: $line"
            }
            lappend found [list $pin $limit $kind]
        } elseif {[string match "*VIOLATED*" $line]} {
            error "ECO: unparsed line in the violation report: $line"
        }
    }
    return $found
}

# The worst ratio of slew to limit over the pins of a net, at the slowest corner loaded.
proc eco_net_slew_ratio {net limit} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew / $limit)}]
    }
    return $worst
}

eco_report "before the repair"

# CELLS BEFORE
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
set sizes {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set done {}
foreach violation [eco_violators] {
    lassign $violation pin_name limit kind
    set net [get_nets -of_objects [get_pins $pin_name]]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
        error "ECO: net [get_full_name $net] of $pin_name has [llength $drivers] drivers"
    }
    set inst_name [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
    if {$inst_name in $done} {
        continue
    }
    lappend done $inst_name
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size function flavour]} {
        error "ECO: $kind miss at $pin_name is driven by $inst_name ($master), which is no buffer or inverter"
    }
    # A faster flavour of the same size comes first, because its layout is the same and its wires stay as
    # they are. Sizing up moves the cell, and the whole top is then routed again.
    set ladder [dict get $sizes $function]
    set faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end]
    set candidates {}
    foreach other $faster {
        lappend candidates [list $size $other]
    }
    foreach larger [lrange $ladder [expr {[lsearch $ladder $size] + 1}] end] {
        lappend candidates [list $larger $flavour]
    }
    set chosen ""
    foreach entry $candidates {
        lassign $entry candidate candidate_flavour
        $inst swapMaster [[ord::get_db] findMaster ${candidate}_ASAP7_75t_$candidate_flavour]
        # A capacitance miss is judged on the driver's new limit, a slew miss on the net's worst pin.
        set misses [llength [lsearch -all -index 0 [eco_violators] [get_full_name [lindex $drivers 0]]]]
        set ratio [expr {$kind eq "slew" ? [eco_net_slew_ratio $net $limit] : 0.0}]
        puts [format "ECO: %s %s -> %s_%s, worst slew %.0f %% of the limit, %d misses at the driver" \
                  $inst_name $master $candidate $candidate_flavour [expr {100 * $ratio}] $misses]
        if {$ratio <= $slew_fraction && !$misses} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        error "ECO: no size of $master mends the $kind miss at $pin_name within [expr {100 * $slew_fraction}] % of its limit"
    }
}
set left [eco_violators]
if {[llength $left]} {
    error "ECO: misses left after sizing: $left"
}

# INPUT WINDOW
# A mesh credit input has 650 ps late and 0 ps early against the core clock's mean arrival, which leaves a
# window of 350 ps less the uncertainties. Flat timing of both levels (make check-flat) takes that mean over
# the partitions' registers too, and there the mesh port's registers, at the end of the top's tree, which is
# more wire than cell, come 66 ps before the mean at SS and 82 ps after it at FF. The flow's hold buffers on
# such a path are of the regular flavour, whose delay at SS is about 2.5 times that at FF; the super-low
# flavour's is about 2.0 times. On each port of ECO_WINDOW_PORTS the flow's hold buffers on the path to its
# register are therefore swapped to the super-low flavour in place, and super-low buffers are added in front
# of the register while the path's late arrival stays within ECO_WINDOW_LATE_PS of what the flow left, so that
# the path gains at FF for little at SS. The added buffers' wires are not in this estimate; the final
# extraction has them.
proc eco_arrival {port side} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
    if {![llength $paths]} {
        error "ECO: no $side path from $port"
    }
    set ends [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
    if {[llength $ends] != 1} {
        error "ECO: $side paths from $port end at [llength $ends] pins"
    }
    return [lindex $paths 0]
}
proc eco_data_arrival {port side} {
    return [get_property [lindex [get_property [eco_arrival $port $side] points] end] arrival]
}
set window_ports [expr {[info exists ::env(ECO_WINDOW_PORTS)] ? $::env(ECO_WINDOW_PORTS) : {}}]
set window_late [expr {[info exists ::env(ECO_WINDOW_LATE_PS)] ? $::env(ECO_WINDOW_LATE_PS) : 0.0}]
foreach port $window_ports {
    set late_before [eco_data_arrival $port max]
    set early_before [eco_data_arrival $port min]
    set path [eco_arrival $port min]
    set swapped 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output" || ![string match hold* [get_name $cell]]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_R$} $master -> size]} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
        incr swapped
    }
    if {!$swapped} {
        error "ECO: no hold buffer of the regular flavour on the path from $port"
    }
    set endpoint [get_property $path endpoint]
    set register [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    set x [expr {[lindex [$register getLocation] 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex [$register getLocation] 1] / double([$block getDbUnitsPerMicron])}]
    set tag [string map {[ _ ] {}} $port]
    set late_swapped [eco_data_arrival $port max]
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_SL] 0] -load_pins [list $endpoint] \
        -location [list $x $y] -buffer_name eco_window_${tag}_0
    set step [expr {[eco_data_arrival $port max] - $late_swapped}]
    set added [expr {int(floor(($late_before + $window_late - $late_swapped) / $step))}]
    if {$added < 1} {
        error "ECO: the super-low hold buffers on $port leave no room for a buffer at SS"
    }
    for {set i 1} {$i < $added} {incr i} {
        insert_buffer -buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_SL] 0] -load_pins [list $endpoint] \
            -location [list $x $y] -buffer_name eco_window_${tag}_$i
    }
    set late_after [eco_data_arrival $port max]
    set early_after [eco_data_arrival $port min]
    puts [format "ECO: %s, %d hold buffers made super-low and %d added before %s; late arrival %.1f -> %.1f ps, early %.1f -> %.1f ps" \
              $port $swapped $added [get_full_name $endpoint] $late_before $late_after \
              $early_before $early_after]
    if {$late_after > $late_before + $window_late} {
        error "ECO: the path from $port is more than $window_late ps slower at SS than the flow left it"
    }
}

# PLACEMENT
# Unchanged cells are locked while the new and resized ones are legalized around them.
set changed {}
set locked {}
# A cell whose flavour alone changed keeps its layout and its wires.
proc eco_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
    return $footprint
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [eco_footprint [lindex [dict get $before $name] 0]] ne [eco_footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] && $inst ni $changed} {
        lappend changed $inst
    }
}
puts "ECO: [llength $changed] cells added, resized or moved"

# ROUTING
# The wires of every signal net on a changed cell are taken out and routed again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental

# With no net touched the routed wires stay as they are. A detailed route over the whole filled top then
# only searched the fill cells again, 11 minutes an iteration.
if {$rerouted} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
}
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
estimate_parasitics -global_routing
eco_report "after the repair, with wires estimated from the global route"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
