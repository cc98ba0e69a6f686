# Timing repair after the clock tree, at the slow and fast corners

set timing_corners 1
source flow/load.tcl
load_design $flow_dir/cts.odb
load_settings

# The port budgets follow the built tree, so the SDC is read with the tree in place.
set flow_test_free 1
set clock_tree_built 1
read_sdc constraints/dracaena_acq.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
step_done repair_timing

estimate_parasitics -placement
set reports $flow_dir/repair_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
foreach corner {slow fast} {
    puts "repair: $corner corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
}
report_tns -digits 3
report_design_area

write_checkpoint repair
