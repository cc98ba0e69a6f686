# Routing layers, capacity adjustments and the overflow check of the routing stage, read by
# both of its sessions (flow/groute.tcl and flow/groute_last.tcl)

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

# Every global route of the stage is resistance-aware. The router then weighs the
# resistance of the clock nets and of the nets with a spacing rule (the tree's root and
# level-1 to level-4 nets) in its costs, and keeps them from long detours. In run 023 the
# stage's full route after the antenna repair took the level-3 net clock_tree_112_out
# about 1,430 um round HIST's crowded north-west corner, where the route before it had
# kept the net beside HIST, and the port registers behind it missed the port skew limit.
# Repeated on run 023's databases, the stage with this option kept the net within 1,021 um
# of guides beside HIST and gave 0.444 ns of port skew and 3.500 ns of insertion at the
# global-route estimate, against 0.875 and 3.940 ns without it.
set route_options {-resistance_aware}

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
