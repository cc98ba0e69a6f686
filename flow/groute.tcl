# Global routing, timing repair on the routed estimate, and antenna repair

set timing_corners 1
source flow/load.tcl
source flow/route_check.tcl
load_design $flow_dir/repair.odb
load_settings
set flow_test_free 1
set clock_tree_built 1
read_sdc constraints/dracaena_acq.sdc

# layers
# Global-route capacity kept back on met1 to met4, so that detailed routing finds room
# at the cell pins and in the crowded central channel.
set route_adjustment {0.45 0.35 0.15 0.10}
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
foreach layer $signal_layers adjustment $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

# Detailed routing needs a global route without overflow, so the stage stops on any.
# The router's own verdict is asked as well, because its count and the map's differed by
# one on run 008's route after repair.
proc check_overflow {route} {
    global flow_dir
    set overflow [route_overflow]
    if {[llength $overflow] == 0} {
        error "groute: no congestion map in the database after $route"
    }
    set total 0
    foreach {layer count} $overflow {
        incr total $count
    }
    grt::set_allow_congestion 0
    set clear [grt::have_routes]
    if {$total > 0 || !$clear} {
        error "groute: $route has $total overflows by the congestion map ([join $overflow { }]) and the global router reports [expr {$clear ? "no congestion" : "congestion"}], and detailed routing needs none. The tiles are listed in $flow_dir/congestion_repair.rpt."
    }
    puts "groute: $route has no overflow ([join $overflow { }])"
}

# global route
# Repair follows this route, so an overflow here is let through. The route after repair
# must have none.
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/congestion.rpt -verbose -allow_congestion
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
set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $flow_dir/congestion_repair.rpt -verbose} message]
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

# The repair's incremental reroute lets congestion through. Where the map then shows any
# overflow, the whole design is routed again as after repair, with the diodes kept, and the
# check below judges that route; what antenna misses the new routes bring are left to
# detailed routing's repair rounds. On run 018's crowded placement the new route was worse
# (12 overflows after the repair, 19 after it), which the routability-driven placement
# addresses.
set overflow_total 0
foreach {layer count} [route_overflow] {
    incr overflow_total $count
}
if {$overflow_total > 0} {
    puts "groute: the antenna repair left $overflow_total overflows ([join [route_overflow] { }]), so the design is routed again"
    set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $flow_dir/congestion_repair.rpt -verbose} message]
    step_done global_route_after_antenna_repair
    if {$failed} {
        check_overflow "the global route after antenna repair"
        error $message
    }
}

# Repair on the last route. The new route after the antenna repair gives many nets new
# shapes that no repair has seen: in run 019 it left the port register
# u_report.rpt_tdata[36] driving 0.369 pF at 5.1 ns of slew, and the routed layout had 142
# pins over their slew limit, which the ECO stage then repaired at a price of 3 to 4.5 hours
# of detailed routing per round. So slew, load, setup and hold are repaired here on the
# last global route, and the nets that the repair touched are routed again incrementally.
# Where that leaves overflow, the whole design is routed again, and the check below judges
# that route.
estimate_parasitics -global_routing
puts "groute: before the repair on the last route, [sta::max_slew_violation_count] slew pins and [sta::max_capacitance_violation_count] load pins"
# With the global-route parasitics the repair routes its own new nets incrementally, and
# the incremental route is opened only round the legalization (a -start_incremental before
# repair_design stopped it on EST-0104, inconsistent parasitics state).
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 1000
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_connect
if {[catch {global_route -end_incremental -allow_congestion} message]} {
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
    set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $flow_dir/congestion_repair.rpt -verbose} message]
    step_done global_route_after_last_repair
    if {$failed} {
        check_overflow "the global route after the last repair"
        error $message
    }
}
check_antennas -report_file $flow_dir/groute_antenna.rpt

estimate_parasitics -global_routing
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
