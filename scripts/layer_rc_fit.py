#!/usr/bin/env python3
"""Wire resistance and capacitance per um of each routing layer, fitted over every routed
net of a layout against its extracted SPEF.

  layer_rc_fit.py LAYOUT.def EXTRACTED.spef [--nets clock|signal|ndr|all]

Each net's total capacitance and the sum of its resistors are fitted, by least squares, to
its routed length on each layer and its via count on each cut layer. The capacitance is
also fitted to the length alone, which spreads the capacitance of the vias over the wire
as an estimate without vias needs it. "ndr" takes the nets that carry a non-default rule
(the spaced upper clock tree nets), which the flow's per-layer estimate does not tell apart.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
VIA_PREFIX = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Per net: routed length (um) by layer, via count by cut layer, and its use."""
    nets = {}
    via_cut = {}
    units = 1000.0
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if layers:
                    via_cut[words[1]] = layers[2]
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    nets[name] = {"length": defaultdict(float), "vias": defaultdict(int), "use": "SIGNAL",
                                  "rule": None}
                if "+ NONDEFAULTRULE" in line:
                    nets[name]["rule"] = line.split("+ NONDEFAULTRULE")[1].split()[0]
                if "+ USE" in line:
                    nets[name]["use"] = line.split("+ USE")[1].split()[0]
                if words[0] == "-":
                    continue
                if name is None:
                    continue
                if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                    words = words[1:]
                if words[0] not in ("ROUTED", "FIXED", "COVER", "NEW"):
                    continue
                layer = words[1]
                if "RECT" in words or "VIRTUAL" in words:
                    continue
                points = POINT.findall(line)
                x, y = None, None
                for point_x, point_y in points:
                    new_x = x if point_x == "*" else float(point_x)
                    new_y = y if point_y == "*" else float(point_y)
                    if x is not None:
                        nets[name]["length"][layer] += (abs(new_x - x) + abs(new_y - y)) / units
                    x, y = new_x, new_y
                last = words[-1].rstrip(";")
                if last == "":
                    last = words[-2]
                if ")" not in last:
                    cut = via_cut.get(last) or VIA_PREFIX.get(last[:4])
                    if cut:
                        nets[name]["vias"][cut] += 1
    return nets


def read_spef(path):
    """Per net: total capacitance (pF) and the sum of its resistors (ohm)."""
    names = {}
    nets = {}
    section = None
    name = None
    scale = {"*R_UNIT": 1.0, "*C_UNIT": 1.0}
    factors = {"OHM": 1.0, "KOHM": 1000.0, "PF": 1.0, "FF": 0.001}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*R_UNIT") or line.startswith("*C_UNIT"):
                words = line.split()
                scale[words[0]] = float(words[1]) * factors[words[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and len(line.split()) == 2:
                    key, value = line.split()
                    names[key] = value.replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                nets[name] = [float(words[2]) * scale["*C_UNIT"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                name = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    nets[name][1] += float(words[3]) * scale["*R_UNIT"]
    return nets


def fit(rows, targets, columns):
    matrix = numpy.array(rows)
    used = [index for index in range(len(columns)) if matrix[:, index].sum() > 0]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], numpy.array(targets), rcond=None)
    values = dict.fromkeys(columns, None)
    for index, value in zip(used, solution):
        values[columns[index]] = value
    prediction = matrix[:, used] @ solution
    error = numpy.array(targets) - prediction
    return values, float(numpy.sqrt(numpy.mean(error ** 2))), float(numpy.sum(targets) / numpy.sum(prediction))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--nets", choices=("clock", "signal", "ndr", "all"), default="all")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    extracted = read_spef(arguments.spef_file)
    columns = LAYERS + CUTS
    rows, capacitance, resistance = [], [], []
    totals = defaultdict(float)
    for name, net in layout.items():
        if name not in extracted or not net["length"]:
            continue
        if arguments.nets == "ndr":
            if net["rule"] is None:
                continue
        elif arguments.nets != "all" and (net["use"] == "CLOCK") != (arguments.nets == "clock"):
            continue
        rows.append([net["length"][layer] for layer in LAYERS] + [net["vias"][cut] for cut in CUTS])
        capacitance.append(extracted[name][0])
        resistance.append(extracted[name][1])
        for layer in LAYERS:
            totals[layer] += net["length"][layer]
    # A fit over fewer nets than this says little; the non-default rule sits on a few dozen.
    if len(rows) < (30 if arguments.nets == "ndr" else 100):
        sys.exit(f"layer_rc_fit: only {len(rows)} nets matched between {arguments.def_file} and {arguments.spef_file}")

    length_rows = [row[:len(LAYERS)] for row in rows]
    length_fit, length_rms, _ = fit(length_rows, capacitance, LAYERS)
    capacitance_fit, capacitance_rms, _ = fit(rows, capacitance, columns)
    resistance_fit, resistance_rms, _ = fit(rows, resistance, columns)

    def number(value, width):
        return " " * width if value is None else f"{value:{width}.4e}"

    print(f"layer_rc_fit: {len(rows)} {arguments.nets} nets of {arguments.def_file} against {arguments.spef_file}")
    print(f"{'layer':<8}{'length um':>12}{'share':>7}{'pF/um':>12}{'with vias':>12}{'kohm/um':>12}")
    length = sum(totals.values())
    for layer in LAYERS:
        resistance_value = None if resistance_fit[layer] is None else resistance_fit[layer] / 1000
        print(f"{layer:<8}{totals[layer]:12.0f}{totals[layer] / length:7.3f}{number(length_fit[layer], 12)}"
              f"{number(capacitance_fit[layer], 12)}{number(resistance_value, 12)}")
    print(f"{'cut':<8}{'pF each':>43}{'kohm each':>12}")
    for cut in CUTS:
        resistance_value = None if resistance_fit[cut] is None else resistance_fit[cut] / 1000
        print(f"{cut:<8}{'':19}{'':12}{number(capacitance_fit[cut], 12)}{number(resistance_value, 12)}")
    print(f"rms error: {length_rms * 1000:.2f} fF by length alone, {capacitance_rms * 1000:.2f} fF with vias, "
          f"{resistance_rms:.1f} ohm")


if __name__ == "__main__":
    main()
