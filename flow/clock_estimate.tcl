# Clock insertion delay estimate along the planned core_clk trunk, from the placed design.
# We find the clock pin farthest from the north entry along the channels, then time a
# probe copy of the planned path (clkbuf_8 trunk on met4, a clock gate and two leaf
# levels) placed in memory on that route. The database is not written back.

source flow/load.tcl
load_design $flow_dir/place.odb
load_settings
read_sdc constraints/dracaena_acq.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]

proc center {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# channel geometry from the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach leaf [concat $north_row $south_row] {
            if {[string match "*${leaf}.*" [$inst getName]]} {
                dict set banks $leaf [$inst getBBox]
            }
        }
    }
}
set channel_low [tcl::mathfunc::max {*}[lmap leaf $south_row {expr {[[dict get $banks $leaf] yMax] / $dbu}}]]
set channel_high [tcl::mathfunc::min {*}[lmap leaf $north_row {expr {[[dict get $banks $leaf] yMin] / $dbu}}]]
set channel_y [expr {($channel_low + $channel_high) / 2.0}]

# passages from the central channel to the outer channels: edge channels and gaps
set passages [list [expr {($core_x0 + [[dict get $banks [lindex $north_row 0]] xMin] / $dbu) / 2.0}]]
for {set column 0} {$column < [llength $north_row] - 1} {incr column} {
    set west [expr {[[dict get $banks [lindex $north_row $column]] xMax] / $dbu}]
    set east [expr {[[dict get $banks [lindex $north_row [expr {$column + 1}]]] xMin] / $dbu}]
    lappend passages [expr {($west + $east) / 2.0}]
}
lappend passages [expr {($core_x1 + [[dict get $banks [lindex $north_row end]] xMax] / $dbu) / 2.0}]

# clock entry
set entry [$block findBTerm $clock_entry]
lassign [center [[lindex [$entry getBPins] 0] getBBox]] entry_x entry_y

# clock pins of core_clk, through the clock gates
set sinks {}
set pending [list [$entry getNet]]
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set master [[$term getInst] getMaster]
        if {[string match "*dlclkp*" [$master getName]] || [string match "*clkbuf*" [$master getName]] || [string match "*clkinv*" [$master getName]]} {
            foreach out [[$term getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        } else {
            lappend sinks $term
        }
    }
}

# longest route: down the middle gap, along the central channel, then out through a passage
proc route {x y} {
    global entry_x entry_y channel_y channel_low channel_high passages
    set down [expr {abs($entry_y - $channel_y) + abs($y - $channel_y)}]
    if {$y >= $channel_low && $y <= $channel_high} {
        return [list [expr {$down + abs($x - $entry_x)}] $x]
    }
    set best 1e12
    foreach passage $passages {
        set length [expr {abs($passage - $entry_x) + abs($x - $passage)}]
        if {$length < $best} {
            set best $length
            set via $passage
        }
    }
    return [list [expr {$down + $best}] $via]
}

set longest 0.0
foreach term $sinks {
    lassign [center [$term getBBox]] x y
    lassign [route $x $y] length via
    if {$length > $longest} {
        set longest $length
        set far_term $term
        set far_point [list $x $y]
        set far_via $via
    }
}
puts [format "clock_estimate: %d clock pins of %s; the farthest is %s/%s, %.0f um along the channels" \
    [llength $sinks] $clock_entry [[$far_term getInst] getName] [[$far_term getMTerm] getName] $longest]

# route corners, then stage points every spacing along them
lassign $far_point far_x far_y
if {$far_y >= $channel_low && $far_y <= $channel_high} {
    set corners [list [list $entry_x $entry_y] [list $entry_x $channel_y] [list $far_x $channel_y] [list $far_x $far_y]]
} else {
    set corners [list [list $entry_x $entry_y] [list $entry_x $channel_y] [list $far_via $channel_y] [list $far_via $far_y] [list $far_x $far_y]]
}
set stages [expr {max(1, int(ceil($longest / $trunk_stage_max)))}]
set spacing [expr {$longest / $stages}]
if {$spacing < $trunk_stage_min && $stages > 1} {
    set stages [expr {$stages - 1}]
    set spacing [expr {$longest / $stages}]
}

