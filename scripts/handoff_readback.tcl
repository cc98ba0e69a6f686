# Hand-off views read back in a fresh session, one corner and one view at a time

source flow/settings.tcl
set_thread_count 2
set dir $::env(READBACK_DIR)
set corner $::env(READBACK_CORNER)
set view $::env(READBACK_VIEW)
set mode func
set cell_liberty $pdk_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $cell_liberty $dir/dracaena_acq.lef $dir/dracaena_acq_$corner.lib \
    $dir/dracaena_acq_$corner.spef $dir/dracaena_acq_${mode}_$corner.sdc $dir/final.v] {
    if {![file exists $file] || [file size $file] == 0} {
        error "readback: $file is missing or empty"
    }
}

# views
read_lef $tech_lef
read_liberty $cell_liberty
if {$view eq "model"} {
    # write_timing_model leaves the derates out of the model (one written with and one
    # without them are the same), so the SDC's derates reach only its delay arcs, as they
    # would at the top, and its setup and hold checks stay underated.
    read_lef $dir/dracaena_acq.lef
    read_liberty $dir/dracaena_acq_$corner.lib
    read_verilog tests/handoff/dracaena_acq_wrapper.v
    link_design dracaena_acq_wrapper
} elseif {$view eq "flat"} {
    read_lef $cell_lef
    foreach lef $macro_lef {
        read_lef $lef
    }
    foreach liberty $macro_liberty {
        read_liberty $liberty
    }
    read_verilog $dir/final.v
    link_design $design_top
    read_spef $dir/dracaena_acq_$corner.spef
} else {
    error "readback: unknown view $view (model or flat)"
}
read_sdc $dir/dracaena_acq_${mode}_$corner.sdc

# worst paths, over all and at the ports
proc worst {label delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    set best ""
    foreach end $ends {
        if {$best eq "" || [get_property $end slack] < [get_property $best slack]} {
            set best $end
        }
    }
    if {$best eq ""} {
        puts "readback: $::view $::mode $::corner $label: no path"
        return 0
    }
    puts [format "readback: %s %s %s %s: %.3f ns, %s to %s" $::view $::mode $::corner $label \
        [get_property $best slack] [get_full_name [get_property $best startpoint]] \
        [get_full_name [get_property $best endpoint]]]
    return 1
}

set timed 0
incr timed [worst setup max]
incr timed [worst hold min]
worst "setup from inputs" max -from [all_inputs -no_clocks]
worst "hold from inputs" min -from [all_inputs -no_clocks]
worst "setup to outputs" max -to [all_outputs]
worst "hold to outputs" min -to [all_outputs]

# Worst port paths of each interface, for the port budgets of the integration notes: the
# data ports of each interface, and the resets apart, which the SDC bounds with a maximum
# delay and no hold check. Every interface must have its paths, or the read-back fails.
set missing 0
foreach {interface patterns checks} {
    smp {smp_valid smp_data*} {setup hold}
    rep {rep_req_* rep_valid rep_chip rep_last rep_ready} {setup hold}
    rpt {rpt_*} {setup hold}
    reg {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*} {setup hold}
    scan {scan_in* scan_out*} {setup hold}
    resets {*_rst_n} {setup}
} {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "readback: no ports match $pattern"
        }
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
    }
    foreach check $checks {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        if {[llength $inputs] > 0 && ![worst "$interface $check from inputs" $delay -from $inputs]} {
            incr missing
        }
        if {[llength $outputs] > 0 && ![worst "$interface $check to outputs" $delay -to $outputs]} {
            incr missing
        }
    }
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
if {$timed != 2 || $missing > 0} {
    puts "READBACK FAIL"
    exit 1
}
puts "READBACK DONE"
