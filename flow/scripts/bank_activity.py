#!/usr/bin/env python3
# ============================================================================
# bank_activity.py
# Register banks of one level and the share of cycles in which their data
# changes, from a netlist's registers and a workload's value dump
# ============================================================================
"""Per-bank register activity.

The registers come from a netlist (the register cells that synthesis wrote,
whose instance names keep the source's register names). Each register name
without its last bit index is a group, the bits that an enable of the source
writes together: ``u_slice_0.u_tracker.entry_address_q[5]`` is one entry's
46 bits. Groups of the same register in every slice form a bank
(``u_slice_*.u_tracker.entry_address_q``).

The dump is a value change dump of the workload on the source, with arrays.
At every rising edge of the level's clock each group is compared with its
value at the edge before; the share of edges at which it changed is the
least open share that a clock gate of that group could have (a gate that
opens exactly when new data is written). A bank's share is the mean over its
groups, weighted by their bits.

Exit status 1 on any register of the netlist that the dump does not carry,
on a dump without the clock, or on a dump without a rising edge.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER_CELL = re.compile(r"^\s*(?:DFF|SDF|DHL|DLL|ASYNC)\w*\s+(\\?\S+)\s*\(")


class InputError(Exception):
    pass


def netlist_registers(path):
    """Register instance names of a flat netlist, without escapes."""
    names = []
    with open(path) as handle:
        for line in handle:
            match = REGISTER_CELL.match(line)
            if match:
                name = match.group(1).lstrip("\\")
                name = re.sub(r"\$.*$", "", name)
                names.append(name)
    if not names:
        raise InputError(f"{path}: no register cells")
    return names


def split_bit(name):
    """Group name and bit of a register name: a[3][12] gives (a[3], 12)."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bank_of(group):
    return re.sub(r"u_slice_\d+", "u_slice_*", re.sub(r"\[\d+\]$", "", group))


def read_dump(path, scope, clock, wanted):
    """Edges of the clock and, per wanted variable, its changes at them.

    wanted maps a variable path below scope (a.b.name, with an array index
    where the dump has one) to nothing; the result maps each to the number
    of rising edges at which its value differs from the edge before.
    """
    codes = defaultdict(list)      # identifier -> [variable path]
    widths = {}
    stack = []
    clock_code = None
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode("ascii", "replace").strip()
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                parts = line.split()
                width, code, name = int(parts[2]), parts[3], parts[4]
                if len(parts) > 6 and parts[5].startswith("["):
                    if not parts[5].startswith("[") or ":" not in parts[5]:
                        name += parts[5]
                full = ".".join(stack + [name])
                if full == f"{scope}.{clock}":
                    clock_code = code
                if full.startswith(scope + "."):
                    relative = full[len(scope) + 1:]
                    element = re.match(r"^(.*)\[\d+\]$", relative)
                    if relative in wanted:
                        codes[code].append(relative)
                        widths[relative] = width
                    elif element and element.group(1) in wanted:
                        # An unpacked array of single bits is dumped element by element
                        codes[code].append(element.group(1))
                        widths[element.group(1)] = widths.get(element.group(1), 0) + width
            elif line.startswith("$enddefinitions"):
                break
        if clock_code is None:
            raise InputError(f"{path}: no clock {scope}.{clock}")
        missing = [name for name in wanted if name not in widths]
        if missing:
            raise InputError(f"{path}: {len(missing)} registers not in the dump, such as {missing[0]}")

        value = {}
        at_edge = {}
        changes = defaultdict(int)
        edges = 0
        clock_value = "x"
        rising = False

        def close_step():
            nonlocal edges
            if not rising:
                return
            edges += 1
            changed = set()
            for code, current in value.items():
                if at_edge.get(code) != current:
                    if code in at_edge:
                        changed.update(codes[code])
                    at_edge[code] = current
            for name in changed:
                changes[name] += 1

        for raw in handle:
            if not raw.strip():
                continue
            head = raw[:1]
            if head == b"#":
                close_step()
                rising = False
                continue
            line = raw.decode("ascii", "replace").strip()
            if head in b"bBrR":
                bits, code = line[1:].split()
            elif head in b"01xXzZ":
                bits, code = line[0], line[1:]
            else:
                continue
            if code == clock_code:
                if bits == "1" and clock_value != "1":
                    rising = True
                clock_value = bits
            if code in codes:
                value[code] = bits
        close_step()
    if edges == 0:
        raise InputError(f"{path}: no rising edge of {clock}")
    # The first edge has no edge before it
    return edges - 1, changes, widths


def main():
    parser = argparse.ArgumentParser(description="Register banks and their data change share in a workload")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist whose register cells are counted")
    parser.add_argument("--dump", type=Path, required=True, help="value change dump of the workload, with arrays")
    parser.add_argument("--scope", required=True, help="instance of the level in the dump (a.b.c)")
    parser.add_argument("--clock", default="clk", help="clock port of the level")
    parser.add_argument("--pin-uw", type=float, default=None,
                        help="clock pin power of one register (uW), for the estimate column")
    args = parser.parse_args()
    try:
        registers = netlist_registers(args.netlist)
        groups = defaultdict(set)
        for name in registers:
            group, bit = split_bit(name)
            groups[group].add(bit)
        edges, changes, widths = read_dump(args.dump, args.scope, args.clock, set(groups))
    except (InputError, OSError) as error:
        print(f"BANKS FAIL: {error}", file=sys.stderr)
        return 1

    banks = defaultdict(lambda: [0, 0, 0.0])        # bank -> registers, groups, changed bit-edges
    for group, bits in groups.items():
        bank = banks[bank_of(group)]
        bank[0] += len(bits)
        bank[1] += 1
        bank[2] += len(bits) * changes.get(group, 0) / edges
    print(f"# Written by flow/scripts/bank_activity.py: {len(registers)} registers of {args.netlist.name}, "
          f"{edges} clock cycles of {args.dump.name} at {args.scope}")
    print("# change % = share of cycles in which a group's data changes, mean over the bank's groups by bits")
    header = ["bank", "registers", "groups", "change %"]
    if args.pin_uw is not None:
        header += ["clock pin mW", "at change % mW"]
    rows = []
    for name, (count, group_count, changed) in sorted(banks.items(), key=lambda item: -item[1][0]):
        share = changed / count
        row = [name, str(count), str(group_count), f"{100 * share:.2f}"]
        if args.pin_uw is not None:
            row += [f"{count * args.pin_uw / 1000:.3f}", f"{count * args.pin_uw * share / 1000:.3f}"]
        rows.append(row)
    widths_out = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    print("  ".join(cell.ljust(widths_out[0]) if index == 0 else cell.rjust(widths_out[index])
                    for index, cell in enumerate(header)))
    for row in rows:
        print("  ".join(cell.ljust(widths_out[0]) if index == 0 else cell.rjust(widths_out[index])
                        for index, cell in enumerate(row)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