proc point_at {distance} {
    global corners
    set walked 0.0
    for {set index 0} {$index < [llength $corners] - 1} {incr index} {
        lassign [lindex $corners $index] x0 y0
        lassign [lindex $corners [expr {$index + 1}]] x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked + $step >= $distance && $step > 0} {
            set part [expr {($distance - $walked) / $step}]
            return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
        }
        set walked [expr {$walked + $step}]
    }
    return [lindex $corners end]
}

# probe path: port, trunk buffers, clock gate, two leaf levels, a cluster of 16 flops
proc probe_cell {master_name name x y} {
    global db block dbu
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax] - [$master getWidth], round($x * $dbu)))}]
    set y [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax] - [$master getHeight], round($y * $dbu)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc probe_connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

set net [odb::dbNet_create $block probe_trunk_0]
set port [odb::dbBTerm_create $net probe_clock]
$port setIoType INPUT
set pin [odb::dbBPin_create $port]
set entry_box [[lindex [$entry getBPins] 0] getBBox]
odb::dbBox_create $pin [[lindex [[lindex [$entry getBPins] 0] getBoxes] 0] getTechLayer] \
    [$entry_box xMin] [$entry_box yMin] [$entry_box xMax] [$entry_box yMax]
$pin setPlacementStatus FIRM

for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [probe_cell $trunk_buffer probe_trunk_buffer_$stage {*}[point_at [expr {$stage * $spacing}]]]
    probe_connect $buffer A $net
    set net [odb::dbNet_create $block probe_trunk_[expr {$stage + 1}]]
    probe_connect $buffer X $net
}
set gate [probe_cell ${cell_prefix}sdlclkp_4 probe_gate $far_x $far_y]
probe_connect $gate CLK $net
set net [odb::dbNet_create $block probe_gated]
probe_connect $gate GCLK $net
set leaf_masters [list ${cell_prefix}clkbuf_8 ${cell_prefix}clkbuf_4]
for {set level 0} {$level < 2} {incr level} {
    set leaf [probe_cell [lindex $leaf_masters $level] probe_leaf_$level [expr {$far_x + 30.0 * ($level + 1)}] $far_y]
    probe_connect $leaf A $net
    set net [odb::dbNet_create $block probe_leaf_net_$level]
    probe_connect $leaf X $net
}
for {set flop 0} {$flop < 16} {incr flop} {
    set sink [probe_cell ${cell_prefix}dfxtp_1 probe_sink_$flop [expr {$far_x + 60.0 + 5.0 * ($flop % 4)}] [expr {$far_y + 2.72 * ($flop / 4)}]]
    probe_connect $sink CLK $net
}

# timing of the probe path at ss with the derates
create_clock -name probe_clock -period 12.218 [get_ports probe_clock]
set_propagated_clock [get_clocks probe_clock]
estimate_parasitics -placement

# latest arrival of the probe clock at a pin, in ns
proc latest_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [sta::time_sta_ui $latest]
}

set at_gate [latest_arrival probe_gate/CLK]
set at_sink 0.0
for {set flop 0} {$flop < 16} {incr flop} {
    set at_sink [expr {max($at_sink, [latest_arrival probe_sink_$flop/CLK])}]
}
puts [format "clock_estimate: trunk of %d %s stages %.0f um apart on %s" $stages $trunk_buffer $spacing [lindex $clock_layers end]]
puts [format "clock_estimate: %.3f ns at the clock gate, %.3f ns at the far registers after two leaf levels" $at_gate $at_sink]
puts [format "clock_estimate: insertion delay %.3f ns (plan 3.3 ns, limit 3.5 ns)" $at_sink]
