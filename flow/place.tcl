# Placement: scan flops, global placement, port buffers, electrical repair and legalization

source flow/load.tcl
load_design $flow_dir/pdn.odb
load_settings

# scan flops
if {$scan_replace_enabled} {
    scan_replace
}
step_done scan_replace

# The SDC is read after scan replacement, which renews the register lists of its
# crossing bounds. The flow leaves scan_en and test_mode free so that their nets are
# buffered and repaired like any other.
set flow_test_free 1
read_sdc constraints/dracaena_acq.sdc

# global placement
# Nets are reweighted for timing once, late enough that the wires are near their final
# length. The placer's own repair stays virtual, because buffers inserted while the
# cells still overlap bloat the netlist, and each such pass costs minutes at this size.
# The placer also spreads cells where its routing estimate is crowded. Without that, the
# peak-list logic of the fixed RTL's placement (run 018) left global routing 12 tiles one
# track over once the antenna diodes went in, and a whole new route of the design then 19.
# CI places only for the floorplan, scan and constraint checks, so it leaves out the timing
# reweighting, which takes most of the stage. It keeps the repair below, because the
# floorplan check's utilization counts the repair's buffers and upsizing.
set ci_flow [expr {[info exists ::env(CI_FLOW)] && $::env(CI_FLOW) ne ""}]
if {$ci_flow} {
    global_placement -density $place_density -pad_left 1 -pad_right 1
} else {
    global_placement -timing_driven -timing_driven_net_reweight_overflow $place_reweight_overflow \
        -routability_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
}
step_done global_placement

# SRAM read captures
# Read data leaves a macro after the falling edge, so only half a period remains for the
# wire to its capture flop. After global placement each flop whose D is driven by a dout
# pin is moved in front of that pin, just outside the macro's halo, and legalization
# below finds it a site there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_count 0
set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $macro || ![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} {
                continue
            }
            set height [[$inst getMaster] getHeight]
            if {$y > ([$box yMin] + [$box yMax]) / 2} {
                set flop_y [expr {[$box yMax] + $gap}]
            } else {
                set flop_y [expr {[$box yMin] - $gap - $height}]
            }
            $inst setLocation [expr {round($x)}] $flop_y
            incr capture_count
        }
    }
}
puts "place: $capture_count SRAM read captures moved in front of their pins"

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell ${cell_prefix}buf_2
repair_design -slew_margin 10 -cap_margin 10
step_done repair_design

# Tie cells beside some cells break npc.2, so they get a site of room on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
step_done detailed_placement

# supplies of the new cells
global_connect

# timing at ss_100C_1v60
estimate_parasitics -placement
set reports $flow_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports
report_checks -path_delay min -group_path_count 3 -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_checkpoint place
