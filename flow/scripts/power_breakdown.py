#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Workload power, leakage and clock gating of both levels
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROLES = ("clock", "register", "logic", "hold", "repeater", "macro", "physical")
VTS = ("R", "L", "SL")
COLUMNS = ["instance", "master", "vt", "area_um2", "role", "internal_w", "switching_w", "leakage_w",
           "clock_pin_w", "gate", "clock_density", "gated_density"]
NUMBERS = ("area_um2", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "clock_density", "gated_density")
SIGNOFF_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTITIONS = 8
LEAKAGE_UNITS = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}


class InputError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")


def need(path, what):
    if not path.is_file():
        raise InputError(f"missing {what}: {path}")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path, corner, activity):
    rows = {}
    with open(need(path, f"{corner} table"), encoding="ascii") as table:
        first = table.readline().rstrip("\n")
        match = re.fullmatch(r"# corner (\w+), activity (\S+)", first)
        if not match:
            raise InputError(f"{path}:1: not a table title: {first!r}")
        if match.group(1) != corner:
            raise InputError(f"{path}:1: corner {match.group(1)}, expected {corner}")
        if match.group(2) != str(activity):
            raise InputError(f"{path}:1: activity {match.group(2)}, expected {activity}")
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:2: unexpected columns {header}")
        for number_of_line, line in enumerate(table, start=3):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["role"] not in ROLES:
                raise InputError(f"{where}: no role for {row['instance']}: {row['role']!r}")
            if (row["vt"] == "macro") != (row["role"] == "macro") or \
               (row["vt"] != "macro" and row["vt"] not in VTS):
                raise InputError(f"{where}: no threshold voltage for {row['instance']}: {row['vt']!r}")
            for key in NUMBERS:
                row[key] = number(row[key], where)
            for key in ("area_um2", "internal_w", "switching_w", "leakage_w"):
                if row[key] is None:
                    raise InputError(f"{where}: no {key} for {row['instance']}")
            if row["instance"] in rows:
                raise InputError(f"{where}: {row['instance']} listed twice")
            rows[row["instance"]] = row
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_signoff(path):
    rows = {}
    with open(need(path, "sign-off power table"), encoding="ascii") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != SIGNOFF_COLUMNS:
            raise InputError(f"{path}:1: unexpected columns {header}")
        for number_of_line, line in enumerate(table, start=2):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(SIGNOFF_COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, expected {len(SIGNOFF_COLUMNS)}")
            values = [number(text, where) for text in fields[2:]]
            if None in values:
                raise InputError(f"{where}: missing power figure")
            rows[fields[0]] = dict(zip(("internal_w", "switching_w", "leakage_w", "total_w"), values))
    return rows


def read_figure(run):
    report = json.loads(need(run / "report.json", "sign-off report").read_text())
    try:
        return float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{run / 'report.json'}: no figures.power_mw")


def read_macro_estimates(path):
    limits = tomllib.loads(need(path, "sign-off limits").read_text())
    try:
        estimates = limits["power"]["macro_mw"]
    except KeyError:
        raise InputError(f"{path}: no [power.macro_mw]")
    return {name: float(value) for name, value in estimates.items()}


def read_macro_leakage(paths, what):
    views = {}
    for path in paths:
        try:
            text = need(Path(path), what).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read the {what} {path}: {error}")
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            raise InputError(f"{path}: no cell")
        unit = re.search(r'\bleakage_power_unit\s*:\s*"?\s*1\s*([a-zA-Z]+)\s*"?\s*;', text)
        scale = LEAKAGE_UNITS.get(unit.group(1) if unit else "")
        if scale is None:
            raise InputError(f"{path}: no leakage power unit")
        values = re.findall(r"\bcell_leakage_power\s*:\s*([-+.\deE]+)\s*;", text)
        if cell.group(1) in views:
            raise InputError(f"{path}: {cell.group(1)} given twice as {what}")
        views[cell.group(1)] = {"path": path, "leakage_uw": float(values[0]) * scale if values else None}
    return views


def load_level(name, run, tables):
    activity = need(run / "activity" / "activity.tcl", "activity file")
    level = {
        "name": name,
        "run": run,
        "TT": read_table(tables / f"{name}_TT.tsv", "TT", activity),
        "SS": read_table(tables / f"{name}_SS.tsv", "SS", activity),
        "signoff": read_signoff(run / "power" / "instances.tsv"),
        "figure_mw": read_figure(run),
    }
    for corner in ("TT", "SS"):
        if level[corner].keys() != level["signoff"].keys():
            missing = sorted(level["signoff"].keys() ^ level[corner].keys())
            raise InputError(f"{name} {corner}: instances differ from the sign-off table, e.g. {missing[:3]}")
        for instance, row in level[corner].items():
            if level["TT"][instance]["role"] != row["role"]:
                raise InputError(f"{name}: {instance} is {row['role']} at {corner} and "
                                 f"{level['TT'][instance]['role']} at TT")
    return level


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def table(title, header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *[row for row in rows if row])]
    rule = "  ".join("-" * width for width in widths)
    print(title, file=out)
    print(rule, file=out)
    print("  ".join(f"{cell:<{widths[0]}}" if index == 0 else f"{cell:>{widths[index]}}"
                    for index, cell in enumerate(header)), file=out)
    print(rule, file=out)
    for row in rows:
        if row is None:
            print(rule, file=out)
            continue
        print("  ".join(f"{cell:<{widths[0]}}" if index == 0 else f"{cell:>{widths[index]}}"
                        for index, cell in enumerate(row)), file=out)
    print(rule, file=out)
    print(file=out)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def workload(level, estimates, partition_mw, out):
    tt, signoff = level["TT"], level["signoff"]
    sums = defaultdict(lambda: [0.0, 0.0])
    leakage = 0.0
    clock_pin_session = 0.0
    register_internal_session = 0.0
    register_internal_signoff = 0.0
    counts = defaultdict(int)
    estimate_w = 0.0
    for instance, row in tt.items():
        power = signoff[instance]
        role = row["role"]
        if role == "clock":
            role = "clock gates" if row["master"].startswith("ICG") else "clock tree cells"
        if role == "register":
            if row["clock_pin_w"] is None:
                raise InputError(f"{level['name']}: register {instance} has no clock pin power")
            clock_pin_session += row["clock_pin_w"]
            register_internal_session += row["internal_w"]
            register_internal_signoff += power["internal_w"]
        if role == "macro":
            if row["master"] == "stash_partition":
                estimate_w += partition_mw * 1e-3
            elif row["master"] in estimates:
                estimate_w += estimates[row["master"]] * 1e-3
            else:
                raise InputError(f"{level['name']}: no power estimate for the macro {row['master']}")
        counts[role] += 1
        sums[role][0] += power["internal_w"]
        sums[role][1] += power["switching_w"]
        leakage += power["leakage_w"]

    # The clock pins' share is the session's own, scaled to sign-off's
    # register internal power where the two differ
    scale = register_internal_signoff / register_internal_session if register_internal_session else 0.0
    clock_pins = clock_pin_session * scale
    sums["register clock pins"] = [clock_pins, 0.0]
    sums["register"][0] -= clock_pins
    counts["register clock pins"] = counts["register"]

    total = sum(internal + switching for internal, switching in sums.values()) + leakage + estimate_w
    macro_label = "partition instances at the top" if level["name"] == "stash_bridge" else "register files, output nets"
    estimate_label = (f"{PARTITIONS} partitions at {partition_mw:.3f} mW" if level["name"] == "stash_bridge"
                      else "register files, limits estimate (estimate)")
    order = [("clock tree cells", "clock tree cells"), ("clock gates", "clock gates"),
             ("register clock pins", "register clock pins (internal)"), ("register", "registers, other pins"),
             ("logic", "logic"), ("hold", "hold cells"), ("repeater", "repeaters"), ("macro", macro_label)]
    rows = []
    clock_total = 0.0
    for key, label in order:
        internal, switching = sums.get(key, [0.0, 0.0])
        if key in ("clock tree cells", "clock gates", "register clock pins"):
            clock_total += internal + switching
        rows.append([label, counts.get(key, 0), mw(internal), mw(switching), mw(internal + switching),
                     f"{100 * (internal + switching) / total:.1f}"])
        if key == "register clock pins":
            rows.append(["  clock network", "", "", "", mw(clock_total), f"{100 * clock_total / total:.1f}"])
    rows.append(["leakage, standard cells", "", "", "", mw(leakage), f"{100 * leakage / total:.1f}"])
    rows.append([estimate_label, "", "", "", mw(estimate_w), f"{100 * estimate_w / total:.1f}"])
    rows.append(None)
    rows.append(["total", "", "", "", mw(total), "100.0"])
    rows.append(["sign-off figure", "", "", "", f"{level['figure_mw']:.3f}", ""])
    table(f"{level['name']}: TT workload power (mW), figures of sign-off's power/instances.tsv",
          ["role", "cells", "internal", "switching", "total", "%"], rows, out)
    if abs(total * 1e3 - level["figure_mw"]) > 1e-3:
        raise InputError(f"{level['name']}: the roles add up to {total * 1e3:.4f} mW, "
                         f"sign-off reads {level['figure_mw']:.4f} mW")
    print(f"The register clock pins' internal power is what the registers draw with every other pin held "
          f"still, from this session at TT ({mw(clock_pin_session)} mW of {mw(register_internal_session)} mW "
          f"register internal power; sign-off's table has {mw(register_internal_signoff)} mW, "
          f"so the share is scaled by {scale:.4f}).", file=out)
    print(file=out)
    return total * 1e3, leakage


