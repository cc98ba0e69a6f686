# ECO repair of slew, load, setup and hold on the extracted layout, then the incremental
# global route of the touched nets. Exits with 4 when nothing is left to repair.

source flow/eco_common.tcl
read_eco_spef
if {[eco_state "round $::env(ECO_ROUND) start:"] == 0} {
    exit 4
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

# Nets of the changed cells and of the cells that abut them in their row. The router finds
# pin access anew beside a changed cell, and an old wire into an abutting cell can then
# lose its access point (DRT-1231).
proc touched_nets {before} {
    set block [ord::get_db_block]
    set touched [dict create]
    set after [instance_marks]
    set changed {}
    set spans [dict create]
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
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set box [$inst getBBox]
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set beside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || ![dict exists $spans [$box yMin]]} {
            continue
        }
        foreach span [dict get $spans [$box yMin]] {
            if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
                incr beside
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        dict set touched [$net getName] 1
                    }
                }
                break
            }
        }
    }
    puts "eco: [llength $changed] cells changed, $beside cells in their row that touch them (themselves included)"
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

# Pins over their slew limit at either corner, read from the violator report. Every pin
# line of the report must parse, and the count must match the timer's own count.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^(\S+)\s+(\S+\s+)?-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
            lappend pins $name
        } elseif {[string match "*VIOLATED*" $line]} {
            error "eco: unparsed slew report line: $line"
        }
    }
    set pins [lsort -unique $pins]
    set count [sta::max_slew_violation_count]
    if {[llength $pins] != $count} {
        error "eco: the slew report lists [llength $pins] pins, the timer counts $count"
    }
    return $pins
}

# The project's don't-use list as load_settings applies it. The timer's dont_use property
# holds only the Liberty attribute, and the sizing step took ten buf_12 to buf_16 by it in
# run 016, which the cell-list check then refused.
proc dont_use_names {} {
    set names [dict create]
    set file [open $::dont_use_file]
    foreach cell [split [read $file] "\n"] {
        if {$cell ne "" && ![string match "#*" $cell]} {
            dict set names $cell 1
        }
    }
    close $file
    foreach pattern $::flow_dont_use {
        foreach cell [get_lib_cells -quiet */$pattern] {
            dict set names [get_name $cell] 1
        }
    }
    return $names
}

# The next larger size of a cell that the list allows, or nothing.
proc next_size {master excluded} {
    global cell_prefix
    set next ""
    if {![regexp "^${cell_prefix}(.+)_(\[0-9\]+)\$" $master -> base drive]} {
        return ""
    }
    foreach cell [get_lib_cells -quiet */${cell_prefix}${base}_*] {
        set cell_name [get_name $cell]
        if {![regexp "^${cell_prefix}${base}_(\[0-9\]+)\$" $cell_name -> size]
                || $size <= $drive || [dict exists $excluded $cell_name]} {
            continue
        }
        if {$next eq "" || $size < $next_size} {
            set next $cell_name
            set next_size $size
        }
    }
    return $next
}

# Nets that repair_design leaves over the slew limit on the extracted layout. On run 015
# it left 54 pins after two rounds, among them a nand2_1 that drives one gate 307 um away
# and nine antenna diodes, and a sedfxbp_2 that drives 0.133 pF; why it leaves them was
# not found. Here each such net's driver steps to the next size of its own cell that the
# cell list allows, and a driver that has no larger size (a flop, an SRAM output) gets a
# buffer in front of all its loads. Clock nets are the tree's and stay as they are.
proc size_slew_drivers {allow_buffers} {
    global cell_prefix
    set block [ord::get_db_block]
    set sized 0
    set buffered 0
    set drivers [dict create]
    set excluded [dont_use_names]
    set sizes {}
    set buffers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        # The database keeps bus names with escaped brackets, so the net is looked up
        # through the timer rather than by name.
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[llength [get_property $driver clocks]] == 0} {
                dict set drivers [get_full_name $driver] [get_full_name $net]
            }
        }
    }
    dict for {driver net_name} $drivers {
        set cell [get_cells -of_objects [get_pins $driver]]
        set inst_name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set next [next_size $master $excluded]
        if {$next ne "" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
            lappend sizes $inst_name $next
        } elseif {$allow_buffers} {
            lappend buffers $net_name
        }
    }
    # The buffers go in first: after a replace_cell, insert_buffer stops on the parasitics
    # state (EST-0104), as seen on a placed database.
    foreach net_name $buffers {
        # insert_buffer crashes while it makes a name of its own, so it gets both names.
        set name eco_slew_$::env(ECO_ROUND)_$buffered
        insert_buffer -buffer_cell ${cell_prefix}buf_8 -net $net_name \
            -buffer_name ${name}_buf -net_name ${name}_net
        incr buffered
    }
    foreach {inst_name next} $sizes {
        replace_cell $inst_name $next
        incr sized
    }
    return [list $sized $buffered]
}

# repair
# Every changed cell costs a detailed route of its region, and a legalized upsize in the
# crowded peak-list logic moves its neighbours (up to 73.7 um in run 020's first round, where
# repair_design changed 74 cells for 13 nets with margins of 10%). The extraction is the
# sign-off extraction's, so the margins are 2%. The sizing steps run up to three passes, since
# one size up left run 020's nand2 into a gate 345 um away and 14 antenna diodes at 16 pins
# over the limit, for a second round; buffers go in on the first pass only (EST-0104 after a
# replace_cell).
set before [instance_marks]
global_route -start_incremental
repair_design -slew_margin 2 -cap_margin 2
set slew_before [llength [slew_violators]]
set sized 0
set buffered 0
for {set pass 0} {$pass < 3 && [llength [slew_violators]] > 0} {incr pass} {
    lassign [size_slew_drivers [expr {$pass == 0}]] pass_sized pass_buffered
    incr sized $pass_sized
    incr buffered $pass_buffered
    if {$pass_sized + $pass_buffered == 0} {
        break
    }
}
puts "eco: round $::env(ECO_ROUND) slew pins after repair_design $slew_before,\
    $sized drivers sized up and $buffered buffered in $pass passes, [llength [slew_violators]] pins left"
# Setup is repaired by sizing alone: a buffering or buffer-removal move needs the net's tree from the global
# routes, which the guides of a routed database do not always give (RSZ-0074 on a ten-pin
# net in run 020, "found route to 1 pins, expected 10").
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.02
place_changed $before

# touched nets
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
puts "eco: round $::env(ECO_ROUND) [llength $nets] nets touched, slanted wires on $slanted_before nets before the incremental global route and [llength $slanted] after (both expected 0)"
foreach net $slanted {
    odb::dbWire_destroy [$net getWire]
}

# The detailed router's session reads the guides from the database.
set unguided 0
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
puts "eco: round $::env(ECO_ROUND) touched nets without a guide in the database: $unguided"
global_connect
write_db $::env(ECO_OUT)
