# Setup paths and clock arrivals of one database under several parasitics, for
# scripts/timing_correlation.py: CHECK_ODB, CORRELATION_OUT, CORRELATION_PARASITICS (a list
# of spef, placement and global_route), CHECK_SPEF, CORRELATION_PATHS, CORRELATION_SETTINGS.

source flow/load.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
load_design $::env(CHECK_ODB)
load_settings

# Sign-off's func constraints: test controls held, clocks propagated.
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc constraints/dracaena_acq.sdc

set out $::env(CORRELATION_OUT)
file mkdir $out
set path_count 20

# Reference paths from an earlier run, as "startpoint endpoint" lines. They may not exist
# yet when this run starts, so it waits for them up to the first report.
proc reference_paths {} {
    if {![info exists ::env(CORRELATION_PATHS)] || $::env(CORRELATION_PATHS) eq ""} {
        return {}
    }
    set file $::env(CORRELATION_PATHS)
    for {set wait 0} {![file exists $file]} {incr wait} {
        if {$wait > 360} {
            error "timing_correlation: $file did not appear"
        }
        after 10000
    }
    set paths {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 2} {
            lappend paths $line
        }
    }
    close $stream
    return $paths
}

# Reports one set of parasitics into out/label.
proc report_label {label} {
    global out path_count
    set folder $out/$label
    file mkdir $folder
    set fields {input_pin slew capacitance net fanout}

    report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 4 > $folder/worst.rpt
    report_worst_slack -max -digits 4 > $folder/summary.rpt
    report_tns -digits 4 >> $folder/summary.rpt

    # same start and end as the reference, and the worst path into the reference end
    set stream [open $folder/reference.rpt w]
    set ends [open $folder/reference_end.rpt w]
    foreach path [reference_paths] {
        lassign $path start end
        # a path may start at an input port (rpt_tready on run 021's layout)
        set from [get_pins -quiet $start]
        if {[llength $from] == 0} {
            set from [get_ports $start]
        }
        puts $stream [sta::redirect_string_begin; report_checks -path_delay max -from $from -to [get_pins $end] \
            -format full_clock_expanded -fields $fields -digits 4; sta::redirect_string_end]
        puts $ends [sta::redirect_string_begin; report_checks -path_delay max -to [get_pins $end] \
            -format full_clock_expanded -fields $fields -digits 4; sta::redirect_string_end]
    }
    close $stream
    close $ends

    # clock arrival at every register, derated as in setup
    set stream [open $folder/clock_arrival.tsv w]
    foreach clock {core_clk smp_clk reg_clk} {
        foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                puts $stream "$clock\t[get_full_name $pin]\t$arrival"
            }
        }
    }
    close $stream
    puts "timing_correlation: $label written to $folder"
}

# Wire capacitance of the nets on the reference paths.
proc report_path_nets {label} {
    global out
    set file $out/nets.txt
    for {set wait 0} {![file exists $file]} {incr wait} {
        if {$wait > 360} {
            error "timing_correlation: $file did not appear"
        }
        after 10000
    }
    set stream [open $file]
    set nets [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
    close $stream
    set report [open $out/$label/nets.rpt w]
    foreach net $nets {
        if {[catch {sta::redirect_string_begin; report_net -digits 5 $net; sta::redirect_string_end} text]} {
            sta::redirect_string_end
            set text "Net $net\nnot reported: $text"
        }
        puts $report $text
    }
    close $report
}

# Trial settings, each sourced after the flow's own, before the estimate is made again.
set trials [expr {[info exists ::env(CORRELATION_SETTINGS)] ? $::env(CORRELATION_SETTINGS) : ""}]

foreach parasitics $::env(CORRELATION_PARASITICS) {
    switch $parasitics {
        spef {
            read_spef $::env(CHECK_SPEF)
            report_label spef
            report_path_nets spef
        }
        placement {
            load_settings
            estimate_parasitics -placement -spef_file $out/placement.spef
            report_label placement
            report_path_nets placement
            foreach trial $trials {
                load_settings
                source $trial
                estimate_parasitics -placement
                set name placement_[file rootname [file tail $trial]]
                report_label $name
                report_path_nets $name
            }
        }
        global_route {
            # as in flow/groute.tcl
            set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
                -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
            foreach layer $signal_layers adjustment {0.45 0.35 0.15 0.10} {
                set_global_routing_layer_adjustment $layer $adjustment
            }
            global_route -congestion_iterations 50 -allow_congestion
            step_done global_route

            load_settings
            estimate_parasitics -global_routing -spef_file $out/global_route.spef
            report_label global_route
            report_path_nets global_route
            foreach trial $trials {
                load_settings
                source $trial
                estimate_parasitics -global_routing
                set name global_route_[file rootname [file tail $trial]]
                report_label $name
                report_path_nets $name
            }

            # routed against global-routed length of the path nets
            if {[file exists $out/nets.txt]} {
                set stream [open $out/nets.txt]
                set nets [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
                close $stream
                report_wire_length -net $nets -global_route -detailed_route -verbose \
                    -file $out/wire_length.csv
            }
        }
        default {
            error "timing_correlation: unknown parasitics $parasitics"
        }
    }
}
