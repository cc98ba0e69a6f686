# ECO 1 edit and detailed route, each step in an OpenROAD session of its own
#
# The result is FLOW_DIR/droute.odb, the name under which the flow's post-route ECO stage
# (flow/eco.tcl) reads its start, so that stage's repair, extraction and report follow.

source flow/settings.tcl
set route_attempts 6

proc session {script environment} {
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

# A failed route names its nets, which lose their wires for a fresh attempt (exit 3).
proc route {database output antenna} {
    global flow_dir route_attempts
    for {set attempt 0} {$attempt < $route_attempts} {incr attempt} {
        set code [session flow/eco_route.tcl [list ECO_ODB $database ECO_OUT $output ECO_ANTENNA $antenna]]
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

foreach log {edit eco_route} {
    file delete $flow_dir/$log.log
}
set edited $flow_dir/edit.odb
set chains [list ECO_CHAINS $::env(ECO_CHAINS) ECO_CHAINS_OUT $flow_dir/scan_chains.txt]
file delete $flow_dir/scan_chains.txt
if {[session eco/eco1/edit.tcl [concat [list ECO_BASE $::env(ECO_BASE) ECO_CONES $flow_dir/cones.tcl ECO_OUT $edited] $chains]] != 0} {
    error "eco: the edit stopped (see $flow_dir/edit.log)"
}
set routed $flow_dir/droute_work.odb
route $edited $routed 0
route $routed $routed 1
route $routed $routed 1
file rename -force $routed $flow_dir/droute.odb
