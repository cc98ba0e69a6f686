#!/usr/bin/env python3
"""A SPEF cut down to some of its nets: the header, name map and ports, and the *D_NET sections
of the nets listed in NETS (one name per line). Used by scripts/estimate_split_trial.tcl.

  spef_subset.py IN.spef NETS OUT.spef
"""
import sys
src, names_file, dst = sys.argv[1:4]
wanted = set(line.strip().replace("\\", "") for line in open(names_file) if line.strip())
names = {}
kept = total = 0
with open(src) as inp, open(dst, "w") as out:
    keep = True
    section = "head"
    for line in inp:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "net"
            key = line.split()[1]
            name = names.get(key, key).replace("\\", "")
            keep = name in wanted
            total += 1
            kept += keep
        elif section == "map" and line.startswith("*") and len(line.split()) == 2:
            key, value = line.split()
            names[key] = value
        if section != "net" or keep:
            out.write(line)
        if line.startswith("*END"):
            keep = True
            section = "between"
print(f"spef_subset: {kept} of {total} nets kept", file=sys.stderr)
if kept == 0:
    sys.exit("spef_subset: no net kept")
