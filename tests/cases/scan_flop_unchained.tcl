# Bad input for the chain coverage of scripts/check_floorplan.tcl: the stitched database
# with one scan flop in the middle of chain 3 taken off it, its neighbours joined round it,
# so that every chain is whole and one flop is on none.

source flow/settings.tcl
read_db $flow_dir/scan.odb
set block [ord::get_db_block]

# the first flop from position 400 of chain 3 whose scan output carries the chain alone
set chains [open $flow_dir/scan_chains.txt]
set taken ""
foreach line [split [read $chains] "\n"] {
    lassign $line chain position instance domain kind pin
    if {$taken eq "" && $chain eq "3" && $kind eq "flop" && $pin eq "Q_N" && $position >= 400} {
        set taken $instance
    }
}
close $chains
# the database keeps bus indexes escaped
set inst [$block findInst [string map {\[ \\\[ \] \\\]} $taken]]
if {$inst eq "NULL"} {
    error "scan_flop_unchained: no flop of chain 3 from position 400 with its scan output on Q_N"
}
set scan_in [[$inst findITerm SCD] getNet]
set scan_out [[$inst findITerm Q_N] getNet]
foreach iterm [$scan_out getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $scan_in
    }
}
[$inst findITerm SCD] disconnect
puts "scan_flop_unchained: [$inst getName] taken off chain 3"
write_db $flow_dir/unchained_flop.odb
