# Holds a placed database to the floorplan and scan plan in flow/settings.tcl (openroad -exit)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/place.odb"}]
if {![file exists $database]} {
    puts "check_floorplan: no database $database"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {passed item detail} {
    global failures
    if {$passed} {
        puts "check_floorplan: PASS $item: $detail"
    } else {
        puts "check_floorplan: FAIL $item: $detail"
        incr failures
    }
}

proc microns {box} {
    global dbu
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set die [microns [$block getDieArea]]
set core [microns [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# A database with routed wires comes after the clock tree, repair and routing stages.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# utilization of cells, taps and macros, without filler cells
# The plan holds at placement, and the tree, repair and ECO stages add cells to it, so a
# routed database gets the figure and no verdict.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$used / $core_area}]
set utilization_text [format "%.2f%% of %.3f mm2 (plan %.0f%% within %.1f points)" [expr {100 * $utilization}] [expr {$core_area / 1e6}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {$routed} {
    puts "check_floorplan: NOT JUDGED utilization: $utilization_text; the plan is judged on the placed database, and this one is routed"
} else {
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization $utilization_text
}
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict [expr {abs($aspect - $aspect_ratio) < 0.01}] aspect [format "%.3f (plan %.2f)" $aspect $aspect_ratio]

# macros by instance name, with their orientation
proc planned_macro {leaf} {
    global macros
    foreach inst $macros {
        if {[string match "*${leaf}.*" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set planned {}
foreach leaf $north_row {
    lappend planned $leaf $orientation(north)
}
foreach leaf $south_row {
    lappend planned $leaf $orientation(south)
}
foreach leaf $channel_macros {
    lappend planned $leaf $orientation($leaf)
}
verdict [expr {[llength $macros] == [llength $planned] / 2}] macro_count "[llength $macros] macros (plan [expr {[llength $planned] / 2}])"
foreach {leaf orient} $planned {
    set inst [planned_macro $leaf]
    if {$inst eq ""} {
        verdict 0 macro/$leaf "not found"
        continue
    }
    set box($leaf) [microns [$inst getBBox]]
    verdict [expr {[$inst getOrient] eq $orient && [$inst isFixed]}] macro/$leaf "[$inst getName] [$inst getOrient], [$inst getPlacementStatus] (plan $orient, fixed)"
}

# The read port (dout1, clk1) of each bank must face the central channel.
set channel_low -1e9
set channel_high 1e9
foreach leaf $south_row {
    if {[info exists box($leaf)]} {
        set channel_low [expr {max($channel_low, [lindex $box($leaf) 3])}]
    }
}
foreach leaf $north_row {
    if {[info exists box($leaf)]} {
        set channel_high [expr {min($channel_high, [lindex $box($leaf) 1])}]
    }
}
foreach leaf [concat $north_row $south_row] {
    set inst [planned_macro $leaf]
    if {$inst eq ""} {
        continue
    }
    set facing 0
    set total 0
    foreach term [$inst getITerms] {
        if {![string match "dout1*" [[$term getMTerm] getName]] && [[$term getMTerm] getName] ne "clk1"} {
            continue
        }
        set pin_y [expr {([[$term getBBox] yMin] + [[$term getBBox] yMax]) / 2.0 / $dbu}]
        set middle [expr {([lindex $box($leaf) 1] + [lindex $box($leaf) 3]) / 2.0}]
        incr total
        if {($leaf in $north_row && $pin_y < $middle) || ($leaf in $south_row && $pin_y > $middle)} {
            incr facing
        }
    }
    verdict [expr {$total > 0 && $facing == $total}] read_port/$leaf "$facing of $total dout1 and clk1 pins face the central channel"
}

# rows in plan order, west to east
foreach row [list $north_row $south_row] {
    set previous -1e9
    set ordered 1
    foreach leaf $row {
        if {[info exists box($leaf)]} {
            set ordered [expr {$ordered && [lindex $box($leaf) 0] > $previous}]
            set previous [lindex $box($leaf) 0]
        }
    }
    verdict $ordered order/[lindex $row 0] "[join $row { }] from west to east"
}

# edge and outer channels
set west_gap 1e9
set east_gap 1e9
set north_gap 1e9
set south_gap 1e9
foreach leaf [array names box] {
    lassign $box($leaf) x0 y0 x1 y1
    set west_gap [expr {min($west_gap, $x0 - $core_x0)}]
    set east_gap [expr {min($east_gap, $core_x1 - $x1)}]
    set north_gap [expr {min($north_gap, $core_y1 - $y1)}]
    set south_gap [expr {min($south_gap, $y0 - $core_y0)}]
}
foreach {side width plan} [list west $west_gap $edge_channel east $east_gap $edge_channel north $north_gap $outer_channel south $south_gap $outer_channel] {
    verdict [expr {abs($width - $plan) <= $macro_top_pitch}] channel/$side [format "%.1f um (plan %.0f within %.1f)" $width $plan $macro_top_pitch]
}

# keep-outs: no row and no cell within the halo of a macro
set halo_boxes {}
foreach leaf [array names box] {
    lassign $box($leaf) x0 y0 x1 y1
    lappend halo_boxes [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
}
set rows_inside 0
foreach row [$block getRows] {
    foreach halo $halo_boxes {
        incr rows_inside [overlaps [microns [$row getBBox]] $halo]
    }
}
set cells_inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    foreach halo $halo_boxes {
        incr cells_inside [overlaps [microns [$inst getBBox]] $halo]
    }
}
verdict [expr {$rows_inside == 0 && $cells_inside == 0}] keep_out [format "%d rows and %d cells within %.1f um of a macro" $rows_inside $cells_inside $macro_halo]

# soft blockages over the gaps between banks
set gap_blockages 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    lassign [microns [$blockage getBBox]] x0 y0 x1 y1
    foreach row [list $north_row $south_row] {
        for {set column 0} {$column < [llength $row] - 1} {incr column} {
            set west [lindex $row $column]
            set east [lindex $row [expr {$column + 1}]]
            if {![info exists box($west)] || ![info exists box($east)]} {
                continue
            }
            if {$x0 >= [lindex $box($west) 2] && $x1 <= [lindex $box($east) 0] && $y0 < [lindex $box($west) 3] && $y1 > [lindex $box($west) 1]} {
                incr gap_blockages
            }
        }
    }
}
set gap_count [expr {[llength $north_row] + [llength $south_row] - 2}]
verdict [expr {$gap_blockages == $gap_count}] gap_blockages "$gap_blockages soft blockages over the $gap_count gaps between banks"

# pins on their planned edges, on signal layers
set sides {}
foreach pattern $west_pins {
    lappend sides $pattern west
}
foreach pattern $east_pins {
    lappend sides $pattern east
}
foreach pattern [concat $north_pins_west_gap $north_pins_middle_gap $north_pins_east_gap] {
    lappend sides $pattern north
}
set misplaced {}
set port_count 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr port_count
    set name [$term getName]
    set plan ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set plan $side
            break
        }
    }
    set pins [$term getBPins]
    if {$plan eq "" || [llength $pins] != 1} {
        lappend misplaced "$name (no planned edge or [llength $pins] pins)"
        continue
    }
    set pin [lindex $pins 0]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    lassign [microns [$pin getBBox]] x0 y0 x1 y1
    set edge [expr {$x0 <= [lindex $die 0] ? "west" : $x1 >= [lindex $die 2] ? "east" : $y1 >= [lindex $die 3] ? "north" : $y0 <= [lindex $die 1] ? "south" : "inside"}]
    if {$edge ne $plan || [$layer getName] ni [list $pin_layer(horizontal) $pin_layer(vertical)] || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend misplaced "$name on $edge, [$layer getName] (plan $plan)"
    }
}
verdict [expr {[llength $misplaced] == 0}] pins "$port_count signal ports, [llength $misplaced] off plan [lrange $misplaced 0 4]"

# The clock enters over the middle gap, where its trunk turns south.
set clock_term [$block findBTerm $clock_entry]
set middle_west [lindex $north_row 1]
set middle_east [lindex $north_row 2]
if {$clock_term ne "NULL" && [info exists box($middle_west)] && [info exists box($middle_east)]} {
    lassign [microns [[lindex [$clock_term getBPins] 0] getBBox]] x0 y0 x1 y1
    verdict [expr {$x0 > [lindex $box($middle_west) 2] && $x1 < [lindex $box($middle_east) 0]}] clock_entry \
        [format "%s at x %.1f, between %s and %s" $clock_entry $x0 $middle_west $middle_east]
} else {
    verdict 0 clock_entry "$clock_entry or the middle banks not found"
}

# routing layers: signals on met1 to met4, met5 for power alone
set top_signal [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
verdict [expr {$block_top == $top_signal}] routing_layers "the block routes signals up to level $block_top (plan [lindex $signal_layers end], level $top_signal)"
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
                incr high_signal
            }
        }
    }
    foreach special [$net getSWires] {
        foreach shape [$special getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_signal
            }
        }
    }
}
verdict [expr {$high_signal == 0}] signal_layers "$high_signal signal shapes above [lindex $signal_layers end]"
set supply_layers {}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        verdict 0 supply/$net_name "no such net"
        continue
    }
    set layers {}
    foreach special [$net getSWires] {
        foreach shape [$special getWires] {
            set long [expr {max([$shape getDX], [$shape getDY]) / $dbu > 10.0}]
            if {![$shape isVia] && $long} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    set pin_layers {}
    set term [$block findBTerm $net_name]
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                lappend pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    verdict [expr {$layers eq [lsort $power_layers] && $pin_layers eq "met5"}] supply/$net_name "rails and straps on $layers, pins on $pin_layers (plan [lsort $power_layers], pins met5)"
}

# scan flops
set scan_flops 0
set plain_flops {}
set all_flops {}
foreach inst [$block getInsts] {
    set name [string range [[$inst getMaster] getName] [string length $cell_prefix] end]
    if {[regexp {^s(e)?df} $name]} {
        incr scan_flops
        lappend all_flops $inst
    } elseif {[regexp {^(e)?df} $name]} {
        lappend plain_flops [$inst getName]
        lappend all_flops $inst
    }
}
verdict [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] scan_flops "$scan_flops scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 2]"

# Scan chains, traced in the database from each scan_in port through the SCD pins and
# the lockup latches to scan_out. Skipped only on a database placed before stitching.
proc net_of_port {name} {
    global block
    return [[$block findBTerm $name] getNet]
}

# SCD pins and lockup-latch inputs on a net, through any repair buffers and delay cells
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
            lappend loads $inst
        } elseif {[regexp {__(buf|dlygate|dlymetal|clkbuf)} $master] && [$inst findITerm X] ne "NULL"} {
            set loads [concat $loads [scan_loads [[$inst findITerm X] getNet]]]
        }
    }
    return $loads
}

