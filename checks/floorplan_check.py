#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py
# Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ROW_GRID_UM     = 8.64
COLUMN_GRID_UM  = 1.728
ASPECT_RANGE    = (1.7, 1.9)
UTIL_FINAL_PCT  = 62.0
UTIL_FINAL_TOL  = 3.0
UTIL_GROWTH_MAX = 1.25
CHANNEL_MAX_UM  = 10.0
CHAIN_SPREAD    = 0.10
HORIZONTAL      = {"M2", "M4", "M6", "M8"}

LEVELS = {
    "stash_partition": {"chains": 16, "macros": 20, "top_layer": "M6"},
    "stash_bridge":    {"chains": 8,  "macros": 0,  "top_layer": "M7"},
}

SPINE_PREFIXES = ("clk", "rst", "bus_", "cfg_", "throttle", "queue_credit", "bist_",
                  "scan_", "test_mode", "mbist_mode")
OUTER_PREFIXES = ("slice_",)

FAILURES = []


def fail(message):
    FAILURES.append(message)
    print("FAIL " + message)


def ok(message):
    print("ok   " + message)


def near_multiple(value, grid, tolerance=0.0015):
    ratio = value / grid
    return abs(ratio - round(ratio)) * grid <= tolerance


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and name and name not in classes:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def read_def(path):
    layout = Layout()
    text = open(path).read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        layout.units = float(units.group(1))
    scale = layout.units

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout.die = tuple(float(v) / scale for v in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in row.groups())
        layout.rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
        layout.components[match.group(1).replace("\\", "")] = (match.group(2), location)

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layout.pins[match.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) / scale if place else None,
                "y": float(place.group(3)) / scale if place else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            head = entry.split("+")[0]
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            layout.nets[match.group(1).replace("\\", "")] = [(a.replace("\\", ""), b.replace("\\", ""))
                                                          for a, b in terminals]
    return layout


def core_box(layout):
    if not layout.rows:
        return layout.die
    x0 = min(r[0] for r in layout.rows)
    y0 = min(r[1] for r in layout.rows)
    x1 = max(r[2] for r in layout.rows)
    row_height = sorted({r[1] for r in layout.rows})
    pitch = row_height[1] - row_height[0] if len(row_height) > 1 else 0.27
    y1 = max(r[1] for r in layout.rows) + pitch
    return (x0, y0, x1, y1)


def box_of(location, size, orientation):
    x, y, _ = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Outline, utilization, macros, pins
# ----------------------------------------------------------------------------

def check_outline(layout, level):
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    if level == "stash_partition":
        aspect = height / width
        if ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
            ok("aspect %.2f (height %.3f, width %.3f um)" % (aspect, height, width))
        else:
            fail("aspect %.2f outside %.1f to %.1f" % (aspect, ASPECT_RANGE[0], ASPECT_RANGE[1]))
        if near_multiple(height, ROW_GRID_UM):
            ok("height %.3f um on the %.2f um grid" % (height, ROW_GRID_UM))
        else:
            fail("height %.3f um is not a multiple of %.2f um" % (height, ROW_GRID_UM))
        if near_multiple(width, COLUMN_GRID_UM):
            ok("width %.3f um on the %.3f um grid" % (width, COLUMN_GRID_UM))
        else:
            fail("width %.3f um is not a multiple of %.3f um" % (width, COLUMN_GRID_UM))


def check_utilization(layout, sizes, classes, stage):
    x0, y0, x1, y1 = core_box(layout)
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    unknown = set()
    for name, (master, location) in layout.components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        kind = classes.get(master, "")
        if "SPACER" in kind or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        width, height = sizes[master]
        used += width * height
    if unknown:
        fail("no LEF size for %d masters, e.g. %s" % (len(unknown), sorted(unknown)[0]))
        return
    percent = 100.0 * used / core_area
    if stage == "final":
        low = UTIL_FINAL_PCT - UTIL_FINAL_TOL
        high = UTIL_FINAL_PCT + UTIL_FINAL_TOL
    else:
        low = UTIL_FINAL_PCT / UTIL_GROWTH_MAX
        high = UTIL_FINAL_PCT + UTIL_FINAL_TOL
    if low <= percent <= high:
        ok("utilization %.1f%% within %.1f to %.1f%% at stage %s" % (percent, low, high, stage))
    else:
        fail("utilization %.1f%% outside %.1f to %.1f%% at stage %s" % (percent, low, high, stage))


