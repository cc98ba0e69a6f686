#!/usr/bin/env bash
# Icarus shift simulation through every scan chain: scan_shift.sh NETLIST CHAIN_LIST OUTDIR
set -euo pipefail
netlist=$1
chains=$2
out=$3
for input in "$netlist" "$chains"; do
    [ -f "$input" ] || { echo "SCAN FAIL: no file $input"; exit 1; }
done
mkdir -p "$out"
rm -f "$out/scan_shift.log"

# SRAM models without their access printouts, which Icarus can't elaborate
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e 's/^\([[:space:]]*\)\$display.*$/\1;/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$out/$macro.v"
done

python3 scripts/scan_shift_tb.py --netlist "$netlist" --chains "$chains" --out "$out" > "$out/generate.log" 2>&1 \
    || { cat "$out/generate.log"; echo "SCAN FAIL: no testbench"; exit 1; }
cat "$out/generate.log"

# Flops get a clock-to-output of 1 ns, and every other cell stays at zero delay. A flop
# behind a clock gate or clock buffer then still samples its neighbour's old value,
# although its edge comes a few delta cycles after the free one.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -o "$out/scan_shift.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out"/sky130_sram_*.v \
    "$netlist" "$out/scan_shift_tb.v" > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "SCAN FAIL: the testbench does not compile"; exit 1; }
timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1 \
    || { tail -20 "$out/scan_shift.log"; echo "SCAN FAIL: the simulation stopped"; exit 1; }
cat "$out/scan_shift.log"
if grep -q "^SCAN FAIL" "$out/scan_shift.log" || ! grep -q "^SCAN PASS" "$out/scan_shift.log"; then
    exit 1
fi
