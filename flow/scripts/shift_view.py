#!/usr/bin/env python3
# ============================================================================
# shift_view.py
# Timing view with its clock-to-output arcs delayed
# ============================================================================
"""Write a copy of a Liberty view whose rising-edge arcs (clock to output)
are later by a fixed delay, in the view's own time unit. The model error
measurement must show that delay on the outputs.

    python3 flow/scripts/shift_view.py IN.lib OUT.lib 10
"""

import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:e-?\d+)?")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, delay = sys.argv[1], sys.argv[2], float(sys.argv[3])
    edge = False
    table = False
    changed = 0
    lines = []
    for line in open(source):
        stripped = line.strip()
        if stripped.startswith("timing()"):
            edge = False
        elif stripped.startswith("timing_type"):
            edge = "rising_edge" in stripped
        elif re.match(r"(cell_rise|cell_fall)\s*\(", stripped):
            table = edge
        elif table and '"' in line:
            head, tail = line.split('"', 1)
            line = head + '"' + NUMBER.sub(lambda match: f"{float(match.group(0)) + delay:g}", tail)
            changed += 1
            if stripped.endswith(");"):
                table = False
        lines.append(line)
    if not changed:
        sys.exit(f"shift_view: no rising-edge arc in {source}")
    open(target, "w").writelines(lines)
    print(f"shift_view: {changed} table rows later by {delay:g}")


if __name__ == "__main__":
    main()
