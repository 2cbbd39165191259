#!/usr/bin/env python3
# ============================================================================
# handoff_check.py
# Hand-off views read back into the timer and viewer
# ============================================================================
"""Read the hand-off of both levels back as chip integration would, and fail
on a missing file, corner, cell or pin, or on stand-alone constraints that
differ from the sign-off set.

    python3 checks/handoff_check.py build/handoff [--only stash_partition]
"""

import argparse
import collections
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "mbist")
VTS = ("RVT", "LVT", "SLVT")

# Kit Liberty of one corner, as the flow's platform lists it
KIT_GROUPS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
              "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
              "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
REGISTER_FILES = ("fakeregfile_64x64", "fakeregfile_32x46")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = tuple(f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL"))

# The reservation of Specification, section 10.3: the abstract leaves M6
# open in a band 2.88 um tall in every 8.64 um
RESERVED_LAYER = "M6"
RESERVED_BAND = 2.88
RESERVED_PITCH = 8.64
GRID = 0.001

LOAD_SCRIPT = Path(__file__).resolve().parent / "handoff_load.tcl"

# Procedures of the sign-off command's SDC helper
HELPER_PROCS = ("at_mean_arrival", "mean_clock_arrival")


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, level, message):
        self.failures.append(f"{level}: {message}")
        print(f"HANDOFF FAIL {level}: {message}", flush=True)

    def note(self, level, message):
        self.notes.append(f"{level}: {message}")
        print(f"HANDOFF NOTE {level}: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed(path):
    """{name: (size, sha256)} of a manifest or dependency list."""
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
            raise ValueError(f"{path.name} line {number} unparsed: {line}")
        entries[words[0]] = (int(words[1]), words[2])
    return entries


# ----------------------------------------------------------------------------
# Files, manifest and installed dependencies
# ----------------------------------------------------------------------------

def level_files(level):
    return ([f"{level}.gds", f"{level}.lef", f"{level}.v"]
            + [f"{level}_{corner}.lib" for corner in CORNERS]
            + [f"{level}_{corner}.spef" for corner in CORNERS]
            + [f"{level}_{mode}.sdc" for mode in MODES]
            + [standalone(level, mode) for mode in MODES])


def standalone(level, mode):
    return f"{level}_{mode}.standalone.sdc"


def sourced(check, level, folder, name, dependencies, seen):
    """Follow the source commands of one constraint file."""
    if name in seen:
        return
    seen.add(name)
    path = folder / name
    if not path.is_file():
        return
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "source":
            continue
        text = " ".join(words[1:])
        local = re.fullmatch(r"\[file join \$here (\S+)\]", text)
        if local:
            if not (folder / local.group(1)).is_file():
                check.fail(level, f"{name} line {number} sources {local.group(1)}, which is not in the hand-off")
            sourced(check, level, folder, local.group(1), dependencies, seen)
        elif len(words) == 2 and text.startswith("/"):
            if text not in dependencies:
                check.fail(level, f"{name} line {number} sources {text}, which the dependency list lacks")
        else:
            check.fail(level, f"{name} line {number}: unparsed source command: {line.strip()}")


def self_contained(check, level, path):
    """A stand-alone constraint file neither sources a file nor calls the helper."""
    if not path.is_file():
        return
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = re.findall(r"[\w:]+", line.split("#", 1)[0])
        if words[:1] == ["source"]:
            check.fail(level, f"{path.name} line {number} sources {' '.join(line.split()[1:])}")
        for name in HELPER_PROCS:
            if name in words or f"::{name}" in words:
                check.fail(level, f"{path.name} line {number} calls {name} of the sign-off command's helper")


def check_files(check, handoff, levels):
    for level in levels:
        for name in level_files(level):
            path = handoff / level / name
            if not path.is_file():
                check.fail(level, f"missing file {level}/{name}")
            elif path.stat().st_size == 0:
                check.fail(level, f"empty file {level}/{name}")

    # Installed files that the constraints source, with the checksum seen at hand-off
    dependencies = {}
    path = handoff / "dependencies.txt"
    if not path.is_file():
        check.fail("hand-off", "missing file dependencies.txt")
    else:
        try:
            dependencies = listed(path)
        except ValueError as error:
            check.fail("hand-off", str(error))
    for name, (size, digest) in dependencies.items():
        installed = Path(name)
        if not installed.is_file():
            check.fail("hand-off", f"installed dependency {name} is missing")
        elif installed.stat().st_size != size or sha256(installed) != digest:
            check.fail("hand-off", f"installed dependency {name} differs from the one listed")

    for level in levels:
        seen = set()
        for mode in MODES:
            sourced(check, level, handoff / level, f"{level}_{mode}.sdc", dependencies, seen)
        print(f"HANDOFF constraints {level}: {', '.join(sorted(seen))}", flush=True)
        for mode in MODES:
            self_contained(check, level, handoff / level / standalone(level, mode))

    # Manifest: every delivered file, its size and checksum
    path = handoff / "manifest.txt"
    if not path.is_file():
        check.fail("hand-off", "missing file manifest.txt")
        return
    try:
        manifest = listed(path)
    except ValueError as error:
        check.fail("hand-off", str(error))
        return
    present = {"dependencies.txt"} if (handoff / "dependencies.txt").is_file() else set()
    for level in levels:
        if (handoff / level).is_dir():
            present |= {f"{level}/{file.name}" for file in (handoff / level).iterdir() if file.is_file()}
    for name in sorted(present - set(manifest)):
        check.fail("hand-off", f"{name} is not in the manifest")
    for name, (size, digest) in sorted(manifest.items()):
        if name != "dependencies.txt" and name.split("/")[0] not in levels:
            continue
        file = handoff / name
        if not file.is_file():
            check.fail("hand-off", f"manifest lists {name}, which is missing")
        elif file.stat().st_size != size or sha256(file) != digest:
            check.fail("hand-off", f"{name} differs from its manifest entry")
    print(f"HANDOFF manifest: {len(present)} files checked", flush=True)


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

def run_session(args, level, session, environment):
    log = args.logs / f"{level}_{session}.log"
    command = [args.openroad, "-no_init", "-threads", "1", "-exit", str(LOAD_SCRIPT)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"not started ({error})"
    return session, status, log


def timer_environment(args, level, kit, handoff):
    environment = dict(os.environ, HANDOFF_LEVEL=level, HANDOFF_FOLDER=str(handoff / level),
                       HANDOFF_CORNERS=" ".join(CORNERS), HANDOFF_TECH_LEF=str(kit / "lef" / TECH_LEF))
    block_lefs = []
    for corner in CORNERS:
        libs = [kit / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt, corner=corner)}"
                for vt in VTS for group in KIT_GROUPS]
        blocks = []
        if level == args.partition:
            libs += [kit / "lib" / "NLDM" / f"{name}.lib" for name in REGISTER_FILES]
        else:
            blocks = [handoff / args.partition / f"{args.partition}_{corner}.lib"]
        environment[f"HANDOFF_KIT_LIBS_{corner}"] = " ".join(map(str, libs))
        environment[f"HANDOFF_BLOCK_LIBS_{corner}"] = " ".join(map(str, blocks))
    if level == args.partition:
        block_lefs = [kit / "lef" / f"{name}.lef" for name in REGISTER_FILES]
    else:
        block_lefs = [handoff / args.partition / f"{args.partition}.lef"]
    environment["HANDOFF_LEFS"] = " ".join(map(str, [kit / "lef" / name for name in CELL_LEFS] + block_lefs))
    kit_files = [Path(path) for key in environment if key.startswith("HANDOFF_KIT_LIBS_")
                 for path in environment[key].split()]
    kit_files += [kit / "lef" / TECH_LEF] + [kit / "lef" / name for name in CELL_LEFS]
    return environment, kit_files


