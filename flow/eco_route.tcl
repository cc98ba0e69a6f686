# Detailed routing of the ECO database, with antenna repair first when ECO_ANTENNA is 1
#
# The router keeps its own copy of the design between calls in one session, and a second
# call after a failed one left about 3,900 shorts that it never cleared (run 015). So a
# failed route ends the session instead: the nets that the router names (a pin without an
# access point, DRT-1231, or a wire read as slanted, DRT-1010) lose their wires, the
# database is written back to ECO_ODB, and the session exits with 3 for a fresh attempt.

source flow/load.tcl
load_design $::env(ECO_ODB)
load_settings
set_thread_count $route_thread_count
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

if {$::env(ECO_ANTENNA)} {
    set antennas [check_antennas]
    puts "eco: $antennas antenna nets before repair"
    if {$antennas == 0} {
        write_db $::env(ECO_OUT)
        exit 0
    }
    repair_antennas -ratio_margin 30
}

proc route_once {} {
    detailed_route -output_drc $::flow_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set failed [catch {tee -variable ::route_output route_once}]
if {!$failed} {
    global_connect
    write_db $::env(ECO_OUT)
    exit 0
}

# nets named by the router
set block [ord::get_db_block]
set nets {}
foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $::route_output] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::route_output] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $name]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
    }
}
if {[llength $nets] == 0} {
    puts "eco: detailed routing stopped without naming a net"
    exit 1
}
foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: routed again: [$net getName]"
}
write_db $::env(ECO_ODB)
exit 3
