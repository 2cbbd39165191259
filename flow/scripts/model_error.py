#!/usr/bin/env python3
# ============================================================================
# model_error.py
# Views against flat timing, port by port
# ============================================================================
"""Compare the port slack tables of top_port_slack.tcl read on the timing
views and flat, and list the model error (slack on the views less flat
slack) of each port group at its worst flat port.

    python3 flow/scripts/model_error.py build/stash_bridge/flat/after
"""

import argparse
import math
import re
import sys
from pathlib import Path

GROUPS = (
    ("slice outputs", r"slice_(valid|last|alloc|tag|way_mask|addr|data)\["),
    ("credit inputs", r"slice_credit_"),
    ("occupancy inputs", r"slice_occupancy\["),
    ("link inputs", r"link_"),
    ("scan in", r"scan_in\["),
    ("scan out", r"scan_out\["),
    ("scan_en", r"scan_en$"),
)

# Setup at the slow corner, hold at the fast one
READINGS = (("func", "SS", 0, "setup"), ("func", "FF", 1, "hold"), ("shift", "FF", 1, "hold"))


def load(path):
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            sys.exit(f"model_error: {path} line {number} unparsed: {line}")
        table[words[0]] = tuple(None if word == "none" or not math.isfinite(float(word)) else float(word)
                                for word in words[1:])
    if not table:
        sys.exit(f"model_error: {path} holds no port")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="folder with flat_* and views_* tables")
    parser.add_argument("--readings", default="func:SS,func:FF,shift:FF", help="MODE:CORNER list")
    args = parser.parse_args()
    wanted = [tuple(item.split(":")) for item in args.readings.split(",")]
    print(f"{'mode':<6}{'check':<7}{'group':<18}{'port':<22}{'flat':>8}{'views':>8}{'error':>8}"
          f"{'least':>8}{'most':>8}")
    for mode, corner, side, check in READINGS:
        if (mode, corner) not in wanted:
            continue
        views = load(args.folder / f"views_{mode}_{corner}.txt")
        flat = load(args.folder / f"flat_{mode}_{corner}.txt")
        for group, pattern in GROUPS:
            rows = []
            for port, slacks in flat.items():
                if re.match(pattern, port) and slacks[side] is not None and port in views \
                        and views[port][side] is not None:
                    rows.append((slacks[side], views[port][side], port))
            if not rows:
                continue
            errors = [view - flat_slack for flat_slack, view, _ in rows]
            flat_slack, view, port = min(rows)
            print(f"{mode:<6}{check:<7}{group:<18}{port:<22}{flat_slack:>8.1f}{view:>8.1f}{view - flat_slack:>+8.1f}"
                  f"{min(errors):>+8.1f}{max(errors):>+8.1f}")


if __name__ == "__main__":
    main()
