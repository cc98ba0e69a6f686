# Clock tree: the core_clk H-tree with copies of the clock gates at its leaves, and
# the tree builder's trees for smp_clk and reg_clk

set timing_corners 1
source flow/load.tcl
load_design $flow_dir/scan.odb
load_settings
set flow_test_free 1
read_sdc constraints/dracaena_acq.sdc

# tree cells and shape
# The core_clk tree is built here from clkinv_8 and clkbuf_8, and clkbuf_4 for the port
# delay stages. Each level's loads and the latest path are given in the specification's
# Clocking section. The last cell before the registers drives eight of them from a clkbuf_8, or
# five from a clock gate copy, whose output is about half as strong, within 60 um, so their
# clock pins see under 140 ps at tt (sixteen on clkbuf_4 or a gate copy gave up to 0.3 ns
# in run 006, and five gate copy registers spread over 120 um gave 150 ps in run 013).
set tree_inverter ${cell_prefix}clkinv_8
set leaf_inverter ${cell_prefix}clkinv_8
set free_buffer ${cell_prefix}clkbuf_8
set delay_buffer ${cell_prefix}clkbuf_4
set leaf_fanout 48
set leaf_extent 120.0
set driver_fanout 8
set gate_fanout 5
set driver_extent 60.0
set tap_fanout 3
set tap_extent 150.0
set branch_taps 2
set tree_levels {{x pair median} {x pair median} {xy four median} {y pair median} {x pair median}}

# limits the built tree is checked against
# A tap net is measured along its route, around any macro row in the way, and a tree
# net's load at the placement estimate. Above 0.23 pF a clkinv_8 at ss gives more than
# 0.41 ns of slew.
set tap_reach 300.0
set tree_load_limit 0.23
set port_register_count 118
set port_window 0.35

# The small smp_clk and reg_clk trees are left to the tree builder. Its leaf clusters
# of 20 gave reg_clk pins 147 ps at tt before routing, so they are kept to 12.
set leaf_root_buffer ${cell_prefix}clkbuf_8
set leaf_buffers [list ${cell_prefix}clkbuf_2 ${cell_prefix}clkbuf_4 ${cell_prefix}clkbuf_8]
set leaf_cluster_size 12
set leaf_cluster_diameter 50

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# Nets take the name of their driver with _out, since a netlist cannot give a cell and
# a net one name.
proc new_cell {master_name name x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc pin_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# channel centre from the banks
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach leaf [concat $north_row $south_row] {
            if {[string match "*${leaf}.*" [$inst getName]]} {
                dict set bank_box $leaf [$inst getBBox]
            }
        }
    }
}
set north_low [expr {[tcl::mathfunc::min {*}[lmap leaf $north_row {[dict get $bank_box $leaf] yMin}]] / double($dbu)}]
set south_high [expr {[tcl::mathfunc::max {*}[lmap leaf $south_row {[dict get $bank_box $leaf] yMax}]] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel_y [expr {($south_high + $north_low) / 2.0}]

# Splits points {item x y} in halves across their wider extent until no part holds
# more than limit points or spans more than extent um, which keeps groups compact.
proc bisect_points {points limit {extent Inf}} {
    if {[llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $limit && max($width, $height) <= $extent} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_points [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
        [bisect_points [lrange $sorted $half end] $limit $extent]]
}

# Splits points into ceil(n / limit) compact parts, cutting across the wider extent in
# proportion to the parts on each side, so that 48 registers behind one gate take ten
# copies and not the sixteen that halving would give.
proc chunk_points {points limit {count 0}} {
    if {$count == 0} {
        set count [expr {([llength $points] + $limit - 1) / $limit}]
    }
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set lower_count [expr {$count / 2}]
    set split [expr {round([llength $sorted] * double($lower_count) / $count)}]
    return [concat [chunk_points [lrange $sorted 0 [expr {$split - 1}]] $limit $lower_count] \
        [chunk_points [lrange $sorted $split end] $limit [expr {$count - $lower_count}]]]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# port registers
# Registers on port paths must see the clock close to the mean arrival of all core_clk
# registers, which the SDC's port budgets count from. They get drivers of their own, so
# that the early ones can be delayed below. The walk goes through any logic between a
# port and its registers, because rpt_tready and rep_req_ready reach theirs through gates.
proc is_sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]}]
}
proc walk_inputs {net} {
    global port_registers walked
    if {$net eq "NULL" || [dict exists $walked [$net getName]]} {
        return
    }
    dict set walked [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
            if {[[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
                dict set port_registers [$inst getName] 1
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                walk_inputs [$output getNet]
            }
        }
    }
}
proc walk_outputs {net} {
    global port_registers walked
    if {$net eq "NULL" || [dict exists $walked [$net getName]]} {
        return
    }
    dict set walked [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
            dict set port_registers [$inst getName] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                walk_outputs [$input getNet]
            }
        }
    }
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk smp_clk reg_clk scan_en test_mode core_rst_n smp_rst_n reg_rst_n}
        || [string match scan_* [$bterm getName]]} {
        continue
    }
    set walked {}
    if {[$bterm getIoType] eq "INPUT"} {
        walk_inputs $net
    } else {
        walk_outputs $net
    }
}

