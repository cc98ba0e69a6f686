# Correlation trial for scripts/timing_correlation.tcl (CORRELATION_SETTINGS): the global-route
# estimate with its own met3 and met4 capacitance for clock and for signal nets. The estimate
# takes one figure per layer and corner (set_layer_rc), so the clock nets are estimated first
# with the clock nets' fit, their part of that estimate is written out
# (scripts/spef_subset.py), the whole design is estimated again with the signal nets' fit, and
# the clock nets' part is read back over it. The figures are run 021's fits at ss
# (scripts/layer_rc_fit.py --nets clock and --nets signal on its final layout against
# sign-off's SPEF); resistance stays the flow's. The trial replaces estimate_parasitics in the
# session that sources it, and it is not part of the flow.

set split_dir $::env(CORRELATION_OUT)/split
set split_script [file join [file dirname [file normalize [info script]]] spef_subset.py]
file mkdir $split_dir
if {[info commands estimate_parasitics_tool] eq ""} {
    rename estimate_parasitics estimate_parasitics_tool
}
proc estimate_parasitics {args} {
    global split_dir split_script
    set clocks [open $split_dir/clock_nets.txt w]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            puts $clocks [$net getName]
            incr count
        }
    }
    close $clocks
    if {$count == 0} {
        error "estimate_split_trial: no clock nets"
    }
    puts "estimate_split_trial: $count clock nets"
    # clock nets' fit
    set_layer_rc -layer met3 -resistance 2.32242e-04 -capacitance 1.6604e-04
    set_layer_rc -layer met4 -resistance 2.32242e-04 -capacitance 1.6419e-04
    estimate_parasitics_tool -global_routing -spef_file $split_dir/clock_fit.spef
    puts [exec python3 $split_script $split_dir/clock_fit.spef $split_dir/clock_nets.txt \
        $split_dir/clock_only.spef 2>@1]
    # signal nets' fit
    set_layer_rc -layer met3 -resistance 2.32242e-04 -capacitance 2.2661e-04
    set_layer_rc -layer met4 -resistance 2.32242e-04 -capacitance 1.9229e-04
    estimate_parasitics_tool -global_routing
    read_spef $split_dir/clock_only.spef
}