def parse_session(check, level, session, status, log):
    """The HANDOFF lines of one session; any warning or error from a hand-off file fails."""
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    records = [line.split()[1:] for line in lines if line.startswith("HANDOFF ")]
    problems = [line for line in lines if line.startswith(("[ERROR", "[WARNING", "Error", "Warning"))]
    for line in problems[:20]:
        check.fail(level, f"{session} session: {line}")
    if len(problems) > 20:
        check.fail(level, f"{session} session: {len(problems) - 20} more warnings or errors in {log}")
    for record in records:
        if record[0] == "ERROR":
            check.fail(level, f"{session} session stopped: {' '.join(record[1:])}")
        elif record[0] == "MISSING":
            check.fail(level, f"{session} session: {' '.join(record[1:])} missing")
        elif record[0] == "UNANNOTATED":
            check.fail(level, f"{session} session: loaded driver {record[2]} has no parasitics at {record[1]}")
    if status != 0 or ["DONE", session] not in records:
        check.fail(level, f"{session} session did not finish (exit {status}, {log})")
    return records


def run_timer(check, args, levels, handoff):
    kit = Path(args.platform)
    results = {}
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level in levels:
            environment, kit_files = timer_environment(args, level, kit, handoff)
            missing = [path for path in kit_files if not path.is_file()]
            for path in missing:
                check.fail(level, f"kit file {path} is missing")
            if missing:
                continue
            jobs.append((level, pool.submit(run_session, args, level, "views",
                                            dict(environment, HANDOFF_SESSION="views"))))
            for mode in MODES:
                for session, name, alone in ((mode, f"{level}_{mode}.sdc", "0"),
                                             (f"{mode}.standalone", standalone(level, mode), "1")):
                    rewritten = args.logs / f"{level}_{session}.sdc"
                    rewritten.unlink(missing_ok=True)
                    jobs.append((level, pool.submit(run_session, args, level, session,
                                                    dict(environment, HANDOFF_SESSION=session, HANDOFF_SDC=name,
                                                         HANDOFF_STANDALONE=alone,
                                                         HANDOFF_SDC_OUT=str(rewritten)))))
        for level, job in jobs:
            session, status, log = job.result()
            results.setdefault(level, {})[session] = parse_session(check, level, session, status, log)
    return results


# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

def commands(path):
    """The commands of a file that the timer wrote, continuation lines joined."""
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def summary(lines):
    """Clock periods, and the input and output delays on each clock."""
    clocks = {}
    delays = collections.Counter()
    for line in lines:
        words = line.split()
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            clocks[name.group(1) if name else "?"] = float(period.group(1)) if period else None
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            kind = "input" if words[0] == "set_input_delay" else "output"
            delays[kind, clock.group(1) if clock else "none"] += 1
    return clocks, delays


def differences(lines, reference, name):
    """Lines of one file and not the other, in order and as many times as written."""
    extra = collections.Counter(lines) - collections.Counter(reference)
    lacking = collections.Counter(reference) - collections.Counter(lines)
    if not extra and not lacking:
        return None
    first = next(iter(lacking or extra))
    return (f"{sum(lacking.values())} lines of {name} missing and {sum(extra.values())} others, "
            f"first {'missing' if lacking else 'other'}: {first[:160]}")


def check_standalone(check, args, level):
    """Each stand-alone file against the sign-off set as the timer read it, and read back alone."""
    for mode in MODES:
        path = args.handoff / level / standalone(level, mode)
        signoff = args.logs / f"{level}_{mode}.sdc"
        again = args.logs / f"{level}_{mode}.standalone.sdc"
        if not path.is_file():
            continue
        if not signoff.is_file():
            check.fail(level, f"{path.name} not compared, as the {mode} session wrote no constraints")
            continue
        lines, reference = commands(path), commands(signoff)
        clocks, delays = summary(lines)
        expected_clocks, expected_delays = summary(reference)
        for clock, period in sorted(expected_clocks.items()):
            if clock not in clocks:
                check.fail(level, f"{path.name} lacks clock {clock} (period {period} in the sign-off set)")
            elif clocks[clock] != period:
                check.fail(level, f"{path.name} gives clock {clock} period {clocks[clock]}, the sign-off set {period}")
        for clock in sorted(set(clocks) - set(expected_clocks)):
            check.fail(level, f"{path.name} has clock {clock}, which the sign-off set lacks")
        for key in sorted(set(delays) | set(expected_delays)):
            if delays[key] != expected_delays[key]:
                check.fail(level, f"{path.name} has {delays[key]} {key[0]} delays on {key[1]}, "
                                  f"the sign-off set {expected_delays[key]}")
        difference = differences(lines, reference, "the sign-off set")
        if difference:
            check.fail(level, f"{path.name} differs from the sign-off set as read: {difference}")
        if not again.is_file():
            check.fail(level, f"{path.name} was not read back alone")
        else:
            difference = differences(commands(again), lines, "the file")
            if difference:
                check.fail(level, f"{path.name} read back alone differs from itself: {difference}")
        periods = ", ".join(f"{clock} {period}" for clock, period in sorted(clocks.items())) or "none"
        counts = ", ".join(f"{count} {kind} on {clock}" for (kind, clock), count in sorted(delays.items()))
        print(f"HANDOFF stand-alone {level} {mode}: clocks {periods}; {counts or 'no delays'}", flush=True)