# sinks of core_clk, through the clock gates
set clock_port [$block findBTerm $clock_entry]
set clock_net [$clock_port getNet]
set gates {}
set registers {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[string match "*sdlclkp*" [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
        continue
    }
    lassign [pin_location $iterm] x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins [list [list free $iterm] $x $y]
    } else {
        lappend registers [list [list free $iterm] $x $y]
    }
}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [pin_location $iterm] x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins [list [list [$gate getName] $iterm] $x $y]
        } else {
            lappend registers [list [list [$gate getName] $iterm] $x $y]
        }
    }
}
puts "cts: $clock_entry has [llength $registers] register and [llength $macro_pins] macro clock pins, [llength $gates] clock gates"
set core_port_registers 0
foreach point $registers {
    if {[dict exists $port_registers [[[lindex $point 0 1] getInst] getName]]} {
        incr core_port_registers
    }
}
puts "cts: $core_port_registers $clock_entry port registers"
if {$core_port_registers != $port_register_count} {
    error "cts: $core_port_registers $clock_entry port registers found, where the ports have $port_register_count"
}
foreach member [concat $registers $macro_pins] {
    [lindex $member 0 1] disconnect
}
foreach gate $gates {
    [$gate findITerm CLK] disconnect
}

# Clusters. The registers are split into compact clusters of at most leaf_fanout, and
# each macro clock pin is a cluster of its own. A cluster inverter drives copies of
# the clock gates that have sinks in the cluster and small clock buffers for the
# ungated sinks, each over at most driver_fanout sinks, so every sink sees one cell
# after its cluster inverter.
set plain_registers {}
set port_points {}
foreach point $registers {
    if {[dict exists $port_registers [[[lindex $point 0 1] getInst] getName]]} {
        lappend port_points $point
    } else {
        lappend plain_registers $point
    }
}
set port_clusters [bisect_points $port_points $leaf_fanout $leaf_extent]
set clusters [concat [bisect_points $plain_registers $leaf_fanout $leaf_extent] [bisect_points $macro_pins 1] $port_clusters]
set first_port_cluster [expr {[llength $clusters] - [llength $port_clusters]}]
set cluster_inputs {}
set port_cluster_inputs {}
set port_drivers {}
set gate_copies 0
set free_drivers 0
foreach cluster $clusters {
    set name clock_cluster_[expr {[llength $cluster_inputs] + [llength $port_cluster_inputs]}]
    lassign [centroid $cluster] x y
    set inverter [new_cell $leaf_inverter $name $x $y]
    set cluster_net [odb::dbNet_create $block ${name}_out]
    connect $inverter Y $cluster_net
    if {[llength $cluster_inputs] + [llength $port_cluster_inputs] >= $first_port_cluster} {
        lappend port_cluster_inputs [list [$inverter findITerm A] $x $y]
    } else {
        lappend cluster_inputs [list [$inverter findITerm A] $x $y]
    }

    set groups {}
    foreach point $cluster {
        set is_port [dict exists $port_registers [[[lindex $point 0 1] getInst] getName]]
        dict lappend groups [list [lindex $point 0 0] $is_port] $point
    }
    set part 0
    dict for {key points} $groups {
        lassign $key group is_port
        set limit [expr {$group eq "free" ? $driver_fanout : $gate_fanout}]
        foreach chunk [concat {*}[lmap piece [chunk_points $points $limit] {bisect_points $piece $limit $driver_extent}]] {
            lassign [centroid $chunk] chunk_x chunk_y
            if {$group eq "free"} {
                set driver [new_cell $free_buffer ${name}_free_$part $chunk_x $chunk_y]
                set net [odb::dbNet_create $block ${name}_free_${part}_out]
                connect $driver A $cluster_net
                connect $driver X $net
                incr free_drivers
            } else {
                set gate [$block findInst $group]
                set driver [new_cell [[$gate getMaster] getName] ${group}_${name}_$part $chunk_x $chunk_y]
                set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_${name}_$part]
                connect $driver CLK $cluster_net
                connect $driver GATE [[$gate findITerm GATE] getNet]
                connect $driver SCE [[$gate findITerm SCE] getNet]
                connect $driver GCLK $net
                incr gate_copies
            }
            foreach point $chunk {
                [lindex $point 0 1] connect $net
            }
            if {$is_port} {
                lappend port_drivers $driver
            }
            incr part
        }
    }
}

