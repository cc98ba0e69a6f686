#!/usr/bin/env python3
"""Reset-state signals used as data in their own clock domain."""

# A flop with an asynchronous reset whose input is only constants and other such flops of
# the same reset holds a reset state (a reset synchronizer's stages, a ready flag). When
# that reset asserts, the flop changes between clock edges. A flop of the same clock that
# takes it as data, and is not cleared by the same reset, can then sample it inside its
# setup window, so each such use must go through a synchronizer first: a flop whose data
# input is the reset-state signal alone (static inputs aside) and whose enable and
# synchronous reset do not depend on it. Uses in another clock domain are crossings and
# are left to the sign-off crossings check.

import argparse
import json
import os
import subprocess
import sys
import tempfile

CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"


def is_flop(kind):
    return kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH"))


def asynchronous_ports(kind):
    # $_DFF_PN0_ and $_DFFE_PN0P_ have an asynchronous reset, $_DFF_P_ and $_DFFE_PP_ none
    if kind.startswith(("$_DFFSR", "$_DLATCHSR")):
        return ("R", "S")
    if kind.startswith("$_ALDFF"):
        return ("L", "AD")
    suffix = kind.strip("$_").split("_", 1)[1].rstrip("_") if "_" in kind.strip("$_") else ""
    if kind.startswith("$_DFF_") and len(suffix) == 3:
        return ("R",)
    if kind.startswith("$_DFFE_") and len(suffix) == 4:
        return ("R",)
    if kind.startswith("$_DLATCH_") and len(suffix) == 3:
        return ("R",)
    return ()


def data_ports(kind):
    # the reset of $_SDFF_ cells is synchronous and counts as data
    return ("D", "E", "R") if kind.startswith("$_SDFF") else ("D", "E")


def elaborate(files, top, liberties, json_path):
    reads = "".join(f"read_liberty -lib {path}; " for path in liberties)
    script = (f"{reads}read_slang --top {top} {' '.join(files)}; hierarchy -check -top {top}; "
              f"chformal -remove; delete t:$print; proc; flatten; opt_clean; opt_dff; memory_map; techmap; "
              f"opt_clean; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("reset_data: yosys failed")


def bits_of(value):
    return [bit for bit in value if isinstance(bit, int)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="*", help="RTL files in place of design.json's")
    parser.add_argument("--top", help="top module in place of design.json's")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--static", action="append", default=["test_mode", "scan_en"],
                        help="top input held constant in function, such as test_mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = args.files or design["files"]
    top = args.top or design["top"]
    os.makedirs(args.out, exist_ok=True)
    json_path = os.path.join(args.out, "netlist.json")
    elaborate(files, top, args.liberty, json_path)

    netlist = json.load(open(json_path))["modules"][top]
    names = {}
    for name, net in netlist["netnames"].items():
        for bit in bits_of(net["bits"]):
            if bit not in names or (names[bit].startswith("$") and not name.startswith("$")):
                names[bit] = name

    static_bits = set()
    for port, info in netlist["ports"].items():
        if port in args.static:
            static_bits.update(bits_of(info["bits"]))

    # drivers of every bit, single-bit flops and clock gates
    cells = netlist["cells"]
    driver = {}
    flops = {}
    gate_master = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        if cell["type"].startswith("$") and not directions:
            raise SystemExit(f"reset_data: {cell['type']} {cell_name} has no port directions")
        for port, value in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits_of(value):
                    driver[bit] = cell_name
        if is_flop(cell["type"]):
            flops[cell_name] = cell
        if cell["type"] == CLOCK_GATE:
            gate_master[bits_of(cell["connections"]["GCLK"])[0]] = bits_of(cell["connections"]["CLK"])[0]

    def clock_of(name):
        connections = flops[name]["connections"]
        bit = bits_of(connections.get("C", connections.get("E", [])))[0]
        while bit in gate_master:
            bit = gate_master[bit]
        return bit

    def reset_of(name):
        connections = flops[name]["connections"]
        return tuple(bit for port in asynchronous_ports(flops[name]["type"])
                     for bit in bits_of(connections.get(port, [])))

    def flop_name(name):
        bit = bits_of(flops[name]["connections"]["Q"])[0]
        net = names.get(bit, name)
        bits = bits_of(netlist["netnames"][net]["bits"]) if net in netlist["netnames"] else [bit]
        return f"{net}[{bits.index(bit)}]" if len(bits) > 1 else net

    # flops, other cells' outputs and static inputs in the combinational cone of some bits
    cone_cache = {}

    def cone(name, ports):
        key = (name, ports)
        if key in cone_cache:
            return cone_cache[key]
        sources = set()
        seen = set()
        stack = [bit for port in ports for bit in bits_of(flops[name]["connections"].get(port, []))]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in static_bits:
                sources.add(("static", bit))
                continue
            cell_name = driver.get(bit)
            if cell_name is None:
                sources.add(("input", bit))
                continue
            cell = cells[cell_name]
            if is_flop(cell["type"]) or not cell["type"].startswith("$"):
                sources.add(("state", cell_name))
                continue
            for port, value in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    stack.extend(bits_of(value))
        cone_cache[key] = sources
        return sources

    # reset-state flops, to a fixed point
    reset_state = set()
    changed = True
    while changed:
        changed = False
        for name in flops:
            if name in reset_state or not reset_of(name) or flops[name]["type"].startswith("$_DLATCH"):
                continue
            sources = cone(name, data_ports(flops[name]["type"]))
            if all(kind == "state" and source in reset_state and reset_of(source) == reset_of(name)
                   for kind, source in sources):
                reset_state.add(name)
                changed = True

    # uses as data in the same clock domain
    report = []
    faults = []
    for name in sorted(flops, key=flop_name):
        if name in reset_state or flops[name]["type"].startswith("$_DLATCH"):
            continue
        data_sources = cone(name, ("D",))
        control_ports = tuple(port for port in data_ports(flops[name]["type"]) if port != "D")
        control_sources = cone(name, control_ports)
        used = {source for kind, source in data_sources | control_sources
                if kind == "state" and source in reset_state}
        for source in sorted(used, key=flop_name):
            if clock_of(source) != clock_of(name) or reset_of(source) == reset_of(name):
                continue
            synchronizer = (all(kind == "static" or (kind, item) == ("state", source) for kind, item in data_sources)
                            and ("state", source) not in control_sources)
            line = f"{'synchronizer' if synchronizer else 'FAULT'}\t{flop_name(source)}\t{flop_name(name)}"
            report.append(line)
            if not synchronizer:
                faults.append(line)

    with open(os.path.join(args.out, "reset_data.tsv"), "w") as handle:
        handle.write("verdict\treset_state\tflop\n")
        handle.write("".join(line + "\n" for line in report))

    print(f"reset_data: {len(flops)} flop bits, {len(reset_state)} reset-state flop bits, "
          f"{len(report)} same-clock uses, {len(faults)} not through a synchronizer")
    for line in faults[:40]:
        print(f"reset_data: {line}")
    if not reset_state:
        print("RESET_DATA FAIL: no reset-state flop found, so nothing was checked")
        return 1
    if faults:
        print("RESET_DATA FAIL")
        return 1
    print("RESET_DATA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
