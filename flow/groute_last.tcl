# The routing stage's last global route and the repair on it, in a session of its own that
# flow/groute.tcl starts on its database with the antenna diodes in. It writes the stage's
# checkpoint.

set timing_corners 1
source flow/load.tcl
source flow/route_check.tcl
load_design $flow_dir/groute_antenna.odb
load_settings
set flow_test_free 1
set clock_tree_built 1
read_sdc constraints/dracaena_acq.sdc
source flow/groute_setup.tcl

# The antenna repair's incremental reroute lets congestion through (14 overflows in runs 019
# and 020), so the whole design is routed again with the diodes kept. This session starts
# with no routes of its own, so it routes anew even where the repair left none. What antenna
# misses the new routes bring are left to detailed routing's repair rounds.
puts "groute: the antenna repair left [join [route_overflow] { }] overflows on the map, and the design is routed again"
set failed [catch {global_route {*}$route_options -congestion_iterations 50 -congestion_report_file $flow_dir/congestion_repair.rpt -verbose} message]
step_done global_route_after_antenna_repair
if {$failed} {
    check_overflow "the global route after antenna repair"
    error $message
}

# Repair on the last route. The new route gives many nets new shapes that no repair has
# seen: in run 019 it left the port register u_report.rpt_tdata[36] driving 0.369 pF at
# 5.1 ns of slew, and the routed layout had 142 pins over their slew limit, which the ECO
# stage then repaired at a price of 3 to 4.5 hours of detailed routing per round. So slew,
# load, setup and hold are repaired here on the last global route. With the global-route
# parasitics the repair routes its own new nets incrementally, and the incremental route is
# opened only round the legalization. Where that leaves overflow, the whole design is routed
# again, and the check below judges that route.
estimate_parasitics -global_routing
puts "groute: before the repair on the last route, [sta::max_slew_violation_count] slew pins and [sta::max_capacitance_violation_count] load pins"
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 1000
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_connect
if {[catch {global_route -end_incremental {*}$route_options -allow_congestion} message]} {
    puts "groute: the incremental route after the last repair stopped: $message"
    set overflow_total 1
} else {
    set overflow_total 0
    foreach {layer count} [route_overflow] {
        incr overflow_total $count
    }
}
step_done repair_after_last_route
if {$overflow_total > 0} {
    puts "groute: the incremental route after the last repair left $overflow_total overflows ([join [route_overflow] { }]), so the design is routed again"
    set failed [catch {global_route {*}$route_options -congestion_iterations 50 -congestion_report_file $flow_dir/congestion_repair.rpt -verbose} message]
    step_done global_route_after_last_repair
    if {$failed} {
        check_overflow "the global route after the last repair"
        error $message
    }
}
check_antennas -report_file $flow_dir/groute_antenna.rpt

estimate_parasitics -global_routing
puts "groute: after the repair on the last route, [sta::max_slew_violation_count] slew pins and [sta::max_capacitance_violation_count] load pins"
set reports $flow_dir/groute_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
foreach corner {slow fast} {
    puts "groute: $corner corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
}
report_tns -digits 3
report_design_area

check_overflow "the last global route"
write_checkpoint groute
