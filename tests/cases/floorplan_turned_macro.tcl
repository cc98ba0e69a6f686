# hand-written: turns bank u_sig0 of the placed design to R0, which scripts/check_floorplan.tcl must reject

source flow/settings.tcl
read_db $flow_dir/place.odb

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_sig0.*" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        incr turned
    }
}
if {$turned != 1} {
    error "floorplan_turned_macro: u_sig0 not found"
}
write_db $flow_dir/turned_macro.odb