def macro_boxes(layout, sizes, classes):
    boxes = {}
    for name, (master, location) in layout.components.items():
        if classes.get(master, "").startswith("BLOCK") and location:
            boxes[name] = (master, location[2], box_of(location, sizes[master], location[2]))
    return boxes


def check_macros(layout, sizes, classes, level):
    boxes = macro_boxes(layout, sizes, classes)
    expected = LEVELS[level]["macros"]
    rams = {n: b for n, b in boxes.items() if b[0].startswith("fakeregfile")}
    if len(rams) == expected:
        ok("%d SRAM macros placed" % len(rams))
    else:
        fail("%d SRAM macros placed, %d expected" % (len(rams), expected))
    x0, y0, x1, y1 = core_box(layout)
    names = sorted(boxes)
    for name in names:
        box = boxes[name][2]
        if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3:
            fail("macro %s lies outside the core" % name)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a = boxes[first][2]
            b = boxes[second][2]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail("macros %s and %s overlap" % (first, second))
    if level != "stash_partition":
        return

    # Pin-to-pin pairs: a macro's pin edge faces the pin edge of a partner across a channel
    unpaired = []
    for name, (master, orientation, box) in rams.items():
        pins_west = orientation in ("N", "FS")
        partner = None
        for other, (_, other_orientation, other_box) in rams.items():
            if other == name:
                continue
            other_west = other_orientation in ("N", "FS")
            if other_west == pins_west:
                continue
            overlap = min(box[3], other_box[3]) - max(box[1], other_box[1])
            if overlap <= 0:
                continue
            gap = box[0] - other_box[2] if pins_west else other_box[0] - box[2]
            if 0 <= gap <= 20.0:
                partner = other
        if partner is None:
            unpaired.append(name)
    per_slice = {}
    for name in unpaired:
        match = re.search(r"u_slice_(\d)", name)
        per_slice.setdefault(match.group(1) if match else "-", []).append(name)
    crowded = [names for names in per_slice.values() if len(names) > 1]
    if crowded:
        fail("%d macros have no pin-to-pin partner: %s" % (len(unpaired), ", ".join(sorted(unpaired)[:6])))
    else:
        ok("macros stand in pin-to-pin pairs (%d without a partner, at most one a slice)" % len(unpaired))

    # Slice band k holds u_slice_k's macros
    height = y1 - y0
    for name, (_, _, box) in rams.items():
        match = re.search(r"u_slice_(\d)", name)
        if not match:
            fail("macro %s is not inside a slice" % name)
            continue
        band = int(match.group(1))
        low = y0 + band * height / 4.0
        high = y0 + (band + 1) * height / 4.0
        if box[1] < low - 1e-3 or box[3] > high + 1e-3:
            fail("macro %s leaves slice band %d (%.1f to %.1f um)" % (name, band, low, high))


# Test, reset and slow clock pins may sit on any edge, beside what they feed
ANY_EDGE = ("west", "east", "south", "north")
TOP_SIDES = [
    (("slice_occupancy",), ("west", "east", "south")),
    (("slice_",), ("west", "east")),
    (("link_", "clk"), ("south",)),
    (("ring_clk", "ring_rst_n", "rst_n", "scan_", "test_mode", "mbist_"), ANY_EDGE),
    (("ring_in_", "ring_out_"), ("north",)),
]


def edge_of(pin, die, tolerance=1.0):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return None
    if abs(pin["x"] - x0) < tolerance:
        return "west"
    if abs(pin["x"] - x1) < tolerance:
        return "east"
    if abs(pin["y"] - y0) < tolerance:
        return "south"
    if abs(pin["y"] - y1) < tolerance:
        return "north"
    return None


