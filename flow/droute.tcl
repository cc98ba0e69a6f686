# Detailed routing

source flow/load.tcl
source flow/route_check.tcl
load_design $flow_dir/groute.odb
load_settings
set_thread_count $route_thread_count

# The detailed router is given only a global route without overflow.
set overflow [route_overflow]
if {[llength $overflow] == 0} {
    error "droute: $flow_dir/groute.odb holds no global-route congestion map, so detailed routing is not started"
}
set total 0
foreach {layer count} $overflow {
    incr total $count
}
if {$total > 0} {
    error "droute: the global route in $flow_dir/groute.odb has $total overflows ([join $overflow { }]), so detailed routing is not started"
}
puts "droute: the global route has no overflow"

set droute_iterations 64
set antenna_rounds 3
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

detailed_route -output_drc $flow_dir/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
step_done detailed_route

# The router's own detours can leave long nets over the antenna ratio again, so the
# diodes are repaired and the touched nets routed again, a few rounds at most.
# If the repair itself stops, the nets left over the ratio stand in the report below.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    if {[catch {repair_antennas -ratio_margin 30} message]} {
        puts "droute: antenna repair stopped in round $round: $message"
        break
    }
    detailed_route -output_drc $flow_dir/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
    step_done antenna_round_$round
}
check_antennas -report_file $flow_dir/droute_antenna.rpt

write_checkpoint droute
