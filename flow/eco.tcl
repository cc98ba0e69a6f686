# Post-route ECO: slew, load, setup, hold and antenna repair on the routed database
#
# Each step runs in an OpenROAD session of its own, because the extraction rewrites the
# routed wires in a form that the detailed router refuses (DRT-1010), and the router does
# not recover from a failed call within one session. This session only starts them.

source flow/settings.tcl
set eco_rounds 2
set route_attempts 6

# Lines of the stage's own log, kept for the round that prints them.
set round_lines {}
proc say {line} {
    global round_lines
    lappend round_lines $line
    puts $line
}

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
            say $line
        }
    }
    close $log_file
    say "eco: [file tail $script] took [expr {[clock seconds] - $time}] s, exit $code"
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
        say "eco: attempt $attempt of the route stopped, and the named nets are routed again"
        set antenna 0
    }
    error "eco: detailed routing of $database still stopped after $attempt attempts"
}

# Saved rounds. A round takes one to three hours, and a stopped run would otherwise start
# the stage again from the routed database. Each routed round is kept as eco_round_N.odb with
# a stamp: the content hash of what the round's result rests on (the routed database, the
# step scripts that the rounds run, the settings, the cell-list check and the SDC), the round
# counts and N. This file is left out of the stamp, since it only starts the steps. A rerun of
# the stage takes up the last round whose stamp matches, and a round whose stamp differs is
# deleted with every later one.
set stamp_inputs [list flow/eco_common.tcl flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_route.tcl \
    flow/eco_report.tcl flow/load.tcl flow/settings.tcl scripts/cell_list.py constraints/dracaena_acq.sdc \
    $flow_dir/droute.odb]
set inputs_hash [lindex [exec cat {*}$stamp_inputs | sha256sum] 0]
proc round_stamp {round} {
    global inputs_hash eco_rounds route_attempts
    return "$inputs_hash rounds $eco_rounds attempts $route_attempts round $round"
}
proc read_text {path} {
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    return $text
}
proc write_text {path text} {
    set file [open $path.new w]
    puts $file $text
    close $file
    file rename -force $path.new $path
}

set database $flow_dir/droute.odb
set first_round 0
for {set round 0} {$round < $eco_rounds} {incr round} {
    set saved $flow_dir/eco_round_$round
    if {$first_round == $round && [file exists $saved.stamp] && [file exists $saved.odb]
            && [file exists $saved.log] && [read_text $saved.stamp] eq [round_stamp $round]} {
        puts "eco: round $round taken up from $saved.odb, whose stamp matches; its lines were:"
        puts [read_text $saved.log]
        set database $saved.odb
        incr first_round
    } else {
        file delete $saved.stamp $saved.odb $saved.log
    }
}
if {$first_round == 0} {
    foreach log {eco_extract eco_repair eco_route eco_report} {
        file delete $flow_dir/$log.log
    }
}

# repair rounds
for {set round $first_round} {$round < $eco_rounds} {incr round} {
    set round_lines {}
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
    say "eco: round $round routed"
    set saved $flow_dir/eco_round_$round
    file copy -force $database $saved.odb
    write_text $saved.log [join $round_lines "\n"]
    write_text $saved.stamp [round_stamp $round]
}

# final state and checkpoint
extract $database
if {[eco_session flow/eco_report.tcl [list ECO_ODB $database ECO_SPEF $flow_dir/eco]] != 0} {
    error "eco: the final report stopped (see $flow_dir/eco_report.log)"
}
