# ECO 1 edit: the patched registers' cones into the release-1.2 final database
#
# ECO_BASE names the base's final database, ECO_CONES the cone script of scripts/eco_cones.py,
# and ECO_OUT the edited database, whose changed nets have guides but no wires.

set ::env(ECO_ODB) $::env(ECO_BASE)
source flow/eco_common.tcl
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# edit procedures of the cone script
set new_insts {}
set freed_nets {}
set gate_count 0
set net_count 0

# The database keeps bus bits with escaped brackets.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base database"
    }
    return $inst
}

proc new_net {} {
    return [odb::dbNet_create $::block eco1_net_[incr ::net_count]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

proc eco_gate {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master eco1_gate_[incr ::gate_count]]
    lappend ::new_insts $inst
    return $inst
}

# A new register is the scan flop that the flow's scan replacement (flow/place.tcl) gives
# its synthesised master: every dfrtp_1 of the base became an sdfrbp_1. It takes the clock
# leaf, reset and scan enable of a register beside which it is placed, and joins that
# register's scan chain right after it (eco_stitch).
set scan_twin [dict create ${cell_prefix}dfrtp_1 ${cell_prefix}sdfrbp_1]
set new_registers {}

proc eco_register {args} {
    if {[llength $args] == 1} {
        return [find_inst [lindex $args 0]]
    }
    lassign $args master_name name sibling_name
    if {![dict exists $::scan_twin $master_name]} {
        error "eco: no scan flop of the flow's scan replacement for $master_name"
    }
    set sibling [find_inst $sibling_name]
    set master [[ord::get_db] findMaster [dict get $::scan_twin $master_name]]
    set inst [odb::dbInst_create $::block $master $name]
    foreach pin {CLK RESET_B SCE} {
        set net [[$sibling findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco: $sibling_name has no net on $pin"
        }
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}[$sibling getLocation]
    $inst setPlacementStatus PLACED
    lappend ::new_insts $inst
    lappend ::new_registers $inst $sibling_name
    return $inst
}

proc eco_output_net {inst pin} {
    return [pin_net $inst $pin]
}

proc eco_register_net {name pin} {
    return [pin_net [find_inst $name] $pin]
}

proc eco_named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the base database"
    }
    return $net
}

proc eco_connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc eco_connect_data {inst net} {
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::freed_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
}

source $::env(ECO_CONES)

# scan stitching
# A new register enters its sibling's chain right after the sibling: it takes the
# sibling's scan output as its SCD, and what the sibling's scan output drove on the chain
# (the next SCD, a lockup latch, a hold buffer or the scan_out buffer) moves to the new
# register's unused output, as flow/scan.tcl stitches. ECO_CHAINS names the base's chain
# list, and ECO_CHAINS_OUT gets the list with the new registers in it.
proc verilog_name {name} {
    return [string map {\\ ""} $name]
}

# true when every load of the net, through buffers, is a scan input or the scan_out port
proc scan_only {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
            continue
        }
        if {[regexp {__(buf|dlygate|dlymetal)} $master] && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
            if {[scan_only [[$inst findITerm X] getNet]]} {
                continue
            }
        }
        return 0
    }
    return [expr {$loads > 0}]
}

proc read_chains {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 7} {
            error "eco: can't read '$line' in $path"
        }
        lappend rows $line
    }
    close $file
    return $rows
}

set chain_rows [read_chains $::env(ECO_CHAINS)]
set stitched_nets {}
foreach {inst sibling_name} $new_registers {
    set sibling_row ""
    foreach row $chain_rows {
        if {[lindex $row 2] eq [verilog_name $sibling_name] && [lindex $row 4] eq "flop"} {
            set sibling_row $row
        }
    }
    if {$sibling_row eq ""} {
        error "eco: $sibling_name is on no chain of $::env(ECO_CHAINS)"
    }
    lassign $sibling_row chain position - domain - sibling_pin
    set sibling [find_inst $sibling_name]
    set chain_net [[$sibling findITerm $sibling_pin] getNet]
    if {$chain_net eq "NULL"} {
        error "eco: $sibling_name/$sibling_pin, its scan output, has no net"
    }
    # The sibling's scan output must carry the chain alone, so that all its loads move.
    if {![scan_only $chain_net]} {
        error "eco: $sibling_name/$sibling_pin also drives functional loads"
    }
    set pin ""
    foreach output {Q Q_N} {
        if {[$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] eq "NULL"} {
            set pin $output
            break
        }
    }
    if {$pin eq ""} {
        error "eco: [$inst getName] has no unused output for the chain"
    }
    set scan_net [odb::dbNet_create $block "eco1_scan${chain}_[$inst getName]"]
    [$inst findITerm $pin] connect $scan_net
    set moved 0
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $scan_net
            incr moved
        }
    }
    foreach term [$chain_net getBTerms] {
        error "eco: $sibling_name/$sibling_pin drives the port [$term getName] itself"
    }
    [$inst findITerm SCD] connect $chain_net
    lappend stitched_nets [$chain_net getName] [$scan_net getName]
    puts "eco: [$inst getName] joins chain $chain after $sibling_name ($sibling_pin), its $pin takes $moved scan loads"

    # the chain list, with the chain's later positions moved up by one
    set new_rows {}
    foreach row $chain_rows {
        lassign $row row_chain row_position
        if {$row_chain == $chain && $row_position > $position} {
            set row [lreplace $row 1 1 [expr {$row_position + 1}]]
        }
        lappend new_rows $row
        if {$row eq $sibling_row} {
            lappend new_rows [list $chain [expr {$position + 1}] [verilog_name [$inst getName]] $domain flop $pin [expr {$pin eq "Q_N"}]]
        }
    }
    set chain_rows $new_rows
}
set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "# generated by eco/eco1/edit.tcl from the base's list of flow/scan.tcl: chain position instance domain kind pin inverted"
foreach row $chain_rows {
    puts $chain_file [join $row " "]
}
close $chain_file

# freed logic
# A net that drives nothing but antenna diodes is dead, and so is its driver unless that
# is a register or macro. Its wires go with it.
set touched [dict create]
foreach name $stitched_nets {
    dict set touched $name 1
}
set removed {}
proc live_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster ${::cell_prefix}diode_2]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}
while {[llength $freed_nets] > 0} {
    set net [$::block findNet [lindex $freed_nets 0]]
    set freed_nets [lrange $freed_nets 1 end]
    if {$net eq "NULL" || [live_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            lappend freed_nets [$input getName]
            dict set touched [$input getName] 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} {
            lappend removed "[$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
        }
    }
    lappend removed "[$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed"
foreach line $removed {
    puts "eco: removed $line"
}

# placement of the new cells
# Each gate starts at the mean place of the placed cells that share its nets, and only the
# new cells are legalized.
foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "NONE"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        error "eco: [$inst getName] shares no net with a placed cell"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_cell -left 1 -right 1

# changed nets
# The nets of the new cells, of the freed logic's inputs, and of the cells beside a new
# cell in its row lose their wires: the router finds pin access anew next to a new cell,
# and an old wire into a neighbour can lose its access point (DRT-1231).
foreach inst $new_insts {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] || [$other_box xMin] > [$box xMax]} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
}
set nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [llength $nets] nets lose their wires"
global_route -end_incremental

set unguided 0
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
puts "eco: changed nets without a guide: $unguided"
global_connect
write_db $::env(ECO_OUT)
