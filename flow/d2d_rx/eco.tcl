# ECO ON THE ROUTED TOP
# The last slew, capacitance and hold misses of the routed top are repaired on its routed database, timed on
# its extracted parasitics at both corners with the flow's constraints. Only misses are repaired: the flow's
# margins were spent already, and a margin here would rebuffer hundreds of passing endpoints. Cells that the
# repair leaves alone stay where they are, and only the nets whose pins changed are routed again. The stage
# writes the variant's 6_1_fill.odb, from which the flow's own final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}

proc eco_report {title} {
    puts "ECO $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin 0 -verbose

# PLACEMENT
# Unchanged cells are locked while the new and resized ones are legalized around them.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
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