def check_top_pins(layout):
    signal_pins = {n: p for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signal_pins.items():
        edge = edge_of(pin, layout.die)
        for prefixes, edges in TOP_SIDES:
            if name.startswith(prefixes):
                if edge not in edges:
                    misplaced.append(name)
                break
        else:
            misplaced.append(name)
    if misplaced:
        fail("%d top pins off their planned edge, e.g. %s" % (len(misplaced), misplaced[0]))
    else:
        ok("%d top pins on their planned edges (slice ports west and east, link south, ring north)"
           % len(signal_pins))


def check_pins(layout, level):
    if level != "stash_partition":
        check_top_pins(layout)
        return
    x0, y0, x1, y1 = layout.die
    signal_pins = {n: p for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
    bad_layer = [n for n, p in signal_pins.items() if p["layer"] not in HORIZONTAL]
    if bad_layer:
        fail("%d signal pins not on a horizontal layer, e.g. %s" % (len(bad_layer), bad_layer[0]))
    else:
        ok("%d signal pins on horizontal layers" % len(signal_pins))
    tolerance = 1.0
    west = [n for n, p in signal_pins.items() if p["x"] is not None and abs(p["x"] - x0) < tolerance]
    east = [n for n, p in signal_pins.items() if p["x"] is not None and abs(p["x"] - x1) < tolerance]
    misplaced = []
    for name in signal_pins:
        if name.startswith(OUTER_PREFIXES):
            if name not in east:
                misplaced.append(name)
        elif name.startswith(SPINE_PREFIXES):
            if name not in west:
                misplaced.append(name)
        else:
            misplaced.append(name)
    if misplaced:
        fail("%d pins off their edge (spine edge west, slice ports east), e.g. %s" % (len(misplaced), misplaced[0]))
    else:
        ok("%d spine-edge pins on the west edge, %d slice pins on the east edge" % (len(west), len(east)))

    widths = {"slice_valid": 1, "slice_last": 1, "slice_alloc": 1, "slice_tag": 5, "slice_way_mask": 16,
              "slice_addr": 46, "slice_data": 256, "slice_credit_valid": 1, "slice_credit_tag": 5}
    height = y1 - y0
    outside = []
    for name in east:
        match = re.match(r"(slice_\w+?)\[(\d+)\]$", name)
        if not match or match.group(1) not in widths:
            continue
        band = int(match.group(2)) // widths[match.group(1)]
        low = y0 + band * height / 4.0
        high = y0 + (band + 1) * height / 4.0
        if not low <= signal_pins[name]["y"] <= high:
            outside.append(name)
    if outside:
        fail("%d slice pins outside their slice band, e.g. %s" % (len(outside), outside[0]))
    else:
        ok("slice pins inside their slice bands")


def check_partitions(layout, sizes):
    blocks = {n: c for n, c in layout.components.items() if c[0] == "stash_partition"}
    if len(blocks) != 8:
        fail("%d partitions placed, 8 expected" % len(blocks))
        return
    ok("8 partitions placed")
    die_x0, die_y0 = layout.die[0], layout.die[1]
    rows = {}
    for name, (master, location) in sorted(blocks.items()):
        index = int(re.search(r"u_partition_(\d)", name).group(1))
        expected = "FN" if index % 2 == 0 else "N"
        if location[2] != expected:
            fail("%s orientation %s, %s expected" % (name, location[2], expected))
        if not near_multiple(location[0] - die_x0, COLUMN_GRID_UM) or not near_multiple(location[1] - die_y0, ROW_GRID_UM):
            fail("%s at (%.3f, %.3f) is off the %.3f x %.2f um grid" % (name, location[0], location[1],
                                                                        COLUMN_GRID_UM, ROW_GRID_UM))
        box = box_of(location, sizes[master], location[2])
        rows.setdefault(index // 2, []).append(box)
    for row in range(3):
        top_of_row = max(b[3] for b in rows[row])
        bottom_of_next = min(b[1] for b in rows[row + 1])
        channel = bottom_of_next - top_of_row
        if 0 <= channel <= CHANNEL_MAX_UM:
            ok("channel between rows %d and %d: %.2f um" % (row, row + 1, channel))
        else:
            fail("channel between rows %d and %d is %.2f um (at most %.1f)" % (row, row + 1, channel, CHANNEL_MAX_UM))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_chains(layout, level):
    expected = LEVELS[level]["chains"]
    driver_of = {}
    loads_of = {}
    for net, terminals in layout.nets.items():
        for component, pin in terminals:
            key = (component, pin)
            loads_of.setdefault(net, []).append(key)
            driver_of.setdefault(key, net)
    pin_net = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            pin_net[terminal] = net

    def next_scan_input(net, seen):
        loads = loads_of.get(net, [])
        for component, pin in loads:
            if component == "PIN" and pin.startswith("scan_out"):
                return ("PORT", pin)
        for component, pin in loads:
            master = layout.components.get(component, ("", None))[0]
            if master.startswith(("SDF", "DFF")) and pin == "SI":
                return ("FLOP", component)
            if master.startswith(("DLL", "DHL")) and pin == "D":
                return ("LATCH", component)
        for component, pin in loads:
            master = layout.components.get(component, ("", None))[0]
            if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A" and component not in seen:
                seen.add(component)
                out = pin_net.get((component, "Y"))
                if out:
                    found = next_scan_input(out, seen)
                    if found:
                        return found
        return None

    lengths = []
    problems = []
    in_chain = set()
    for index in range(expected):
        port = "scan_in[%d]" % index
        net = pin_net.get(("PIN", port))
        if net is None:
            problems.append("%s drives no net" % port)
            continue
        length = 0
        last = None
        seen = set()
        while True:
            found = next_scan_input(net, seen)
            if found is None:
                problems.append("chain %d ends after %d flops without reaching a scan_out port" % (index, length))
                break
            kind, name = found
            if kind == "PORT":
                if not name.startswith("scan_out"):
                    problems.append("chain %d ends at port %s" % (index, name))
                break
            if kind == "FLOP":
                length += 1
                last = name
                in_chain.add(name)
            output = pin_net.get((name, "QN")) or pin_net.get((name, "Q"))
            if output is None:
                problems.append("chain %d stops at %s" % (index, name))
                break
            net = output
            if length > 100000:
                problems.append("chain %d loops" % index)
                break
        if last and "stage1_q" in last:
            problems.append("chain %d ends on a synchronizer's first stage %s" % (index, last))
        lengths.append(length)
    flops = [n for n, (m, _) in layout.components.items() if m.startswith(("SDF", "DFF"))]
    outside = [n for n in flops if n not in in_chain]
    for problem in problems:
        fail(problem)
    if outside:
        fail("%d of %d flops are in no chain, e.g. %s" % (len(outside), len(flops), outside[0]))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / float(max(lengths))
        text = "%d chains, lengths %d to %d (spread %.1f%%)" % (len(lengths), min(lengths), max(lengths), 100 * spread)
        if len(lengths) == expected and spread <= CHAIN_SPREAD:
            ok(text)
        else:
            fail(text + ", %d chains within %d%% expected" % (expected, int(CHAIN_SPREAD * 100)))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_layers(config, level):
    text = open(config).read()
    match = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    expected = LEVELS[level]["top_layer"]
    if match and match.group(1) == expected:
        ok("routing layers up to %s" % expected)
    else:
        fail("MAX_ROUTING_LAYER is %s, %s expected" % (match.group(1) if match else "unset", expected))


def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--config", help="the level's flow configuration (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files (glob)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    for pattern in args.lef:
        lefs += sorted(glob.glob(pattern))
    sizes, classes = read_lef_sizes(lefs)
    layout = read_def(args.def_file)

    check_outline(layout, args.level)
    if args.level == "stash_partition":
        check_utilization(layout, sizes, classes, args.stage)
    check_macros(layout, sizes, classes, args.level)
    check_pins(layout, args.level)
    if args.level == "stash_bridge":
        check_partitions(layout, sizes)
    check_chains(layout, args.level)
    if args.config:
        check_layers(args.config, args.level)

    if FAILURES:
        print("FLOORPLAN CHECK FAIL (%d)" % len(FAILURES))
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
