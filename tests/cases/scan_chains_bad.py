#!/usr/bin/env python3
"""Writes a broken copy of a scan chain list, which the shift simulation must fail."""

import argparse
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["swap", "move"],
                        help="swap: two neighbouring flops in the middle of chain 3 change places; "
                             "move: the last flop of chain 5 is listed at the end of chain 6")
    parser.add_argument("chains", help="chain list written by flow/scan.tcl")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = Path(args.chains).read_text().splitlines()
    header = [line for line in lines if line.startswith("#")]
    chains = {}
    for line in lines:
        if line.strip() and not line.startswith("#"):
            fields = line.split()
            chains.setdefault(int(fields[0]), []).append(fields)

    if args.mode == "swap":
        elements = chains[3]
        middle = len(elements) // 2
        elements[middle], elements[middle + 1] = elements[middle + 1], elements[middle]
    else:
        chains[6].append(chains[5].pop())

    rows = []
    for chain in sorted(chains):
        for position, fields in enumerate(chains[chain]):
            rows.append(" ".join([str(chain), str(position)] + fields[2:]))
    Path(args.output).write_text("\n".join(header + rows) + "\n")


if __name__ == "__main__":
    main()
