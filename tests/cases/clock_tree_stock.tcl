# Bad input for scripts/clock_insertion.tcl: the tree builder's own tree over every
# clock net, without the trunk, on the scan database. Its far sinks are near 7.8 ns.

source flow/load.tcl
load_design $flow_dir/scan.odb
load_settings
set flow_test_free 1
read_sdc constraints/dracaena_acq.sdc
set_wire_rc -clock -layer [lindex $clock_layers end]
clock_tree_synthesis -root_buf $leaf_root_buffer -buf_list $leaf_buffers -sink_clustering_enable -dont_use_dummy_load
write_db $flow_dir/clock_tree_stock.odb
