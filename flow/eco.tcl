# Post-route ECO: slew, load, setup, hold and antenna repair on the routed database
#
# Each step runs in an OpenROAD session of its own, because the extraction rewrites the
# routed wires in a form that the detailed router refuses (DRT-1010), and the router does
# not recover from a failed call within one session. This session only starts them.

source flow/settings.tcl
set eco_rounds 2
set route_attempts 6

proc eco_session {script environment} {
    global flow_dir
    foreach {name value} $environment {
        set ::env($name) $value
    }
    set log $flow_dir/[file rootname [file tail $script]].log
    set start [expr {[file exists $log] ? [file size $log] : 0}]
    set time [clock seconds]
    set status [catch {exec openroad -no_init -no_splash -exit $script >> $log 2>@1} message options]
    set code 0
    if {$status} {
        set code 1
        lassign [dict get $options -errorcode] kind pid child
        if {$kind eq "CHILDSTATUS"} {
            set code $child
        }
    }
    set log_file [open $log]
    seek $log_file $start
    foreach line [split [read $log_file] "\n"] {
        if {[string match "eco: *" $line]} {
            puts $line
        }
    }
    close $log_file
    puts "eco: [file tail $script] took [expr {[clock seconds] - $time}] s, exit $code"
    return $code
}

proc extract {database} {
    global flow_dir
    if {[eco_session flow/eco_extract.tcl [list ECO_ODB $database ECO_SPEF $flow_dir/eco]] != 0} {
        error "eco: extraction of $database stopped (see $flow_dir/eco_extract.log)"
    }
}

# Routes a database, each failed attempt in a fresh session.
proc route {database output antenna} {
    global flow_dir route_attempts
    for {set attempt 0} {$attempt < $route_attempts} {incr attempt} {
        set code [eco_session flow/eco_route.tcl [list ECO_ODB $database ECO_OUT $output ECO_ANTENNA $antenna]]
        if {$code == 0} {
            return
        }
        if {$code != 3} {
            error "eco: detailed routing of $database stopped (see $flow_dir/eco_route.log)"
        }
        puts "eco: attempt $attempt of the route stopped, and the named nets are routed again"
        set antenna 0
    }
    error "eco: detailed routing of $database still stopped after $attempt attempts"
}

# repair rounds
set database $flow_dir/droute.odb
foreach log {eco_extract eco_repair eco_route eco_report} {
    file delete $flow_dir/$log.log
}
for {set round 0} {$round < $eco_rounds} {incr round} {
    extract $database
    set code [eco_session flow/eco_repair.tcl [list ECO_ODB $database ECO_SPEF $flow_dir/eco \
        ECO_ROUND $round ECO_OUT $flow_dir/eco_edit.odb]]
    if {$code == 4} {
        break
    }
    if {$code != 0} {
        error "eco: repair of round $round stopped (see $flow_dir/eco_repair.log)"
    }
    route $flow_dir/eco_edit.odb $flow_dir/eco_routed.odb 0
    route $flow_dir/eco_routed.odb $flow_dir/eco_routed.odb 1
    route $flow_dir/eco_routed.odb $flow_dir/eco_routed.odb 1
    set database $flow_dir/eco_routed.odb
    puts "eco: round $round routed"
}

# final state and checkpoint
extract $database
if {[eco_session flow/eco_report.tcl [list ECO_ODB $database ECO_SPEF $flow_dir/eco]] != 0} {
    error "eco: the final report stopped (see $flow_dir/eco_report.log)"
}
