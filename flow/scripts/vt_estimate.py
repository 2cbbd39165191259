#!/usr/bin/env python3
# ============================================================================
# vt_estimate.py
# Leakage and internal power foreseen from threshold voltage swaps
# ============================================================================
"""Estimate a level's power after threshold voltage swaps, from a power
breakdown table of the earlier layout and the two netlists.

    python3 flow/scripts/vt_estimate.py OLD.v NEW.v TABLE.tsv

Each changed cell's figure is scaled by the mean figure of its new master
over its old one, both taken from every table of the same corner beside
TABLE.tsv; a master that no table holds takes the median ratio of its
threshold voltage pair.
"""

import argparse
import collections
import glob
import os
import re
import statistics
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", re.M)
COLUMNS = {"leakage": 7, "internal": 5}


def masters(path):
    return {name.replace("\\", ""): master for master, name in CELL.findall(open(path).read())}


def rows(path, column):
    table = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith(("#", "instance\t")):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 8:
            sys.exit(f"vt_estimate: {path}:{number}: {len(fields)} fields")
        table[fields[0]] = (fields[1], float(fields[column]))
    return table


def flavour(master):
    return master.rsplit("_", 1)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("table")
    args = parser.parse_args()
    corner = re.search(r"_([A-Z]+)\.tsv$", args.table)
    if not corner:
        sys.exit(f"vt_estimate: no corner in {args.table}")
    old, new = masters(args.old), masters(args.new)
    if not old or not new:
        sys.exit("vt_estimate: a netlist holds no cells")
    for kind, column in COLUMNS.items():
        table = rows(args.table, column)
        figures = collections.defaultdict(list)
        for path in glob.glob(os.path.join(os.path.dirname(args.table), f"*_{corner.group(1)}.tsv")):
            for master, value in rows(path, column).values():
                figures[master].append(value)
        mean = {master: sum(values) / len(values) for master, values in figures.items()}
        pairs = collections.defaultdict(list)
        for master, value in mean.items():
            stem, low = master.rsplit("_", 1)
            for high in ("R", "L"):
                if value > 0 and f"{stem}_{high}" in mean and high != low:
                    pairs[(low, high)].append(mean[f"{stem}_{high}"] / value)
        total = sum(value for _, value in table.values())
        change = 0.0
        swaps = collections.Counter()
        for name, (master, value) in table.items():
            after = new.get(name)
            if not after or after == master or old.get(name) != master:
                continue
            swaps[f"{flavour(master)}->{flavour(after)}"] += 1
            if mean.get(master) and after in mean:
                ratio = mean[after] / mean[master]
            else:
                ratio = statistics.median(pairs[(flavour(master), flavour(after))])
            change += value * (ratio - 1.0)
        print(f"{corner.group(1)} {kind}: {sum(swaps.values())} cells changed "
              f"({', '.join(f'{k} {v}' for k, v in sorted(swaps.items()))}), "
              f"{total * 1e6:.1f} uW -> {(total + change) * 1e6:.1f} uW ({change / total * 100:+.1f}%)")


if __name__ == "__main__":
    main()