# ----------------------------------------------------------------------------
# Pins and abstracts
# ----------------------------------------------------------------------------

def compare(check, level, reference, name, pins, other):
    for pin in sorted(reference - pins):
        check.fail(level, f"{name} lacks pin {pin} (in the {other})")
    for pin in sorted(pins - reference):
        check.fail(level, f"{name} has pin {pin}, which the {other} lacks")


def check_pins(check, args, level, sessions):
    views = sessions.get("views", [])
    lef_signal = {record[2] for record in views if record[0] == "LEFPIN" and record[1] not in ("power", "ground")}
    lef_power = {record[2] for record in views if record[0] == "LEFPIN" and record[1] in ("power", "ground")}
    kinds = {record[1] for record in views if record[0] == "LEFPIN"}
    ports = set()
    for mode in MODES:
        found = {record[2] for record in sessions.get(mode, []) if record[0] == "PORT"}
        if found and ports and found != ports:
            check.fail(level, f"{mode} session links other ports than the others")
        ports |= found

    if not views:
        check.fail(level, "no abstract or timing view read")
        return lef_signal | lef_power
    if not lef_signal:
        check.fail(level, "LEF has no signal pins")
    for kind in ("power", "ground"):
        if kind not in kinds:
            check.fail(level, f"LEF has no {kind} pin")
    if not any(record[0] == "OBS" for record in views):
        check.fail(level, "LEF has no obstructions")
    if ports:
        compare(check, level, ports, "LEF", lef_signal, "netlist ports")
    else:
        check.fail(level, "no netlist ports read")
    for corner in CORNERS:
        signal = {record[3] for record in views if record[:3] == ["LIBPIN", corner, "signal"]}
        power = {record[3] for record in views if record[:3] == ["LIBPIN", corner, "power"]}
        if not signal:
            check.fail(level, f"Liberty view at {corner} has no pins")
            continue
        compare(check, level, lef_signal, f"Liberty view at {corner}", signal, "LEF")
        compare(check, level, lef_power, f"Liberty view at {corner}", power, "LEF power pins")
    print(f"HANDOFF pins {level}: {len(lef_signal)} signal and {len(lef_power)} power pins in the LEF, "
          f"{len(ports)} netlist ports", flush=True)

    if level == args.partition:
        check_reservation(check, level, views)
    return lef_signal | lef_power