# true when the net reaches an output port, through buffers
proc reaches_port {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|dlygate|dlymetal)} [[$inst getMaster] getName]] && [$inst findITerm X] ne "NULL"} {
            if {[reaches_port [[$inst findITerm X] getNet]]} {
                return 1
            }
        }
    }
    return 0
}

proc clock_port_of {inst} {
    global block
    set pin [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm GATE_N]}]
    set net [$pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return unknown
        }
        set input NULL
        foreach name {A CLK} {
            if {[$driver findITerm $name] ne "NULL"} {
                set input [$driver findITerm $name]
                break
            }
        }
        if {$input eq "NULL"} {
            return unknown
        }
        set net [$input getNet]
    }
    return unknown
}

set stitched 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "check_floorplan: scan chains not stitched in $database, chain checks skipped"
} else {
    set lengths {}
    set chain_failures {}
    set chained [dict create]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set net [net_of_port "scan_in\[$chain\]"]
        set length 0
        set previous ""
        set last ""
        set seen {}
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                break
            }
            set element [lindex $loads 0]
            if {[dict exists $seen [$element getName]]} {
                lappend chain_failures "chain $chain loops at [$element getName]"
                break
            }
            dict set seen [$element getName] 1
            dict set chained [$element getName] $chain
            set domain [clock_port_of $element]
            set is_latch [string match *dlxtn* [[$element getMaster] getName]]
            if {!$is_latch} {
                if {$previous ne "" && $domain ne $previous && ![string match *dlxtn* [[$last getMaster] getName]]} {
                    lappend chain_failures "chain $chain changes from $previous to $domain at [$element getName] without a lockup latch"
                }
                set previous $domain
                incr length
            }
            set last $element
            set next NULL
            foreach output {Q Q_N} {
                set pin [$element findITerm $output]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    if {[llength [scan_loads [$pin getNet]]] || [reaches_port [$pin getNet]]} {
                        set next [$pin getNet]
                    }
                }
            }
            if {$next eq "NULL"} {
                lappend chain_failures "chain $chain stops at [$element getName]"
                break
            }
            set net $next
        }
        if {![reaches_port $net]} {
            lappend chain_failures "chain $chain does not reach a scan_out port after $length flops"
        }
        if {$last ne "" && [regexp $scan_first_stage_pattern [$last getName]]} {
            lappend chain_failures "chain $chain ends on the synchronizer first stage [$last getName]"
        }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict [expr {[llength $chain_failures] == 0}] scan_chains "[llength $lengths] chains traced [join [lrange $chain_failures 0 2] {, }]"
    verdict [expr {$shortest > 0 && ($longest - $shortest) <= $scan_balance * $longest}] scan_balance \
        "chain lengths $lengths (plan within [expr {100 * $scan_balance}]%)"
    # every flop of the database, scan or not, on one of the traced chains
    set unchained {}
    foreach inst $all_flops {
        if {![dict exists $chained [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    }
    verdict [expr {[llength $all_flops] > 0 && [llength $unchained] == 0}] scan_coverage \
        "[expr {[llength $all_flops] - [llength $unchained]}] of [llength $all_flops] flops on the chains, [llength $unchained] on none [lrange $unchained 0 2]"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures items) on $database"
    exit 1
}
puts "check_floorplan: PASS on $database"
