#!/usr/bin/env bash
# Icarus four-state check of a netlist: xcheck.sh NETLIST OUTDIR [plusarg]
set -euo pipefail
netlist=$1
out=$2
plusarg=${3:-}
mkdir -p "$out"

# SRAM models without their access printouts, which Icarus can't elaborate
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e 's/^\([[:space:]]*\)\$display.*$/\1;/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$out/$macro.v"
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -o "$out/xcheck.vvp" -DFUNCTIONAL -DUNIT_DELAY=#0 -s xcheck_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out"/sky130_sram_*.v \
    "$netlist" tests/xcheck/xcheck_tb.v > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
vvp -n "$out/xcheck.vvp" $plusarg | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