def check_reservation(check, level, views):
    size = [record for record in views if record[0] == "SIZE"]
    if not size:
        check.fail(level, "LEF has no size")
        return
    height = float(size[0][2])
    covered = sorted((float(record[3]), float(record[5])) for record in views
                     if record[0] == "OBS" and record[1] == RESERVED_LAYER)
    gaps = []
    low = 0.0
    for bottom, top in covered:
        if bottom > low + GRID:
            gaps.append((low, bottom))
        low = max(low, top)
    if height > low + GRID:
        gaps.append((low, height))
    bands = [gap for gap in gaps if gap[1] - gap[0] >= RESERVED_BAND - GRID]
    expected = int(height / RESERVED_PITCH + GRID)
    if len(bands) < expected:
        check.fail(level, f"LEF leaves {len(bands)} {RESERVED_LAYER} bands of {RESERVED_BAND} um open, "
                          f"not the {expected} reserved for the top")
    print(f"HANDOFF reservation {level}: {len(bands)} open {RESERVED_LAYER} bands, "
          f"{sum(top - bottom for bottom, top in bands):.2f} of {height:.2f} um", flush=True)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def check_stream(check, args, level, path, pins, blocks):
    try:
        import klayout.db as db
    except ImportError as error:
        check.fail(level, f"klayout Python module missing ({error})")
        return
    if not path.is_file():
        return
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        check.fail(level, f"{path.name} unreadable: {error}")
        return
    top = layout.cell(level)
    if top is None:
        check.fail(level, f"{path.name} has no cell {level}")
        return
    others = [cell.name for cell in layout.top_cells() if cell.name != level]
    if others:
        check.fail(level, f"{path.name} has top cells besides {level}: {', '.join(sorted(others)[:10])}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty_allowed = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not (cell.is_ghost_cell() or cell.is_empty()):
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty_allowed.append(cell.name)
        elif cell.is_ghost_cell():
            check.fail(level, f"{path.name}: cell {cell.name} is used but not defined")
        else:
            check.fail(level, f"{path.name}: cell {cell.name} is empty")
    if empty_allowed:
        check.note(level, f"no layout, as the kit's stream has none: {', '.join(sorted(empty_allowed))}")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for name, count in sorted(blocks.items()):
        if placed.get(name, 0) != count:
            check.fail(level, f"{path.name} places {placed.get(name, 0)} of cell {name}, the netlist {count}")

    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    for pin in sorted(pins - labels):
        check.fail(level, f"{path.name} lacks a label for pin {pin}")
    for label in sorted(labels - pins):
        check.fail(level, f"{path.name} has label {label}, which names no LEF pin")
    print(f"HANDOFF stream {level}: {len(list(top.called_cells()))} cells under {level}, "
          f"{len(labels & pins)} pin labels, blocks {blocks or 'none'}", flush=True)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("handoff", type=Path, help="hand-off folder")
    parser.add_argument("--partition", default="stash_partition")
    parser.add_argument("--top", default="stash_bridge")
    parser.add_argument("--only", help="check one level")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--allow-empty", default="fakeregfile_.*",
                        help="cells with no layout in the kit's stream (regular expression)")
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a timer session may take")
    parser.add_argument("--logs", type=Path, help="folder for the timer logs (default HANDOFF.logs beside it)")
    args = parser.parse_args()

    levels = [args.partition, args.top]
    if args.only:
        if args.only not in levels:
            parser.error(f"--only takes {' or '.join(levels)}")
        levels = [args.only]
    args.logs = args.logs or args.handoff.parent / f"{args.handoff.name}.logs"
    check = Check()

    if not args.handoff.is_dir():
        check.fail("hand-off", f"no folder {args.handoff}")
        return 1
    if shutil.which(args.openroad) is None:
        check.fail("hand-off", f"timer {args.openroad} not found")
        return 1
    if args.top in levels and not (args.handoff / args.partition).is_dir():
        check.fail(args.top, f"the top links the partition's views, and {args.partition}/ is missing")
    args.logs.mkdir(parents=True, exist_ok=True)

    check_files(check, args.handoff, levels)
    sessions = run_timer(check, args, levels, args.handoff)
    for level in levels:
        check_standalone(check, args, level)
        pins = check_pins(check, args, level, sessions.get(level, {}))
        blocks = {}
        for mode in MODES:
            blocks.update({record[1]: int(record[2]) for record in sessions.get(level, {}).get(mode, [])
                           if record[0] == "BLOCK"})
        check_stream(check, args, level, args.handoff / level / f"{level}.gds", pins, blocks)

    if check.failures:
        print(f"HANDOFF FAIL: {len(check.failures)} problems in {', '.join(levels)}")
        return 1
    print(f"HANDOFF PASS: {', '.join(levels)} read back at {', '.join(CORNERS)} in {', '.join(MODES)}, "
          f"with stand-alone constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
