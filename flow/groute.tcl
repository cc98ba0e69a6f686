# Global routing, timing repair on the routed estimate, and antenna repair. The last route
# and the repair on it follow in a session of their own (flow/groute_last.tcl).

set timing_corners 1
source flow/load.tcl
source flow/route_check.tcl
load_design $flow_dir/repair.odb
load_settings
set flow_test_free 1
set clock_tree_built 1
read_sdc constraints/dracaena_acq.sdc

source flow/groute_setup.tcl

# global route
# Repair follows this route, so an overflow here is let through. The route after repair
# must have none.
global_route {*}$route_options -congestion_iterations 50 -congestion_report_file $flow_dir/congestion.rpt -verbose -allow_congestion
step_done global_route

# Repair on the routed estimate, then a second global route over the repaired design.
# The incremental router stops on the overflow above (GRT-0232), so it is not used.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 1000
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
step_done repair_timing
set failed [catch {global_route {*}$route_options -congestion_iterations 50 -congestion_report_file $flow_dir/congestion_repair.rpt -verbose} message]
step_done global_route_after_repair
check_overflow "the global route after repair"
if {$failed} {
    error $message
}

# antennas
# Diodes go in on the global routes, where repair is cheap, and detailed routing then
# only mends what its own detours add. The repair reroutes incrementally and lets a tile
# that it congests through, since its router stopped on one otherwise (GRT-0232, run 006).
# The route it leaves is checked before the checkpoint.
if {[catch {repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
    puts "groute: antenna repair stopped: $message"
}
global_connect
step_done antenna_repair

# The repair on the last route stopped on EST-0104 (inconsistent parasitics state) in this
# session, after the antenna repair's incremental reroute (run 020), where the same repair
# after the first route runs. So the last route and its repair run in a fresh session, from
# the database with the diodes in.
write_db $flow_dir/groute_antenna.odb
if {[catch {exec openroad -no_init -no_splash -exit flow/groute_last.tcl >@ stdout 2>@ stderr} message]} {
    error "groute: the session of the last route and its repair failed: $message"
}
