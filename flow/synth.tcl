# Synthesis of dracaena_acq onto the approved sky130_fd_sc_hd cells (yosys -c)

yosys -import
source flow/settings.tcl

set dont_use_args {}
set dont_use [open $dont_use_file]
foreach cell [split [read $dont_use] "\n"] {
    if {$cell ne "" && ![string match "#*" $cell]} {
        lappend dont_use_args -dont_use $cell
    }
}
close $dont_use
foreach pattern $flow_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# kit cells and SRAMs as black boxes
read_liberty -lib $cell_liberty
foreach liberty $macro_liberty_kit {
    read_liberty -lib $liberty
}

# RTL
set slang_args [list --top $design_top]
if {$word_width ne ""} {
    lappend slang_args -G W=$word_width
}
if {$synth_keep_units} {
    lappend slang_args --best-effort-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Assertions and their messages have no hardware.
chformal -remove
delete {t:$print}

# Each unit is mapped on its own and flattened only at the end, because flat
# synthesis merges equal registers of different units into one flop.
if {$synth_keep_units} {
    setattr -mod -set keep_hierarchy 1 {acq_*}
}

# Register arrays become flip-flops here, one per element and bit under the RTL's
# name (pipe[7][3]), before synth's memory passes widen them, merge their words or
# pull their read registers into them, which leaves flops with other or no names.
# -nordff keeps the read registers of the ROMs that synth still finds as they are.
yosys proc
memory_collect
memory_map
opt_clean

# generic synthesis
synth -top $design_top -flatten -noabc -nordff -run :fine
synth -top $design_top -flatten -noabc -nordff -run fine:check
opt -purge

# flops keep the names of the registers they hold
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_*DFFE*} {t:$_SDFF*} {t:$_DLATCH*}
dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt

# logic mapping
setundef -zero
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell ${cell_prefix}buf_1"
puts $constraints "set_load 0.005"
close $constraints
set abc_args [list -liberty $cell_liberty -constr $flow_dir/abc.constr -D $synth_clock_period_ps]
if {$synth_abc_script ne ""} {
    lappend abc_args -script $synth_abc_script
}
abc {*}$abc_args {*}$dont_use_args

# netlist clean-up
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf ${cell_prefix}buf_2 A X
opt_clean -purge

# reports and netlist
tee -o $flow_dir/synth_check.txt check -mapped
set stat_args [list -liberty $cell_liberty]
foreach liberty $macro_liberty_kit {
    lappend stat_args -liberty $liberty
}
tee -o $flow_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
