# FUNCTIONAL ECO ON THE ROUTED PARTITION
# The edit script (ECO_EDITS), written by eco/eco_cones.py from the released and the patched synthesized
# netlists, renames the kept registers, adds the new ones beside their twins and copies from the patched
# netlist the fan-in cones of every changed register and of every register whose parity tree the patched
# synthesis built otherwise. Gates that then drive nothing are swept. Only new cells are placed, every other
# cell stays where it was, and only nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_in.odb

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# The router takes its start here, so that every net made or changed below is routed.
remove_fillers
global_route -start_incremental

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REGISTERS BY NAME
# Synthesis appends the flop's kind to a register's name ($_SDFF_PP0_ and the like), and the kind follows
# the logic around it, so registers are matched on the name without it.
# The database escapes the brackets of flattened names, as the released registers show.
proc register_key {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} key
    return $key
}
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [register_key [$inst getName]] $inst
    }
}
proc find_register {name} {
    set key [register_key $name]
    if {![dict exists $::registers $key]} {
        error "ECO: no register $key in the database"
    }
    return [dict get $::registers $key]
}

# EDIT PROCEDURES
set touched_nets {}
set new_insts {}
set renamed {}
set old_data_nets {}
set new_nets {}

proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "ECO: no master $name"
    }
    return $master
}

proc eco_rename_register {old new} {
    set inst [find_register $old]
    set old_name [$inst getName]
    $inst rename [database_name $new]
    dict set ::before [$inst getName] [dict get $::before $old_name]
    dict unset ::before $old_name
    lappend ::renamed [list $old_name [$inst getName]]
    dict unset ::registers [register_key $old]
    dict set ::registers [register_key $new] $inst
}

proc eco_add_register {name master twin} {
    set twin_inst [find_register $twin]
    set inst [odb::dbInst_create $::block [eco_master $master] [database_name $name]]
    lassign [$twin_inst getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set clock [[$twin_inst findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    lappend ::touched_nets [$clock getName]
    lappend ::new_insts $inst
    dict set ::registers [register_key $name] $inst
}

proc eco_add_gate {name master} {
    set inst [odb::dbInst_create $::block [eco_master $master] "$::prefix.[string map {. _} $name]"]
    lappend ::new_insts $inst
    dict set ::gates $name $inst
}

proc eco_instance {name} {
    if {[dict exists $::gates $name]} {
        return [dict get $::gates $name]
    }
    return [find_register $name]
}

proc eco_attach {instance pin net} {
    set inst [eco_instance $instance]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$pin in {D ENA SE}} {
            lappend ::old_data_nets [$old getName]
        }
        $iterm disconnect
        lappend ::touched_nets [$old getName]
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

proc eco_connect_new {instance pin name} {
    set net_name "$::prefix.[string map {. _} $name]"
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        lappend ::new_nets $net
    }
    eco_attach $instance $pin $net
}

proc eco_connect_register {instance pin register output} {
    set net [[[find_register $register] findITerm $output] getNet]
    if {$net eq "NULL"} {
        error "ECO: $register has no net on $output"
    }
    eco_attach $instance $pin $net
}

# An input port is joined where the released logic takes it, behind the chain of hold and input buffers
# that the flow put on the port.
proc eco_connect_port {instance pin port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "ECO: no port $port"
    }
    set net [$bterm getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            break
        }
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    if {$net eq [$bterm getNet]} {
        error "ECO: port $port reaches its logic through no buffer"
    }
    eco_attach $instance $pin $net
}

proc eco_connect_constant {instance pin value} {
    error "ECO: constant $value on $instance/$pin, which this stage does not tie"
}

proc eco_drive_port {port net} {
    error "ECO: output port $port changed, which this stage does not handle"
}

# EDITS
set gates {}
source $::env(ECO_EDITS)
puts "ECO: [llength $new_insts] cells added"

# DEAD GATES
# A gate whose outputs drive nothing any more is removed, and so on back along its inputs.
set removed {}
set work [lsort -unique $old_data_nets]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential]} {
        continue
    }
    set used 0
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set other_net [$iterm getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [$other_net getName]
            if {[llength [$other_net getBTerms]]} {
                set used 1
            }
            foreach other [$other_net getITerms] {
                if {![$other isOutputSignal]} {
                    set used 1
                }
            }
        } else {
            lappend inputs [$other_net getName]
        }
    }
    if {$used} {
        continue
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach name $outputs {
        set output [$block findNet $name]
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    foreach name $inputs {
        lappend work $name
        lappend touched_nets $name
    }
}
puts "ECO: [llength $removed] dead gates removed"

# PLACEMENT
# New gates start at the mean of the placed cells on their nets, a few rounds over, so that chains of new
# gates settle between their ends. New registers start on their twins.
set dbu [$block getDbUnitsPerMicron]
set pending {}
set placed_at {}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        dict set pending [$inst getName] $inst
    }
}
for {set round 0} {$round < 8} {incr round} {
    dict for {name inst} $pending {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && ([$other_inst isPlaced] || [dict exists $placed_at [$other_inst getName]])} {
                    lassign [$other_inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation $x $y
            dict set placed_at $name 1
        }
    }
}
dict for {name inst} $pending {
    if {![dict exists $placed_at $name]} {
        error "ECO: no placed neighbour for $name"
    }
    $inst setPlacementStatus PLACED
}