# H-tree from the clock pin to the taps
# The root at the pin drives the run down the middle gap to the centre of the central
# channel. Each level cuts its box across x, y or both and puts a node in each part. On a
# pair level every side has its own inverter at the parent node, so that no long run
# carries a second branch, and on a shared level one inverter drives them all. The box
# is the channel between the macro rows, from end to end of the core.
# Root, levels, tap and cluster inverters must add up to an even count, so that every
# register is in phase with the pin.
if {(1 + [llength $tree_levels] + 2) % 2} {
    error "cts: [llength $tree_levels] tree levels would invert the clock"
}
set tree_net_names {}
proc tree_net {name {trunk 1}} {
    global block tree_net_names
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    if {$trunk} {
        lappend tree_net_names $name
    }
    return $net
}

# A node that falls on a macro (SNAP and HIST stand in the channel) moves to a free side
# of it, just outside the halo. Of the four sides it takes the one that adds least to the
# way from the node to the centroid of what it drives, so that a tap beside HIST does not
# end up on the far face from its clusters.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
}
proc free_point {x y {target {}}} {
    global macro_boxes macro_halo
    if {$target eq ""} {
        set target [list $x $y]
    }
    lassign $target target_x target_y
    set margin [expr {$macro_halo + 4.0}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            set moves [list [list [expr {$x0 - $margin - 3.0}] $y] [list [expr {$x1 + $margin}] $y] \
                [list $x [expr {$y0 - $margin - 3.0}]] [list $x [expr {$y1 + $margin}]]]
            set best [lindex [lsort -real -index 0 [lmap move $moves {
                lassign $move move_x move_y
                list [expr {abs($move_x - $x) + abs($move_y - $y) + [route_length $move_x $move_y $target_x $target_y]}] $move_x $move_y}]] 0]
            return [lrange $best 1 2]
        }
    }
    return [list $x $y]
}

# Route length between two points is the Manhattan distance plus the way around a macro
# that every monotone route between them would cross. A register in the outer channel
# over the middle of PRN0 is 2 x 238 um further from a node below it than it looks.
proc route_length {x0 y0 x1 y1} {
    global macro_boxes
    set low_x [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    set length [expr {$high_x - $low_x + $high_y - $low_y}]
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        set mx0 [expr {$mx0 + 1.0}]
        set my0 [expr {$my0 + 1.0}]
        set mx1 [expr {$mx1 - 1.0}]
        set my1 [expr {$my1 - 1.0}]
        if {$mx0 <= $low_x && $mx1 >= $high_x && $my0 > $low_y && $my1 < $high_y} {
            set length [expr {$length + 2.0 * min($low_x - $mx0, $mx1 - $high_x)}]
        } elseif {$my0 <= $low_y && $my1 >= $high_y && $mx0 > $low_x && $mx1 < $high_x} {
            set length [expr {$length + 2.0 * min($low_y - $my0, $my1 - $high_y)}]
        }
    }
    return $length
}

