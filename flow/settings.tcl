# Flow settings for Dracaena-ACQ, read by every stage and by scripts/check_floorplan.tcl

# design and build
set design_top dracaena_acq
# transform word width, empty for the RTL default
set word_width [expr {[info exists ::env(W)] ? $::env(W) : ""}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set thread_count 8
# Detailed routing (the routing stage's and the ECO's) runs alone on the machine's 15
# cores, where its 8 threads took 2.4 h in run 019; it takes 14, pinned like the rest.
set route_thread_count 14

# kit
set pdk_dir $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_liberty $pdk_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_liberty_fast $pdk_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set cell_prefix sky130_fd_sc_hd__
set site_name unithd
set tap_cell ${cell_prefix}tapvpwrvgnd_1
set tie_cell ${cell_prefix}conb_1
set dont_use_file $flow_dir/dont_use.txt

# Beside the approved list, the flow avoids the low-power cells, whose extra
# supply pins this block does not have, and the probe cells.
set flow_dont_use [list ${cell_prefix}lpflow_* ${cell_prefix}probe_p_* ${cell_prefix}probec_p_*]

# SRAM macros, with the run-time Liberty copies that drop the 0.04 ns pin slew limit
# and the run-time LEF copies that give their inputs an antenna gate area
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set macro_lef {}
set macro_liberty_kit {}
set macro_liberty {}
foreach master $macro_masters {
    lappend macro_lef $kit_dir/$master.lef
    lappend macro_liberty_kit $pdk_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
    lappend macro_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}

# synthesis
# ABC maps the whole netlist for delay, with buffering and sizing. At W = 12 this
# placed at -0.45 ns of setup slack, where ABC's default script placed at -7.4 ns
# with 40% fewer cells. An empty script selects the default.
set synth_clock_period_ps 12218
set synth_abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set synth_keep_units 1

# floorplan: outline and utilization
set target_utilization 0.44
set utilization_tolerance 0.01
set aspect_ratio 1.6
set die_margin 10.0

# Repair buffers and upsizing at the first placement, as a fraction of the
# synthesized and scan cell area (17% at W = 12). The outline was derived from it until
# RTL freeze, and is fixed from then on as {width height} in um: the core the frozen
# RTL's synthesis gave (75,403 cells, 7.840 mm2).
set placement_growth 0.17
set core_size {3541.08 2214.08}

# floorplan: macro rows, west to east, bank 0 in the north row
set north_row {u_sig0 u_boc0 u_prn0 u_surf0}
set south_row {u_sig1 u_boc1 u_prn1 u_surf1}
set channel_macros {u_snap u_hist}
set orientation(north) MX
set orientation(south) R0
set orientation(u_snap) R0
set orientation(u_hist) MY
set edge_channel 40.0
set outer_channel 100.0
set macro_halo 4.0
set row_min_width 14.0
set tap_distance 14.0

# An SRAM top edge 0.8 um above a multiple of 6.9 um (the global routing tile)
# was found to route, where 2.5 and 3.6 um above one overflowed.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# floorplan: pins by edge
set pin_layer(horizontal) met3
set pin_layer(vertical) met2
set west_pins {smp_clk smp_rst_n smp_valid smp_data* rep_*}
set east_pins {rpt_*}
set north_pins_west_gap {reg_req reg_we reg_addr* reg_wdata*}
set north_pins_middle_gap {core_clk core_rst_n reg_clk reg_rst_n test_mode scan_en}
set north_pins_east_gap {reg_ack reg_rdata* scan_in* scan_out*}
set clock_entry core_clk

# power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.2
set strap5_width 3.2
set strap5_pitch 54.4
set supply_pin_length 4.0

# routing layers
set signal_layers {met1 met2 met3 met4}
set clock_layers {met3 met4}
set power_layers {met1 met4 met5}

# Before routing, signal wires are estimated as met3 across and met2 down,
# where most of them run, and the clock as the met4 trunk.
set estimate_layers {met2 met3}

# placement
set place_density 0.60
set place_reweight_overflow 30
set scan_replace_enabled 1

# scan
set scan_chain_count 8
set scan_balance 0.05
set scan_lockup_cell ${cell_prefix}dlxtn_1
set scan_port_buffer ${cell_prefix}buf_2
# first stage of every synchronizer wrapper, with a bit index for a bus
set scan_first_stage_pattern {\.stage1(\\\[[0-9]+\\\])?\$}

# clock trunk estimate
set trunk_buffer ${cell_prefix}clkbuf_8
set trunk_stage_min 700.0
set trunk_stage_max 1000.0

# timing repair after the tree, at the slow and fast corners
set setup_margin 0.0
set hold_margin 0.10

# fill
set fill_cells [list ${cell_prefix}fill_1 ${cell_prefix}fill_2 ${cell_prefix}fill_4 ${cell_prefix}fill_8]
