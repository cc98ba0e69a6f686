# What is left after the ECO, on its extracted layout, and the stage's checkpoint

source flow/eco_common.tcl
read_eco_spef
eco_state "final:"
check_antennas -report_file $flow_dir/eco_antenna.rpt

set reports $flow_dir/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_tns -digits 3
report_design_area

write_checkpoint eco