# The tree box is the central channel from end to end of the core. The level-1 inverters
# sit at its centre, where the root's run ends.
set tree_x0 [expr {[$core xMin] / double($dbu)}]
set tree_x1 [expr {[$core xMax] / double($dbu)}]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set half_height [expr {($north_low - $south_high) / 2.0}]

set root [new_cell $tree_inverter clock_root $entry_x [expr {$core_y1 - 12.0}]]
set root_net [tree_net clock_root_out]
connect $root A $clock_net
connect $root Y $root_net
set net_levels [dict create clock_root_out root]

# outer-channel branches
# Clusters beyond the macro rows (the outer channels and the macro clock pins up the gaps
# and edge channels) are reached through the passage nearest to them, and clusters in
# the edge channel behind SNAP or HIST round that macro's nearer corner. Each such group
# gets a branch of its own. A stand-in member at the mouth of its way into the channel
# takes part in the cuts, and at the last level its node drives a net of its own to a
# tap beside the group.
set north_high [expr {[tcl::mathfunc::max {*}[lmap leaf $north_row {[dict get $bank_box $leaf] yMax}]] / double($dbu)}]
set south_low [expr {[tcl::mathfunc::min {*}[lmap leaf $south_row {[dict get $bank_box $leaf] yMin}]] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set columns [lsort -real -index 0 [lmap leaf $north_row {
    list [expr {[[dict get $bank_box $leaf] xMin] / double($dbu)}] [expr {[[dict get $bank_box $leaf] xMax] / double($dbu)}]}]]
set passages {}
set previous $tree_x0
foreach column $columns {
    lappend passages [expr {($previous + [lindex $column 0]) / 2.0}]
    set previous [lindex $column 1]
}
lappend passages [expr {($previous + $tree_x1) / 2.0}]

set edge_boxes {}
foreach inst [$block getInsts] {
    foreach name $channel_macros {
        if {[[$inst getMaster] isBlock] && [string match "*${name}.*" [$inst getName]]} {
            set box [$inst getBBox]
            lappend edge_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
}

set channel_members {}
set outer_groups {}
foreach member [concat $cluster_inputs $port_cluster_inputs] {
    lassign $member input x y
    if {$y > $north_low + 1.0 || $y < $south_high - 1.0} {
        set side [expr {$y > $north_low + 1.0 ? "north" : "south"}]
        set passage [lindex [lsort -real [lmap centre $passages {expr {abs($centre - $x)}}]] 0]
        foreach centre $passages {
            if {abs($centre - $x) == $passage} {
                dict lappend outer_groups [list $side $centre] $member
                break
            }
        }
        continue
    }
    set behind {}
    foreach box $edge_boxes {
        lassign $box x0 y0 x1 y1
        if {$y > $y0 && $y < $y1 && (($x < $x0 && $x0 - $tree_x0 < $outer_channel) || ($x > $x1 && $tree_x1 - $x1 < $outer_channel))} {
            set behind $box
        }
    }
    if {$behind ne ""} {
        dict lappend outer_groups [list edge $behind] $member
    } else {
        lappend channel_members $member
    }
}
set branch_count 0
set branch_nodes {}
dict for {key members} $outer_groups {
    lassign $key side place
    lassign [centroid $members] node_x node_y
    if {$side eq "edge"} {
        lassign $place x0 y0 x1 y1
        set mouth_x [expr {$node_x < $x0 ? ($tree_x0 + $x0) / 2.0 : ($x1 + $tree_x1) / 2.0}]
        set mouth_y [expr {$node_y - $y0 < $y1 - $node_y ? $y0 - $macro_halo - 2.0 : $y1 + $macro_halo + 2.0}]
    } else {
        if {$side eq "north" && [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]] > $north_high} {
            set node_y [expr {($north_high + $core_y1) / 2.0}]
        } elseif {$side eq "south" && [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]] < $south_low} {
            set node_y [expr {($core_y0 + $south_low) / 2.0}]
        }
        set mouth_x $place
        set mouth_y [expr {$side eq "north" ? $north_low - 1.5 : $south_high + 1.5}]
    }
    dict set branch_nodes branch:$branch_count [list $node_x $node_y $members]
    lappend channel_members [list branch:$branch_count $mouth_x $mouth_y]
    incr branch_count
}

# A centre cut halves the box. A median cut splits its clusters evenly, so that the dense
# middle of the channel gets as many taps as its ends and every tap a similar load.
proc split_members {members axis cut} {
    set index [expr {$axis eq "x" ? 1 : 2}]
    set lower {}
    set upper {}
    foreach member $members {
        if {[lindex $member $index] < $cut} {
            lappend lower $member
        } else {
            lappend upper $member
        }
    }
    return [list $lower $upper]
}

proc median_cut {members axis low high} {
    set index [expr {$axis eq "x" ? 1 : 2}]
    set values [lsort -real [lmap member $members {lindex $member $index}]]
    set count [llength $values]
    if {$count < 2} {
        return [expr {($low + $high) / 2.0}]
    }
    set half [expr {$count / 2}]
    return [expr {([lindex $values [expr {$half - 1}]] + [lindex $values $half]) / 2.0}]
}

# Child boxes {x y width height members} from cutting a box across one axis. Below a
# median cut the child's node moves to the centroid of its clusters.
proc cut_box {box axis split} {
    lassign $box x y width height members
    if {$axis eq "x"} {
        set low [expr {$x - $width / 2.0}]
        set high [expr {$x + $width / 2.0}]
    } else {
        set low [expr {$y - $height / 2.0}]
        set high [expr {$y + $height / 2.0}]
    }
    set cut [expr {$split eq "median" ? [median_cut $members $axis $low $high] : ($low + $high) / 2.0}]
    set cut [expr {min(max($cut, $low + 1.0), $high - 1.0)}]
    lassign [split_members $members $axis $cut] lower upper
    set lower_middle [expr {($low + $cut) / 2.0}]
    set upper_middle [expr {($cut + $high) / 2.0}]
    if {$split eq "median"} {
        set index [expr {$axis eq "x" ? 0 : 1}]
        if {[llength $lower]} {
            set lower_middle [expr {min(max([lindex [centroid $lower] $index], $low), $cut)}]
        }
        if {[llength $upper]} {
            set upper_middle [expr {min(max([lindex [centroid $upper] $index], $cut), $high)}]
        }
    }
    if {$axis eq "x"} {
        return [list [list $lower_middle $y [expr {$cut - $low}] $height $lower] \
            [list $upper_middle $y [expr {$high - $cut}] $height $upper]]
    }
    return [list [list $x $lower_middle $width [expr {$cut - $low}] $lower] \
        [list $x $upper_middle $width [expr {$high - $cut}] $upper]]
}

# On a pair level each side of the cut has its own inverter at the parent node, and on a
# four level each of the four parts. At the last level the outer branches leave the
# cuts and get an inverter each, so they have the same depth as every leaf.
set tree_cells 0
set taps {}
proc tree_level {net box levels path} {
    global tree_inverter tree_cells taps net_levels branch_nodes
    lassign $box x y width height members
    if {[llength $members] == 0} {
        return
    }
    if {[llength $levels] == 0} {
        lappend taps [list $net $x $y $members]
        return
    }
    set level [expr {[string length $path] + 1}]
    if {[llength $levels] == 1} {
        set kept {}
        foreach member $members {
            set key [lindex $member 0]
            if {![string match branch:* $key]} {
                lappend kept $member
                continue
            }
            lassign [dict get $branch_nodes $key] node_x node_y clusters
            lassign [free_point $x $y [list $node_x $node_y]] cell_x cell_y
            set name clock_branch_[string range $key 7 end]
            set inverter [new_cell $tree_inverter $name $cell_x $cell_y]
            set branch [tree_net ${name}_out]
            connect $inverter A $net
            connect $inverter Y $branch
            dict set net_levels ${name}_out branch
            incr tree_cells
            lappend taps [list $branch $node_x $node_y $clusters]
        }
        set members $kept
        set box [lreplace $box 4 4 $kept]
        if {[llength $members] == 0} {
            return
        }
    }
    lassign [lindex $levels 0] axis mode split
    if {$axis eq "xy"} {
        set children {}
        foreach half [cut_box $box x $split] {
            lappend children {*}[cut_box $half y $split]
        }
        set sides [dict get {pair {{0 1} {2 3}} four {0 1 2 3} shared {{0 1 2 3}}} $mode]
    } else {
        set children [cut_box $box $axis $split]
        set sides [dict get {pair {0 1} shared {{0 1}}} $mode]
    }
    foreach side $sides {
        set used [lmap index $side {expr {[llength [lindex $children $index 4]] ? $index : [continue]}}]
        if {[llength $used] == 0} {
            continue
        }
        set targets [concat {*}[lmap index $used {lindex $children $index 4}]]
        lassign [free_point $x $y [centroid $targets]] cell_x cell_y
        set name clock_tree_${path}[lindex $side 0]
        set inverter [new_cell $tree_inverter $name $cell_x $cell_y]
        set branch [tree_net ${name}_out]
        connect $inverter A $net
        connect $inverter Y $branch
        dict set net_levels ${name}_out $level
        incr tree_cells
        foreach index $used {
            tree_level $branch [lindex $children $index] [lrange $levels 1 end] ${path}$index
        }
    }
}
tree_level $root_net [list [expr {($tree_x0 + $tree_x1) / 2.0}] $channel_y [expr {$tree_x1 - $tree_x0}] [expr {2.0 * $half_height}] $channel_members] $tree_levels ""

# taps at the leaf nodes
# A leaf with more than four taps would load its level-5 net over the limit, so its
# clusters are grouped again in fours over 200 um, or over up to 400 um where that still
# leaves more than four groups (one leaf of the mended RTL's placement got five taps and
# 0.246 pF from groups of 200 um). A branch's run through its gap alone
# loads it with up to 0.19 pF, so it feeds at most two taps, each on a compact half of its
# clusters (with six taps, branch 1 of the fixed RTL's first tree carried 0.299 pF). A group further than the tap reach
# from the node has its tap moved towards it on the level-5 net, by as much as the reach
# needs.
set tap_count 0
set tap_loads {}
foreach tap $taps {
    lassign $tap net tap_x tap_y members
    set groups [bisect_points $members $tap_fanout $tap_extent]
    set extent 200.0
    while {[llength $groups] > 4 && $extent <= 400.0} {
        set groups [bisect_points $members 4 $extent]
        set extent [expr {$extent + 50.0}]
    }
    if {[string match clock_branch_* [$net getName]] && [llength $groups] > $branch_taps} {
        set groups [chunk_points $members [expr {([llength $members] + $branch_taps - 1) / $branch_taps}] $branch_taps]
    }
    foreach group $groups {
        set target [centroid $group]
        lassign $target target_x target_y
        set reach [tcl::mathfunc::max {*}[lmap member $group {route_length $tap_x $tap_y [lindex $member 1] [lindex $member 2]}]]
        set span [route_length $tap_x $tap_y $target_x $target_y]
        set move [expr {$reach > $tap_reach - 20.0 && $span > 0.0 ? min(1.0, ($reach - $tap_reach + 40.0) / $span) : 0.0}]
        lassign [free_point [expr {$tap_x + $move * ($target_x - $tap_x)}] [expr {$tap_y + $move * ($target_y - $tap_y)}] $target] cell_x cell_y
        set name clock_tap_$tap_count
        set inverter [new_cell $tree_inverter $name $cell_x $cell_y]
        set tap_net [tree_net ${name}_out 0]
        connect $inverter A $net
        connect $inverter Y $tap_net
        dict set net_levels ${name}_out tap
        foreach member $group {
            [lindex $member 0] connect $tap_net
        }
        incr tap_count
    }
    lappend tap_loads [llength $members]
}
set all_cluster_inputs [concat $cluster_inputs $port_cluster_inputs]
puts "cts: [llength $taps] tap regions, clusters per region [tcl::mathfunc::min {*}$tap_loads] to [tcl::mathfunc::max {*}$tap_loads], $branch_count branches to the outer and edge channels"
puts "cts: trunk H-tree of [llength $tree_levels] levels, $tree_cells tree inverters, $tap_count taps, [llength $all_cluster_inputs] clusters, $gate_copies clock gate copies, $free_drivers ungated drivers"

# Spacing rule on the upper tree nets
# The root and the level-1 to level-4 nets carry the long runs of the tree along the
# channel's centre line and round HIST. On run 020's extracted layout, coupling to the
# signal wires beside it was 53% of the east level-1 net's 0.236 pF (0.125 pF), against
# 20% on the root's run down the gap; with that net's capacitance cut to the root's
# 0.16 fF/um, the latest register clock pin arrived 0.17 ns sooner at ss. The rule keeps
# the neighbouring track on each side of these nets empty (met3 pitch 0.68 um, met4
# 0.92 um, both 0.30 um wide) and keeps the default width, since a wider wire adds area
# capacitance on nets whose delay is the driver's load. Run 012 put double width and
# double spacing on the 111 root and level nets and the tap nets: its first global route
# had overflow after 50 passes, and the router then took the rule off one net at a time
# (GRT-0273), so that stage had not ended after 47 minutes. This rule is on the 55 nets
# above the level-5 leaves only.
create_ndr -name clock_spaced -spacing {met3 0.68 met4 0.92}
set clock_ndr [$block findNonDefaultRule clock_spaced]
if {$clock_ndr eq "NULL"} {
    error "cts: the clock spacing rule was not created"
}
set ndr_nets 0
dict for {name level} $net_levels {
    if {$level in {root 1 2 3 4}} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "cts: tree net $name not found for the spacing rule"
        }
        $net setNonDefaultRule $clock_ndr
        incr ndr_nets
    }
}
puts "cts: spacing rule clock_spaced on $ndr_nets root and level-1 to level-4 nets"

foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    if {[llength [$gated_net getITerms]] == 0} {
        odb::dbNet_destroy $gated_net
    }
}
global_connect
detailed_placement

# tree net lengths and loads
# Each tree net is measured along its route from the driver to its farthest load and
# loaded at the placement estimate. A tap net beyond the tap reach, or any net over the
# load limit, stops the flow. The root is left out of the load check, because its run
# from the pin to the channel centre is set by the floorplan. The estimate leaves ideal clock nets out, so the clock is
# propagated first.
set_propagated_clock [get_clocks $clock_entry]
estimate_parasitics -placement
set level_names {root 1 2 3 4 5 branch tap cluster}
set level_stats {}
set over {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $net_levels $name]} {
        set level [dict get $net_levels $name]
    } elseif {[regexp {^clock_cluster_[0-9]+_out$} $name]} {
        set level cluster
    } else {
        continue
    }
    set driver_xy {}
    set load_points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_xy [pin_location $iterm]
        } else {
            lappend load_points [pin_location $iterm]
        }
    }
    set longest [tcl::mathfunc::max 0.0 {*}[lmap point $load_points {route_length {*}$driver_xy {*}$point}]]
    set load [expr {1e12 * [[sta::find_net $name] capacitance [sta::cmd_scene] max]}]
    if {![dict exists $level_stats $level]} {
        dict set level_stats $level [list 0 0.0 "" 0.0 ""]
    }
    lassign [dict get $level_stats $level] count long long_name heavy heavy_name
    incr count
    if {$longest > $long} {
        set long $longest
        set long_name $name
    }
    if {$load > $heavy} {
        set heavy $load
        set heavy_name $name
    }
    dict set level_stats $level [list $count $long $long_name $heavy $heavy_name]
    if {$level eq "tap" && $longest > $tap_reach} {
        lappend over [format "%s runs %.0f um, over the tap reach of %.0f um" $name $longest $tap_reach]
    }
    if {$load > $tree_load_limit && $level ne "root"} {
        lappend over [format "%s carries %.3f pF, over %.2f pF" $name $load $tree_load_limit]
    }
}
foreach level $level_names {
    if {[dict exists $level_stats $level]} {
        lassign [dict get $level_stats $level] count long long_name heavy heavy_name
        puts [format "cts: %-7s %4d nets, longest %5.0f um (%s), load up to %.3f pF (%s)" $level $count $long $long_name $heavy $heavy_name]
    }
}
if {[llength $over]} {
    error "cts: [join $over {; }]"
}
step_done core_clock_tree

