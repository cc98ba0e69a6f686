# Bad input for the chain checks of scripts/check_floorplan.tcl: the stitched database
# with the scan input of one flop in the middle of a chain cut loose.

source flow/settings.tcl
read_db $flow_dir/scan.odb
set block [ord::get_db_block]

set chains [open $flow_dir/scan_chains.txt]
set cut ""
foreach line [split [read $chains] "\n"] {
    lassign $line chain position instance domain kind
    if {$chain eq "3" && $position eq "400"} {
        set cut $instance
    }
}
close $chains
# the database keeps bus indexes escaped
set inst [$block findInst [string map {\[ \\\[ \] \\\]} $cut]]
if {$inst eq "NULL"} {
    error "scan_chain_broken: no element 400 of chain 3 in $flow_dir/scan_chains.txt"
}
[$inst findITerm SCD] disconnect
write_db $flow_dir/broken_chain.odb