def leakage_by_vt(level, partition_leakage, out):
    sums = {vt: [0, 0.0, 0.0, 0.0] for vt in VTS}
    for instance, row in level["TT"].items():
        if row["vt"] not in VTS or row["role"] == "physical":
            continue
        entry = sums[row["vt"]]
        entry[0] += 1
        entry[1] += level["signoff"][instance]["leakage_w"]
        entry[2] += row["leakage_w"]
        entry[3] += level["SS"][instance]["leakage_w"]
    rows = []
    totals = [0, 0.0, 0.0, 0.0]
    for vt in VTS:
        count, signoff_tt, session_tt, ss = sums[vt]
        totals = [total + value for total, value in zip(totals, sums[vt])]
        rows.append([vt, count, uw(signoff_tt), uw(session_tt), uw(ss), f"{ss / signoff_tt:.1f}" if signoff_tt else "-"])
    rows.append(None)
    rows.append(["all", totals[0], uw(totals[1]), uw(totals[2]), uw(totals[3]),
                 f"{totals[3] / totals[1]:.1f}" if totals[1] else "-"])
    if partition_leakage is not None:
        tt_all = totals[1] + PARTITIONS * partition_leakage[0]
        ss_all = totals[3] + PARTITIONS * partition_leakage[1]
        rows.append([f"with {PARTITIONS} partitions", "", uw(tt_all), "", uw(ss_all), f"{ss_all / tt_all:.1f}"])
    table(f"{level['name']}: standard-cell leakage (uW) by threshold voltage, TT from sign-off's table and "
          f"from this session, SS at 100 C from this session",
          ["vt", "cells", "TT sign-off", "TT session", "SS 100 C", "SS/TT"], rows, out)
    return totals[1], totals[3]