# TIMING OF THE PATCHED DESIGN
# The patched constraints name the new synchronizer stages. The released parasitics stand in for the nets
# that kept their pins; new nets count as pins alone until they are routed and extracted.
set ::clock_tree_built 1
set here [pwd]
cd $::env(ECO_SOURCE)
read_sdc constraints/d2d_lane.flow.sdc
cd $here
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}
set endpoints {}
foreach inst $new_insts {
    if {[[$inst getMaster] isSequential]} {
        lappend endpoints [$inst getName]/D
    }
}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend endpoints [[$iterm getInst] getName]/D
        }
    }
}
set endpoints [lsort -unique [lmap name $endpoints {string map {\\ {}} $name}]]
set endpoint_pins {}
foreach pin [all_registers -data_pins] {
    if {[string map {\\ {}} [get_full_name $pin]] in $endpoints} {
        lappend endpoint_pins $pin
    }
}
if {[llength $endpoint_pins] != [llength $endpoints]} {
    error "ECO: [llength $endpoints] register inputs on changed nets, [llength $endpoint_pins] found by the timer"
}
puts "ECO: [llength $endpoints] register inputs on changed nets"
proc eco_slack_report {title} {
    foreach corner {slow fast} {
        foreach side {max min} {
            set worst {}
            foreach pin $::endpoint_pins {
                set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
                if {$path ne ""} {
                    lappend worst [list [get_property $path slack] [get_full_name $pin]]
                }
            }
            foreach entry [lrange [lsort -real -index 0 $worst] 0 2] {
                puts [format "ECO %s: %s %s slack %.1f ps at %s" $title $corner $side {*}$entry]
            }
        }
    }
}
eco_slack_report "placed"

# HOLD
# The copied cones read input ports behind the port buffers, ahead of the hold buffers that the flow had
# put on the released paths, so an endpoint short of the flow's hold margin gets buffers of its own, one at
# a time at the register, until the margin is met at every corner.
proc eco_worst {pin side} {
    set worst ""
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
            set worst [get_property $path slack]
        }
    }
    return $worst
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_cell [lindex [get_lib_cells $::env(ECO_HOLD_CELL)] 0]
set hold_buffers 0
foreach pin $endpoint_pins {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$register getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set round 0} {[eco_worst $pin min] < $hold_margin} {incr round} {
        if {$round == 8} {
            error "ECO: eight hold buffers leave [get_full_name $pin] at [eco_worst $pin min] ps"
        }
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location $location \
            -buffer_name ${prefix}_hold_$hold_buffers -net_name ${prefix}_hold_net_$hold_buffers
        incr hold_buffers
    }
}
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_insts $inst
    }
}
puts "ECO: $hold_buffers hold buffers"
eco_slack_report "with hold buffers"

# PLACEMENT
# Every cell of the released layout is locked while the new ones are legalized around them.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "ECO: $moved cells of the released layout moved"
}
global_connect

# ROUTING
# The wires of every net whose pins changed are taken out and routed again.
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched_nets [$net getName]] < 0} {
            lappend touched_nets [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
}
# A new cell can take the access points of a pin beside it, and the router then stops with DRT-1231 on
# a net that was never touched. Every signal net on a cell within ECO_NEIGHBOUR_UM of a new cell is
# therefore routed again as well. Clock nets keep their wires: the tree's nets near the root carry a wider
# rule, and routed again among the filled rows they kept 68 spacing faults through every iteration.
set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set new_boxes {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend new_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    if {$inst in $new_insts || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set near 0
    foreach area $new_boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched_nets [$net getName]] < 0} {
            lappend touched_nets [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
}
puts "ECO: $rerouted nets to route again, with those of $neighbours neighbouring cells"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
# Where the router still finds a pin without access (DRT-1231, printed to the log only), the nets of that
# pin's cell are taken out too and the route is run again.
proc eco_detailed_route {} {
    for {set round 0} {$round < 4} {incr round} {
        set log_size [file size $::env(LOG_DIR)/run.log]
        if {![catch {detailed_route {*}$::route_args} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set stream [open $::env(LOG_DIR)/run.log]
        seek $stream $log_size
        set text [read $stream]
        close $stream
        set pins [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $text]
        if {![llength $pins]} {
            error "ECO: DRT-1231 without a pin in the log"
        }
        foreach {line inst_name} $pins {
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "ECO: DRT-1231 on $inst_name, which is not in the database"
            }
            puts "ECO: $inst_name has a pin without access, so its nets are routed again"
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    set wire [$net getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                    if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
                        lappend ::touched_nets [$net getName]
                    }
                }
            }
        }
    }
    error "ECO: pins without access after four rounds"
}
eco_detailed_route

# ROUTER MARKERS
# The router's last count, and the signal nets that its markers name. Taking those nets out and routing them
# again, three rounds over, gave back the same markers, so they are reported here and judged in the record.
proc eco_marker_nets {} {
    set stream [open $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source]} {
                set net [$::block findNet [string range $source 4 end]]
                if {$net eq "NULL"} {
                    error "ECO: router marker on $source, which is not in the database"
                }
                if {[$net getSigType] eq "SIGNAL"} {
                    lappend nets [$net getName]
                }
            }
        }
    }
    puts "ECO: [regexp -all {violation type:} $text] router markers, [llength [lsort -unique $nets]] signal nets among them"
    return [lsort -unique $nets]
}
eco_marker_nets
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_detailed_route
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_route.odb
if {![design_is_routed -verbose]} {
    error "ECO: nets left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
set file [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst $new_insts {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort $removed] {
    puts $file "removed $name"
}
foreach pair $renamed {
    puts $file "renamed [join $pair { to }]"
}
close $file
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
