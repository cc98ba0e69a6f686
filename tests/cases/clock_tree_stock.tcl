# Bad input for scripts/clock_insertion.tcl: the tree builder's own tree over every
# clock net, without the trunk, on the scan database. Its far sinks are near 7.8 ns.

source flow/load.tcl
load_design $flow_dir/scan.odb
load_settings
set flow_test_free 1
read_sdc constraints/dracaena_acq.sdc
set_wire_rc -clock -layer [lindex $clock_layers end]
clock_tree_synthesis -root_buf ${cell_prefix}clkbuf_8 \
    -buf_list [list ${cell_prefix}clkbuf_2 ${cell_prefix}clkbuf_4 ${cell_prefix}clkbuf_8] \
    -sink_clustering_enable -dont_use_dummy_load
write_db $flow_dir/clock_tree_stock.odb
