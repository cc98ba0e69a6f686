#!/usr/bin/env python3
"""Approved cell list for sky130_fd_sc_hd: derive the don't-use marks, and check netlists against them."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"

# removed by the yield-approved list
DONT_USE = ["nand4*", "nor4*", "*2111*", "xor3*", "xnor3*", "fah*", "*_16"]

# the only cells that may sit on a clock net
CLOCK_CELLS = ["dlclkp_*", "sdlclkp_*", "clkbuf_2", "clkbuf_4", "clkbuf_8",
               "clkinv_2", "clkinv_4", "clkinv_8", "clkinvlp_2", "clkinvlp_4"]
CLOCK_GATES = ["dlclkp_*", "sdlclkp_*"]

CLOCK_PORTS = ["core_clk", "smp_clk", "reg_clk"]

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
MACRO_LIBERTY = [f"{PDK}/sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib"
                 for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")]


def fail(message):
    print(f"cell_list: {message}", file=sys.stderr)
    sys.exit(1)


def base(cell):
    return cell[len(PREFIX):] if cell.startswith(PREFIX) else None


def matches(cell, patterns):
    name = base(cell)
    return name is not None and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Liberty:
    """Cell names, and per cell the direction of each pin and whether it is a clock pin."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            text = Path(path).read_text(errors="replace")
            starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
            if not starts:
                fail(f"no cells in {path}")
            for index, (start, name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                self.cells[name] = self._cell(text[start:end])

    @staticmethod
    def _cell(body):
        pins = {}
        heads = list(re.finditer(r'^\s*(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body, re.M))
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(body)
            text = body[head.end():end]
            name = re.sub(r"\[.*", "", head.group(1))
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', text)
            clock = re.search(r'\bclock\s*:\s*"?true', text)
            facts = pins.setdefault(name, {"direction": "input", "clock": False})
            facts["direction"] = direction.group(1) if direction else facts["direction"]
            facts["clock"] = facts["clock"] or bool(clock)
        return {"pins": pins}

    def dont_use(self):
        return sorted(name for name in self.cells if matches(name, DONT_USE))


def netlist_from_odb(odb, work):
    """Writes the database's Verilog without its physical-only cells (taps), and its full instance list."""
    verilog, masters = work / "odb.v", work / "masters.txt"
    script = work / "dump.tcl"
    script.write_text(
        f"read_db {{{odb}}}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "    foreach master [$lib getMasters] {\n"
        "        set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}}]\n"
        "        if {![llength $signals]} { lappend physical [$master getName] }\n"
        "    }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {{{verilog}}}\n"
        f"set out [open {{{masters}}} w]\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "    puts $out \"[$inst getName] [[$inst getMaster] getName]\"\n"
        "}\n"
        "close $out\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not verilog.exists() or not masters.exists():
        fail(f"openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    instances = [line.split() for line in masters.read_text().splitlines() if line.strip()]
    return verilog, instances


def netlist_json(verilog, liberty_paths, top, work):
    """Reads a structural netlist through Yosys, so that assigns and concatenations resolve to shared bits."""
    output = work / "netlist.json"
    reads = " ".join(f"read_liberty -lib {path};" for path in liberty_paths)
    top_option = f"-top {top}" if top else "-auto-top"
    script = f"{reads} read_verilog -noautowire {verilog}; hierarchy -check {top_option}; flatten; opt_clean; write_json {output}"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=environment, timeout=1800)
    if result.returncode != 0 or not output.exists():
        fail(f"yosys could not read {verilog}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    design = json.loads(output.read_text())
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"expected one top module in {verilog}, found {tops}")
    return design["modules"][tops[0]]


def clock_network(module, liberty):
    """Cells on the nets from the clock ports to register and macro clock pins, with a clock gate's GCLK counted as clock."""
    sinks = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    sinks.setdefault(bit, []).append((name, pin))

    seen_bits, on_clock, frontier = set(), {}, []
    for port in CLOCK_PORTS:
        if port not in module["ports"]:
            fail(f"the netlist has no clock port {port}")
        frontier += [bit for bit in module["ports"][port]["bits"] if isinstance(bit, int)]

    while frontier:
        bit = frontier.pop()
        if bit in seen_bits:
            continue
        seen_bits.add(bit)
        for name, pin in sinks.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            known = liberty.cells.get(kind)
            directions = cell.get("port_directions", {})
            if directions.get(pin) == "output":
                continue
            if known is None:
                on_clock[name] = kind
                continue
            gate = matches(kind, CLOCK_GATES)
            clock_pin = known["pins"].get(pin, {}).get("clock", False)
            if clock_pin and not gate:
                continue
            on_clock[name] = kind
            sequential = any(facts["clock"] for facts in known["pins"].values())
            if sequential and not gate:
                continue
            for out_pin, out_bits in cell["connections"].items():
                if known["pins"].get(out_pin, {}).get("direction") == "output":
                    frontier += [out for out in out_bits if isinstance(out, int)]
    return on_clock


def check(args):
    liberty_paths = [args.liberty] + args.macro_liberty
    liberty = Liberty(liberty_paths)
    netlist = Path(args.netlist)
    if not netlist.exists():
        fail(f"no such netlist: {netlist}")

    with tempfile.TemporaryDirectory(prefix="cell_list_") as folder:
        work = Path(folder)
        instances = None
        if netlist.suffix == ".odb":
            verilog, instances = netlist_from_odb(netlist.resolve(), work)
        else:
            verilog = netlist.resolve()
        module = netlist_json(verilog, liberty_paths, args.top, work)

    if instances is None:
        instances = [(name, cell["type"]) for name, cell in module["cells"].items()]
    if not instances:
        fail(f"{netlist} holds no instances")

    banned = sorted((name, kind) for name, kind in instances if matches(kind, DONT_USE))
    clocked = clock_network(module, liberty)
    wrong = sorted((name, kind) for name, kind in clocked.items() if not matches(kind, CLOCK_CELLS))

    for name, kind in banned:
        print(f"DONT_USE {kind} {name}")
    for name, kind in wrong:
        print(f"CLOCK_NET {kind} {name}")
    print(f"cell_list: {netlist}: {len(instances)} instances, {len(clocked)} on clock nets, "
          f"{len(banned)} don't-use, {len(wrong)} not allowed on a clock net")
    if banned or wrong:
        print("cell_list: FAIL")
        sys.exit(1)
    print("cell_list: PASS")


def derive(args):
    names = Liberty([args.liberty]).dont_use()
    if not names:
        fail(f"no don't-use cells found in {args.liberty}")
    lines = [f"# generated by scripts/cell_list.py from {Path(args.liberty).name}"] + names
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"cell_list: {len(names)} don't-use cells written to {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", default=CELL_LIBERTY, help="standard cell Liberty")
    commands = parser.add_subparsers(dest="command", required=True)

    derive_parser = commands.add_parser("derive", help="write the don't-use list, one cell a line")
    derive_parser.add_argument("output")

    check_parser = commands.add_parser("check", help="fail on a don't-use cell, or a cell on a clock net outside the list")
    check_parser.add_argument("netlist", help="structural Verilog or an OpenROAD database (.odb)")
    check_parser.add_argument("--top", default=None)
    check_parser.add_argument("--macro-liberty", nargs="*", default=MACRO_LIBERTY)

    args = parser.parse_args()
    derive(args) if args.command == "derive" else check(args)


if __name__ == "__main__":
    main()
