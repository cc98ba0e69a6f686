# Clock tree: the core_clk trunk with copies of the clock gates at its taps, and leaf
# trees below the taps

set timing_corners 1
source flow/load.tcl
load_design $flow_dir/scan.odb
load_settings
set flow_test_free 1
read_sdc constraints/dracaena_acq.sdc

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

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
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
set clusters [concat [bisect_points $registers $leaf_fanout $leaf_extent] [bisect_points $macro_pins 1]]
set cluster_inputs {}
set gate_copies 0
set free_drivers 0
foreach cluster $clusters {
    set name clock_cluster_[llength $cluster_inputs]
    lassign [centroid $cluster] x y
    set inverter [new_cell $leaf_inverter $name $x $y]
    set cluster_net [odb::dbNet_create $block ${name}_out]
    connect $inverter Y $cluster_net
    lappend cluster_inputs [list [$inverter findITerm A] $x $y]

    set groups {}
    foreach point $cluster {
        dict lappend groups [lindex $point 0 0] $point
    }
    set part 0
    dict for {group points} $groups {
        foreach chunk [bisect_points $points $driver_fanout] {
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
            incr part
        }
    }
}

# Tree above the clusters. Mid inverters each drive at most mid_fanout cluster
# inverters, and branch inverters each drive at most branch_fanout mid inverters,
# every one placed at the centre of what it drives. Trunk buffers at the channel
# centre drive the long runs out to at most trunk_fanout branches each, and the root
# at the clock pin drives the run down the middle gap to the trunk buffers. Root,
# branch, mid and cluster make four inversions, so every sink is in phase with the
# pin. The inverters are about twice as fast as clock buffers of the same drive at ss,
# and the trunk takes buffers because their small input keeps the root's load light.
set mid_inputs {}
foreach group [bisect_points $cluster_inputs $mid_fanout $mid_extent] {
    set name clock_mid_[llength $mid_inputs]
    lassign [centroid $group] x y
    set inverter [new_cell $mid_inverter $name $x $y]
    set net [odb::dbNet_create $block ${name}_out]
    connect $inverter Y $net
    foreach member $group {
        [lindex $member 0] connect $net
    }
    lappend mid_inputs [list [$inverter findITerm A] $x $y]
}

set branch_inputs {}
foreach group [bisect_points $mid_inputs $branch_fanout $branch_extent] {
    set name clock_branch_[llength $branch_inputs]
    lassign [centroid $group] x y
    set inverter [new_cell $trunk_inverter $name $x $y]
    set net [odb::dbNet_create $block ${name}_out]
    connect $inverter Y $net
    foreach member $group {
        [lindex $member 0] connect $net
    }
    lappend branch_inputs [list [$inverter findITerm A] $x $y]
}

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root [new_cell $trunk_inverter clock_root $entry_x [expr {$core_y1 - 12.0}]]
set root_net [odb::dbNet_create $block clock_root_out]
connect $root A $clock_net
connect $root Y $root_net
set trunks 0
foreach group [bisect_points $branch_inputs $trunk_fanout $trunk_extent] {
    set name clock_trunk_$trunks
    set buffer [new_cell $trunk_buffer $name $entry_x $channel_y]
    set net [odb::dbNet_create $block ${name}_out]
    connect $buffer A $root_net
    connect $buffer X $net
    foreach member $group {
        [lindex $member 0] connect $net
    }
    incr trunks
}
set branches [llength $branch_inputs]
puts "cts: trunk of $trunks buffers, $branches branches, [llength $mid_inputs] mid inverters, [llength $cluster_inputs] clusters, $gate_copies clock gate copies, $free_drivers ungated drivers"

foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    if {[llength [$gated_net getITerms]] == 0} {
        odb::dbNet_destroy $gated_net
    }
}
global_connect
detailed_placement
step_done core_clock_tree

# whole trees for the small sample and register domains
set_wire_rc -clock -layer [lindex $clock_layers end]
clock_tree_synthesis -clk_nets {smp_clk reg_clk} \
    -buf_list $leaf_buffers -root_buf $leaf_root_buffer -sink_clustering_enable \
    -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]
global_connect
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
step_done other_clock_trees

estimate_parasitics -placement
report_clock_latency -include_internal_latency > $flow_dir/cts_latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_checkpoint cts
