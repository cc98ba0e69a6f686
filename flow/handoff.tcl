# Hand-off views of the final layout: abstract LEF, SPEF, SDC and, for the corner in
# HANDOFF_CORNER, a Liberty timing model. Each corner's model is written in a session of
# its own, because with several corners loaded the fast model takes the slow delays.

set corner $::env(HANDOFF_CORNER)
source flow/load.tcl
if {$corner eq "ff_n40C_1v95"} {
    set cell_liberty $cell_liberty_fast
}
load_design $flow_dir/final.odb
load_settings
set clock_tree_built 1
read_sdc constraints/dracaena_acq.sdc

set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# extraction with the kit's rules for the platform
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/dracaena_acq_$corner.spef

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/dracaena_acq.lef
    write_sdc $handoff_dir/dracaena_acq.sdc
}
write_timing_model -library_name dracaena_acq_$corner $handoff_dir/dracaena_acq_$corner.lib
