# Post-route ECO: slew, load, setup, hold and antenna repair on the routed database

set timing_corners 1
source flow/load.tcl
load_design $flow_dir/droute.odb
load_settings
set flow_test_free 1
set clock_tree_built 1
read_sdc constraints/dracaena_acq.sdc

set eco_rounds 2
set droute_iterations 64
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
foreach layer $signal_layers adjustment {0.45 0.35 0.15 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

# extraction
# The layout is extracted in a session of its own (flow/eco_extract.tcl), from a copy of
# this session's database, because the extraction rewrites the routed wires in a form that
# the detailed router refuses (DRT-1010). This session only reads the SPEF.
set eco_db $flow_dir/droute.odb
proc extract_corners {} {
    global flow_dir eco_db
    set spef $flow_dir/eco
    set command [list openroad -no_init -no_splash -exit flow/eco_extract.tcl]
    set ::env(ECO_ODB) $eco_db
    set ::env(ECO_SPEF) $spef
    if {[catch {exec {*}$command > $flow_dir/eco_extract.log 2>@1} message]} {
        error "eco: extraction of $eco_db stopped (see $flow_dir/eco_extract.log): $message"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner ${spef}_$corner.spef
    }
}

# Writes this session's database for the next extraction.
proc save_for_extraction {} {
    global flow_dir eco_db
    set eco_db $flow_dir/eco_work.odb
    write_db $eco_db
}

# Counts what is left to repair and prints it: slew, load, setup, hold and antenna misses.
proc eco_state {label} {
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set antennas [check_antennas]
    puts [format "eco: %s slew %d load %d setup %.3f hold %.3f antenna nets %d" \
        $label $slew $load $setup $hold $antennas]
    return [expr {$slew + $load + ($setup < 0) + ($hold < 0) + $antennas}]
}

# Pins and place of every instance, to find the nets that an edit touched.
proc instance_marks {} {
    set marks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getMTerm] getName]=[$net getName]
            }
        }
        dict set marks [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $marks
}

proc touched_nets {before} {
    set block [ord::get_db_block]
    set touched [dict create]
    set after [instance_marks]
    set changed {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        if {$old eq $new} {
            continue
        }
        foreach mark [concat [lindex $old 3] [lindex $new 3]] {
            dict set touched [lindex [split $mark =] 1] 1
        }
        lappend changed $name
    }
    puts "eco: [llength $changed] cells changed"
    set nets {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets whose routed wire has a slanted step, which the detailed router refuses (DRT-1010).
proc slanted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint]
                if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
                    lappend nets $net
                    break
                }
                set last $point
            } elseif {$op == $odb::dbWireDecoder_PATH} {
                set last {}
            } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last [$decoder getPoint]
            }
        }
    }
    return $nets
}

# Detailed routing of the touched nets. Should the router still stop on a wire that it reads
# as slanted (DRT-1010), the nets that it names lose their wires and the route starts again.
proc route_eco {label} {
    global flow_dir droute_iterations
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        if {![catch {tee -variable ::route_output route_once}]} {
            return
        }
        set nets {}
        foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $::route_output] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} {
            error "eco: detailed routing stopped in $label"
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: $label, [llength $nets] nets with slanted pin joins routed again"
    }
    error "eco: detailed routing of $label still stopped after $attempt attempts"
}

proc route_once {} {
    global flow_dir droute_iterations
    detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
}

# Legalizes only new and resized cells: the rest stay where routing left them.
proc place_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The padding of the tie cells only steers new placements. Some cells that routing
    # left beside a tie cell break it, and they are not moved here.
    set_placement_padding -masters $::tie_cell -left 0 -right 0
    check_placement -verbose
    set_placement_padding -masters $::tie_cell -left 1 -right 1
}

# repair rounds
# Every round times the extracted layout, repairs slew, load and timing on it, routes the
# touched nets again, then repairs antennas with the detailed router. Diodes and new
# wires change the loads, so the next round times the layout again.
for {set round 0} {$round < $eco_rounds} {incr round} {
    if {$round > 0} {
        save_for_extraction
    }
    extract_corners
    if {[eco_state "round $round start:"] == 0} {
        break
    }

    set before [instance_marks]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
    repair_timing -hold -hold_margin 0.02
    place_changed $before
    set nets [touched_nets $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set slanted_before [llength [slanted_nets]]
    global_route -end_incremental
    set slanted [slanted_nets]
    puts "eco: round $round [llength $nets] nets touched, slanted wires on $slanted_before nets before the incremental global route and [llength $slanted] after (both expected 0)"
    foreach net $slanted {
        odb::dbWire_destroy [$net getWire]
    }
    route_eco "round $round"
    step_done "eco_round_$round"

    if {[check_antennas] > 0} {
        if {[catch {repair_antennas -ratio_margin 30} message]} {
            puts "eco: antenna repair stopped in round $round: $message"
        } else {
            route_eco "antenna round $round"
        }
        step_done "eco_antenna_round_$round"
    }
    global_connect
}

# final state
save_for_extraction
extract_corners
set left [eco_state "final:"]
check_antennas -report_file $flow_dir/eco_antenna.rpt
set reports $flow_dir/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_tns -digits 3
report_design_area

write_checkpoint eco
