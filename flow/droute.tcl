# Detailed routing

source flow/load.tcl
load_design $flow_dir/groute.odb
load_settings

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

detailed_route -output_drc $flow_dir/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
step_done detailed_route

# The router's own fixes can leave long nets over the antenna ratio again.
check_antennas -report_file $flow_dir/droute_antenna.rpt

write_checkpoint droute