# whole trees for the small sample and register domains
# The tree builder gives a net behind a clock gate a tree only if it is listed.
set small_tree_nets {smp_clk reg_clk}
foreach inst [$block getInsts] {
    if {[string match "*sdlclkp*" [[$inst getMaster] getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [$clock_net getName] in {smp_clk reg_clk}} {
            lappend small_tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
}
puts "cts: trees for [join $small_tree_nets]"

# The tree builder sizes the small trees for a plain met4 wire, as it always has. The
# estimates after it take the flow's own clock wire again.
set_wire_rc -clock -layer [lindex $clock_layers end]
clock_tree_synthesis -clk_nets $small_tree_nets \
    -buf_list $leaf_buffers -root_buf $leaf_root_buffer -sink_clustering_enable \
    -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter \
    -dont_use_dummy_load
load_wire_rc
set_propagated_clock [all_clocks]
global_connect
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
step_done other_clock_trees

# port register balance
# The port drivers whose registers see the clock early get clkbuf_4 stages ahead of
# them, one round at a time, until every group is within 0.2 ns of the mean arrival of
# all core_clk registers, which the SDC's port budgets count from.
proc port_arrivals {} {
    global port_drivers
    set arrivals {}
    foreach driver $port_drivers {
        set output [expr {[$driver findITerm X] ne "NULL" ? "X" : "GCLK"}]
        set sum 0.0
        set count 0
        foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    set sum [expr {$sum + $arrival}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set arrivals $driver [list [expr {$sum / $count}] $count]
        }
    }
    return $arrivals
}

set delay_stages 0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [port_arrivals]
    set sum 0.0
    set count 0
    dict for {driver entry} $arrivals {
        lassign $entry mean registers
        set sum [expr {$sum + $mean * $registers}]
        incr count $registers
    }
    set port_mean [expr {$sum / $count}]
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock_entry] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    set register_mean [expr {$sum / $count}]
    set early {}
    set late 0
    dict for {driver entry} $arrivals {
        if {[lindex $entry 0] < $register_mean - 0.2} {
            lappend early $driver
        } elseif {[lindex $entry 0] > $register_mean + 0.3} {
            incr late
        }
    }
    puts [format "cts: round %d, mean arrival %.3f ns at the registers and %.3f ns at the port registers, %d port drivers early, %d late" \
        $round $register_mean $port_mean [llength $early] $late]
    if {[llength $early] == 0} {
        break
    }
    foreach driver $early {
        set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
        set net [[$driver findITerm $input] getNet]
        set location [$driver getLocation]
        set name clock_port_delay_$delay_stages
        set stage [new_cell $delay_buffer $name [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
        set stage_net [odb::dbNet_create $block ${name}_out]
        [$driver findITerm $input] disconnect
        connect $stage A $net
        connect $stage X $stage_net
        connect $driver $input $stage_net
        incr delay_stages
    }
    global_connect
    detailed_placement
}

# port window
# Every port register must arrive within the port window of the mean of all core_clk
# registers. Arrivals here carry the SDC's 5% late derate, so the window is a little
# tighter than at the insertion check.
estimate_parasitics -placement
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock $clock_entry] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
set register_mean [expr {$sum / $count}]
set port_low Inf
set port_high -Inf
set outside {}
foreach driver $port_drivers {
    set output [expr {[$driver findITerm X] ne "NULL" ? "X" : "GCLK"}]
    foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set port_low [expr {min($port_low, $arrival)}]
        set port_high [expr {max($port_high, $arrival)}]
        if {abs($arrival - $register_mean) > $port_window} {
            lappend outside [format "%s %.3f" $pin_name $arrival]
        }
    }
}
puts [format "cts: %d delay stages, port registers %.3f to %.3f ns against a mean of %.3f ns" $delay_stages \
    $port_low $port_high $register_mean]
if {[llength $outside]} {
    error [format "cts: %d port registers outside %.2f ns of the mean %.3f ns: %s" [llength $outside] $port_window $register_mean [join [lrange $outside 0 9] {, }]]
}
step_done port_register_balance

estimate_parasitics -placement
report_clock_latency -include_internal_latency > $flow_dir/cts_latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_checkpoint cts
