#!/usr/bin/env python3
"""Writes a copy of a netlist with one more flop, a plain one on no scan chain, which the
scan shift check must fail."""

import argparse
import sys
from pathlib import Path

FLOP = ("  sky130_fd_sc_hd__dfrtp_1 unchained_flop (.CLK(core_clk), .D(1'b0), "
        ".RESET_B(core_rst_n), .Q());\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"scan_netlist_unchained: no endmodule in {args.netlist}")
    Path(args.output).write_text(text[:end] + FLOP + text[end:])


if __name__ == "__main__":
    main()