def cells_by(level, key, keys, out):
    sums = {name: [0, 0.0] for name in keys}
    for row in level["TT"].values():
        sums[row[key]][0] += 1
        sums[row[key]][1] += row["area_um2"]
    area = sum(entry[1] for entry in sums.values())
    rows = [[name, sums[name][0], f"{sums[name][1]:.1f}", f"{100 * sums[name][1] / area:.1f}"] for name in keys]
    rows.append(None)
    rows.append(["all", sum(entry[0] for entry in sums.values()), f"{area:.1f}", "100.0"])
    label = "threshold voltage" if key == "vt" else "role"
    table(f"{level['name']}: cells and area (um2) by {label}", [label, "cells", "area", "%"], rows, out)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bank_of(row):
    name = row["instance"]
    if row["role"] == "macro":
        name = re.sub(r"[./][^./]*$", "", name)
    name = re.sub(r"\bu_slice_\d+(?=[./]|$)", "u_slice_*", name)
    name = re.sub(r"(?<=[^./])\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    if row["role"] == "macro":
        name = re.sub(r"_\d+$", "_*", name)
    return name


def clock_gating(level, out):
    tt = level["TT"]
    registers = [row for row in tt.values() if row["role"] == "register"]
    gated = [row for row in registers if row["gate"] != "-"]
    gates = {}
    for row in tt.values():
        if row["master"].startswith("ICG"):
            if row["clock_density"] is None or row["gated_density"] is None or row["clock_density"] <= 0:
                raise InputError(f"{level['name']}: no clock activity for the gate {row['instance']}")
            gates[row["instance"]] = row["gated_density"] / row["clock_density"]

    # Registers and macros by bank and gate
    members = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    driven = defaultdict(set)
    for row in tt.values():
        if row["gate"] == "-":
            continue
        if row["gate"] not in gates:
            raise InputError(f"{level['name']}: {row['instance']} is behind {row['gate']}, which is no clock gate")
        if row["role"] not in ("register", "macro"):
            raise InputError(f"{level['name']}: {row['instance']} ({row['role']}) is listed behind the gate "
                             f"{row['gate']}")
        bank = bank_of(row)
        members[bank][row["gate"]][0 if row["role"] == "register" else 1] += 1
        driven[row["gate"]].add(bank)
    if gates and not members:
        raise InputError(f"{level['name']}: {len(gates)} clock gates, but no register or macro is behind any")
    idle = sorted(set(gates) - set(driven), key=natural)
    if idle:
        raise InputError(f"{level['name']}: clock gates that drive no register or macro: {len(idle)} of "
                         f"{len(gates)}, e.g. {idle[:3]}")

    # A gate counts in every bank it drives, weighted by its own registers
    # and macros in that bank
    rows = []
    totals = [0, 0, 0.0]
    for bank in sorted(members, key=natural):
        counts = members[bank]
        register_count = sum(entry[0] for entry in counts.values())
        macro_count = sum(entry[1] for entry in counts.values())
        open_share = sum(gates[gate] * sum(entry) for gate, entry in counts.items()) / (register_count + macro_count)
        totals[0] += register_count
        totals[1] += macro_count
        totals[2] += sum(gates[gate] * entry[0] for gate, entry in counts.items())
        rows.append([bank, len(counts), register_count, macro_count, f"{100 * open_share:.2f}"])
    if totals[0] != len(gated):
        raise InputError(f"{level['name']}: the banks hold {totals[0]} registers, {len(gated)} are behind a gate")
    if totals[1] != sum(1 for row in tt.values() if row["role"] == "macro" and row["gate"] != "-"):
        raise InputError(f"{level['name']}: the banks' macros differ from the macros behind a gate")
    rows.append(None)
    rows.append(["all", len(gates), totals[0], totals[1], ""])
    table(f"{level['name']}: clock gates by bank. A register's bank is its name with u_slice_N as u_slice_* and\n"
          f"without any $ suffix or trailing [n], a macro's bank the name of its parent (its own at the top) with\n"
          f"u_slice_N as u_slice_* and a trailing _N as _*. Open share = GCLK toggle density over the gate's CLK\n"
          f"toggle density in the workload activity, mean over a bank's gates weighted by what each drives in it",
          ["bank", "gates", "registers", "macros", "open %"], rows, out)
    shared = sum(1 for banks in driven.values() if len(banks) > 1)
    if shared:
        print(f"{shared} of the {len(gates)} gates drive more than one bank and count in each.", file=out)
    share = len(gated) / len(registers) if registers else 0.0
    print(f"{len(gated)} of {len(registers)} register clock pins ({100 * share:.1f} %) are behind a clock gate; "
          f"the gated registers' clocks run {100 * totals[2] / len(gated) if gated else 0.0:.2f} % "
          f"of the workload's cycles on average.", file=out)
    print(file=out)


def macro_leakage(level, kit, copies, estimates, out):
    counts = defaultdict(int)
    signoff_uw = defaultdict(float)
    for instance, row in level["TT"].items():
        if row["role"] == "macro" and row["master"] != "stash_partition":
            counts[row["master"]] += 1
            signoff_uw[row["master"]] += level["signoff"][instance]["leakage_w"] * 1e6
    rows = []
    totals = [0, 0.0, 0.0]
    for master, count in sorted(counts.items()):
        for views, what in ((kit, "kit view"), (copies, "run-time copy"), (estimates, "limits estimate")):
            if master not in views:
                raise InputError(f"{level['name']}: no {what} for the register file {master}")
        stated = kit[master]["leakage_uw"]
        copied = copies[master]["leakage_uw"]
        if copied is not None:
            copy_text = f"{copied:.2f} uW"
        else:
            copy_text = "none (removed)" if stated is not None else "none"
        totals = [total + value for total, value in zip(totals, (count, (stated or 0.0) * count,
                                                                   estimates[master] * count))]
        rows.append([master, count, "none" if stated is None else f"{stated:.2f}",
                     "-" if stated is None else f"{stated * count:.2f}", copy_text,
                     f"{estimates[master]:.3f}", f"{estimates[master] * count:.3f}"])
    if not rows:
        return
    rows.append(None)
    rows.append(["all", totals[0], "", f"{totals[1]:.2f}", "", "", f"{totals[2]:.3f}"])
    table(f"{level['name']}: register file leakage stated by the kit's typical views and by the run-time copies, "
          f"and the limits estimate that sign-off adds instead",
          ["macro", "count", "kit each (uW)", "kit all (uW)", "run-time copy", "estimate each (mW)",
           "estimate all (mW)"], rows, out)
    for master in sorted(counts):
        print(f"{master}: kit view {kit[master]['path']}, run-time copy {copies[master]['path']}", file=out)
    print(f"Sign-off's table gives these {totals[0]} macros {sum(signoff_uw.values()):.2f} uW of leakage.",
          file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of both levels from the power tables")
    parser.add_argument("--tables", type=Path, required=True)
    parser.add_argument("--partition-run", type=Path, required=True)
    parser.add_argument("--top-run", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--register-files", nargs="+", required=True,
                        help="run-time copies of the register file views")
    parser.add_argument("--kit-register-files", nargs="+", required=True,
                        help="the kit's own register file views")
    args = parser.parse_args()
    out = sys.stdout
    try:
        estimates = read_macro_estimates(args.limits)
        copies = read_macro_leakage(args.register_files, "run-time copy")
        kit = read_macro_leakage(args.kit_register_files, "kit view")
        partition = load_level("stash_partition", args.partition_run, args.tables)
        top = load_level("stash_bridge", args.top_run, args.tables)

        print(f"Runs: {args.partition_run} and {args.top_run}", file=out)
        print(file=out)
        partition_mw, _ = workload(partition, estimates, 0.0, out)
        partition_leakage = leakage_by_vt(partition, None, out)
        cells_by(partition, "vt", VTS + ("macro",), out)
        cells_by(partition, "role", ROLES, out)
        clock_gating(partition, out)
        macro_leakage(partition, kit, copies, estimates, out)

        workload(top, estimates, partition_mw, out)
        leakage_by_vt(top, partition_leakage, out)
        cells_by(top, "vt", VTS + ("macro",), out)
        cells_by(top, "role", ROLES, out)
        clock_gating(top, out)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"POWER FAIL: {error}", file=sys.stderr)
        return 1
    print("POWER PASS: both levels add up to their sign-off figures", file=out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
