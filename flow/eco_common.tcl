# Setup shared by the sessions of the post-route ECO

set timing_corners 1
source flow/load.tcl
load_design $::env(ECO_ODB)
load_settings
set flow_test_free 1
set clock_tree_built 1
read_sdc constraints/dracaena_acq.sdc

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
foreach layer $signal_layers adjustment {0.45 0.35 0.15 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

# The sessions that time the layout read the SPEF of flow/eco_extract.tcl and never extract
# their own database.
proc read_eco_spef {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
    }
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

