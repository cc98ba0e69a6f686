# Dracaena-ACQ constraints, one file for the func and shift modes

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set ::mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::mode]} {
    set ::mode func
}
if {$::mode ni {func shift}} {
    error "dracaena_acq.sdc: unknown mode $::mode (func or shift)"
}
set shift [expr {$::mode eq "shift"}]

# clocks
if {$shift} {
    create_clock -name core_clk -period 50.0 [get_ports core_clk]
    create_clock -name smp_clk -period 50.0 [get_ports smp_clk]
    create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
} else {
    create_clock -name core_clk -period 12.218 [get_ports core_clk]
    create_clock -name smp_clk -period 61.094 [get_ports smp_clk]
    create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
}
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
if {[info exists ::flow_test_free] && $::flow_test_free} {
    # The implementation flow leaves both free, so that shift paths and the test nets are repaired too.
} elseif {$shift} {
    # Shift holds every clock gate open and the reset synchronizers bypassed.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional operation never shifts and never bypasses the reset synchronizers.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# slew limit
# The SRAM views limit their address and mask pins to 0.04 ns, which no cell meets.
# Those pins are held to this design limit instead, like every other pin.
set_max_transition 0.75 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set smp_outside [at_mean_arrival smp_clk]
set reg_outside [at_mean_arrival reg_clk]

set smp_inputs [get_ports {smp_valid smp_data[*]}]
set rep_inputs [get_ports {rep_req_ready rep_valid rep_chip rep_last}]
set rep_outputs [get_ports {rep_req_valid rep_req_start[*] rep_ready}]
set rpt_inputs [get_ports rpt_tready]
set rpt_outputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$shift} {
    set_input_delay -max 20.0 {*}$smp_outside $smp_inputs
    set_input_delay -min 0.0 {*}$smp_outside $smp_inputs
    set_input_delay -max 20.0 {*}$core_outside [concat $rep_inputs $rpt_inputs $scan_inputs]
    set_input_delay -min 0.0 {*}$core_outside [concat $rep_inputs $rpt_inputs $scan_inputs]
    set_output_delay -max 20.0 {*}$core_outside [concat $rep_outputs $rpt_outputs $scan_outputs]
    set_output_delay -min 0.0 {*}$core_outside [concat $rep_outputs $rpt_outputs $scan_outputs]
    set_input_delay -max 20.0 {*}$reg_outside $reg_inputs
    set_input_delay -min 0.0 {*}$reg_outside $reg_inputs
    set_output_delay -max 20.0 {*}$reg_outside $reg_outputs
    set_output_delay -min 0.0 {*}$reg_outside $reg_outputs
} else {
    # west edge: sample stream
    set_input_delay -max 24.4 {*}$smp_outside $smp_inputs
    set_input_delay -min 0.0 {*}$smp_outside $smp_inputs

    # west edge: replica request and chips
    set_input_delay -max 4.9 {*}$core_outside $rep_inputs
    set_input_delay -min 0.0 {*}$core_outside $rep_inputs
    set_output_delay -max 4.9 {*}$core_outside $rep_outputs
    set_output_delay -min 0.0 {*}$core_outside $rep_outputs

    # east edge: report stream
    set_input_delay -max 5.5 {*}$core_outside $rpt_inputs
    set_input_delay -min 0.0 {*}$core_outside $rpt_inputs
    set_output_delay -max 5.5 {*}$core_outside $rpt_outputs
    set_output_delay -min 0.0 {*}$core_outside $rpt_outputs

    # north edge: register port
    set_input_delay -max 12.5 {*}$reg_outside $reg_inputs
    set_input_delay -min 0.0 {*}$reg_outside $reg_inputs
    set_output_delay -max 12.5 {*}$reg_outside $reg_outputs
    set_output_delay -min 0.0 {*}$reg_outside $reg_outputs

    # north edge: scan ports
    # With scan_en low no register takes scan_in and scan_out carries no data, which the
    # equivalence check proves with scan_en held at 0. The flop's Liberty has no condition
    # on its scan input, and the last chain starts in smp_clk and ends in reg_clk, so its
    # ports are crossings at the functional periods. They are bounded like the other
    # crossings, to one core_clk period, and keep their hold checks.
    set_input_delay -max 4.9 {*}$core_outside $scan_inputs
    set_input_delay -min 0.0 {*}$core_outside $scan_inputs
    set_output_delay -max 4.9 {*}$core_outside $scan_outputs
    set_output_delay -min 0.0 {*}$core_outside $scan_outputs
    set_max_delay 12.218 -ignore_clock_latency -from $scan_inputs
    set_max_delay 12.218 -ignore_clock_latency -to $scan_outputs
}

# resets
# The resets are asynchronous inputs, synchronized on release in each domain.
# They are bounded to one core_clk period and hold is cut.
set_max_delay 12.218 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n reg_rst_n}]

# clock domain crossings
# In shift the clocks are related, so every crossing meets hold as a synchronous path.
# The flow keeps those hold checks in func too, so that its hold repair covers shift.
if {!$shift} {
    set smp_registers [all_registers -clock smp_clk]
    set reg_registers [all_registers -clock reg_clk]
    set core_registers [all_registers -clock core_clk]
    set cut_hold [expr {!([info exists ::flow_test_free] && $::flow_test_free)}]

    # Gray write pointer, FIFO words and reset into the core: asynchronous clocks, so the
    # pointer skew is bounded to one core_clk period and hold is cut.
    set_max_delay 12.218 -ignore_clock_latency -from $smp_registers -to $core_registers
    if {$cut_hold} {
        set_false_path -hold -from $smp_registers -to $core_registers
    }

    # Gray read pointer and FIFO reset into the sample domain: bounded the same way.
    set_max_delay 12.218 -ignore_clock_latency -from $core_registers -to $smp_registers
    if {$cut_hold} {
        set_false_path -hold -from $core_registers -to $smp_registers
    }

    # Request toggle and held address and data into the core: the data is held until
    # the acknowledge returns, so one core_clk period bounds the skew and hold is cut.
    set_max_delay 12.218 -ignore_clock_latency -from $reg_registers -to $core_registers
    if {$cut_hold} {
        set_false_path -hold -from $reg_registers -to $core_registers
    }

    # Acknowledge toggle and held read data into the register domain: bounded the same way.
    set_max_delay 12.218 -ignore_clock_latency -from $core_registers -to $reg_registers
    if {$cut_hold} {
        set_false_path -hold -from $core_registers -to $reg_registers
    }
}
