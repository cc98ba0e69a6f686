# Power grid: met1 rails, met4 straps in the channels, met5 straps over the core

source flow/load.tcl
load_design $flow_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply connections
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# core grid
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM ring bars under the met5 straps
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Block supply pins are the met5 strap ends on the west and east die edges, where
# the chip grid joins the block.
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            foreach edge {west east} {
                if {$edge eq "west" && [$box xMin] == [$die xMin]} {
                    set x0 [$box xMin]
                    set x1 [expr {$x0 + $pin_length}]
                } elseif {$edge eq "east" && [$box xMax] == [$die xMax]} {
                    set x1 [$box xMax]
                    set x0 [expr {$x1 - $pin_length}]
                } else {
                    continue
                }
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "pdn: $net_name has $ends supply pins on the met5 strap ends"
    if {$ends == 0} {
        error "pdn: no met5 strap of $net_name reaches the west or east edge"
    }
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_checkpoint pdn
