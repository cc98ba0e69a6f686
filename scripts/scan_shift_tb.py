#!/usr/bin/env python3
"""Writes the scan shift testbench and its stimulus for a netlist and its chain list."""

import argparse
import collections
import random
import re
import sys
from pathlib import Path

# Cells that the chains must hold: every flop of the kit, and each must be a mux-scan flop.
FLOP_CELL = re.compile(r"^\s*(sky130_fd_sc_hd__s?e?df\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SCAN_MASTER = re.compile(r"^sky130_fd_sc_hd__s(?:df|edf)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

CLOCK_PORTS = ["core_clk", "smp_clk", "reg_clk"]
HIGH_PORTS = ["core_rst_n", "smp_rst_n", "reg_rst_n", "scan_en", "test_mode"]

# cycles shifted beyond the longest chain, and the last cycles whose flop states are checked
EXTRA_CYCLES = 100
STATE_SNAPSHOTS = 16


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[4] not in ("flop", "lockup") or fields[6] not in ("0", "1"):
            fail(f"{path}:{number}: can't read '{line}'")
        chain, position, name, domain, kind, pin, inverted = fields
        chains.setdefault(int(chain), []).append(
            {"position": int(position), "name": name, "domain": domain, "kind": kind, "pin": pin, "inverted": inverted == "1"})
    if not chains:
        fail(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for chain, elements in chains.items():
        if [element["position"] for element in elements] != list(range(len(elements))):
            fail(f"{path}: the positions of chain {chain} are not 0 to {len(elements) - 1} in order")
        if elements[-1]["kind"] != "flop":
            fail(f"{path}: chain {chain} does not end on a flop")
    return chains


def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    flops = {}
    for master, name in FLOP_CELL.findall(text):
        flops[name[1:] if name.startswith("\\") else name] = master
    if not ports or not flops:
        fail(f"can't find the ports or flops of {path}")
    return ports, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="folder for scan_shift_tb.v and scan_stimulus.hex")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    ports, netlist_flops = read_netlist(args.netlist)
    count = len(chains)
    if ports.get("scan_in") != ("input", count) or ports.get("scan_out") != ("output", count):
        fail(f"the netlist's scan_in and scan_out are not {count} bits wide")

    # every flop of the netlist exactly once, and each of them a scan flop
    listed = [element["name"] for elements in chains.values() for element in elements if element["kind"] == "flop"]
    scan_flops = {name for name, master in netlist_flops.items() if SCAN_MASTER.match(master)}
    missing = sorted(set(netlist_flops) - set(listed))
    plain = sorted(set(netlist_flops) - scan_flops)
    unknown = sorted(set(listed) - scan_flops)
    twice = sorted(name for name, times in collections.Counter(listed).items() if times > 1)
    print(f"scan_shift: {len(netlist_flops)} flops in the netlist, {len(scan_flops)} with scan, {len(listed)} on the chains")
    if missing or plain or unknown or twice:
        fail(f"chain list against netlist: {len(missing)} flops on no chain {missing[:3]}, "
             f"{len(plain)} flops without scan {plain[:3]}, "
             f"{len(unknown)} listed flops not scan flops of the netlist {unknown[:3]}, {len(twice)} listed twice {twice[:3]}")

    # A lockup latch adds no cycle: it opens while its clock is low and closes on the
    # edge at which the next flop captures, so a chain delays by its flop count.
    lengths = [sum(element["kind"] == "flop" for element in chains[chain]) for chain in range(count)]
    cycles = max(lengths) + EXTRA_CYCLES

    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(count) for _ in range(cycles)]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_stimulus.hex").write_text("".join(f"{word:02x}\n" for word in stimulus))

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
        elif name in HIGH_PORTS:
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")

    outputs = []
    states = []
    for chain in range(count):
        parity = 0
        flop_index = 0
        for element in chains[chain]:
            if element["kind"] != "flop":
                continue
            reference = f"dut.\\{element['name']} .{element['pin']}"
            expected = parity ^ (element["pin"] == "Q_N")
            states.append(f"        expect_state({reference}, stimulus[cycle - {flop_index}][{chain}] ^ 1'b{expected:d}, "
                          f"{chain}, {element['position']});")
            parity ^= element["inverted"]
            flop_index += 1
        outputs.append(f"        expect_output({chain}, {lengths[chain]}, 1'b{parity:d}, cycle);")

    bench = f"""// generated by scripts/scan_shift_tb.py from {args.chains}
`timescale 1ns/1ps
module scan_shift_tb;

    localparam CYCLES = {cycles};
    localparam SNAPSHOTS = {STATE_SNAPSHOTS};

    reg clock = 1'b0;
    reg [{count - 1}:0] scan_in = '0;
    wire [{count - 1}:0] scan_out;
    reg [{count - 1}:0] stimulus [1:CYCLES];
    integer cycle;
    integer output_checks = 0;
    integer output_errors = 0;
    integer state_checks = 0;
    integer state_errors = 0;

    dracaena_acq dut (
        {(","+chr(10)+"        ").join(connections)}
    );

    task expect_output(input integer chain, input integer length, input inverted, input integer now);
        begin
            if (now >= length) begin
                output_checks = output_checks + 1;
                if (scan_out[chain] !== (stimulus[now - length + 1][chain] ^ inverted)) begin
                    output_errors = output_errors + 1;
                    if (output_errors <= 10)
                        $display("scan_out[%0d] is %b in cycle %0d, expected %b", chain, scan_out[chain], now,
                                 stimulus[now - length + 1][chain] ^ inverted);
                end
            end
        end
    endtask

    task expect_state(input actual, input expected, input integer chain, input integer position);
        begin
            state_checks = state_checks + 1;
            if (actual !== expected) begin
                state_errors = state_errors + 1;
                if (state_errors <= 10)
                    $display("chain %0d position %0d holds %b in cycle %0d, expected %b", chain, position, actual, cycle, expected);
            end
        end
    endtask

    task check_outputs;
        begin
{chr(10).join(outputs)}
        end
    endtask

    task check_states;
        begin
{chr(10).join(states)}
        end
    endtask

    initial begin
        $readmemh("{(out / 'scan_stimulus.hex').resolve()}", stimulus);
        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #25 clock = 1'b1;
            #20 check_outputs;
            if (cycle > CYCLES - SNAPSHOTS)
                check_states;
            #5 clock = 1'b0;
        end
        $display("scan_shift: %0d cycles, %0d output bits with %0d errors, %0d flop states with %0d errors",
                 CYCLES, output_checks, output_errors, state_checks, state_errors);
        if (output_errors == 0 && state_errors == 0 && output_checks > 0 && state_checks > 0)
            $display("SCAN PASS: chain lengths {' '.join(str(length) for length in lengths)}");
        else
            $display("SCAN FAIL: %0d output errors, %0d state errors", output_errors, state_errors);
        $finish;
    end

endmodule
"""
    (out / "scan_shift_tb.v").write_text(bench)
    print(f"scan_shift_tb: {count} chains, lengths {' '.join(str(length) for length in lengths)}, {cycles} cycles")


if __name__ == "__main__":
    main()
