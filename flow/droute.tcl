# Detailed routing

source flow/load.tcl
load_design $flow_dir/groute.odb
load_settings

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

detailed_route -output_drc $flow_dir/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
step_done detailed_route

# The router's own detours can leave long nets over the antenna ratio again, so the
# diodes are repaired and the touched nets routed again, a few rounds at most.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $flow_dir/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
    step_done antenna_round_$round
}
check_antennas -report_file $flow_dir/droute_antenna.rpt

write_checkpoint droute
