# Writes the core_clk tree down to the cluster drivers as text for
# scripts/clock_tree_png.py: TREE_ODB, TREE_OUT, and TREE_LOG (the tree stage's log, optional)
# for the crowded regions that the level nodes kept out of

read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TREE_OUT) w]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set core [$block getCoreArea]
puts $out [format "core %.1f %.1f %.1f %.1f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "macro %.1f %.1f %.1f %.1f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
if {[info exists ::env(TREE_LOG)] && $::env(TREE_LOG) ne ""} {
    set log [open $::env(TREE_LOG)]
    foreach line [split [read $log] "\n"] {
        if {[regexp {^cts: crowded region x ([0-9.]+) to ([0-9.]+) um, y ([0-9.]+) to ([0-9.]+) um} $line -> x0 x1 y0 y1]} {
            puts $out "region $x0 $y0 $x1 $y1"
        }
    }
    close $log
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
puts $out [format "entry %.1f %.1f" [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]

# One line for each driver to load, with the level of the net.
set lines 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clock_root_out $name] || [string match clock_tree_*_out $name] || [string match clock_branch_*_out $name]} {
        set level trunk
    } elseif {[string match clock_tap_*_out $name]} {
        set level tap
    } elseif {[regexp {^clock_cluster_[0-9]+_out$} $name]} {
        set level cluster
    } elseif {$name eq "core_clk"} {
        set level pin
    } else {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        set driver_xy [format "%.1f %.1f" [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMin] / double($dbu)}]]
    } else {
        set driver_xy [centre $driver]
    }
    foreach load $loads {
        puts $out "$level $driver_xy [centre $load] [[$load getMaster] getName]"
        incr lines
    }
}
close $out
puts "clock_tree_dump: $lines connections"
if {$lines == 0} {
    puts "clock_tree_dump: no core_clk tree nets found"
    exit 1
}
