#!/usr/bin/env python3
# ============================================================================
# top_floorplan.py
# Top die, partition sites, unit regions and pins
# ============================================================================

import argparse
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Kit grids (um)
# ----------------------------------------------------------------------------

ROW_HEIGHT     = 0.270
COLUMN_GRID    = 1.728
ROW_GRID       = 8.640
M5_TRACKS      = (0.012, 0.048)
M6_TRACKS      = (0.016, 0.064)
M9_TRACKS      = (0.116, 0.080)

# ----------------------------------------------------------------------------
# Floorplan plan (um)
# ----------------------------------------------------------------------------

PARTITIONS     = 8
ROWS           = 4
SLICES_PER_ROW = 4
SPINE_WIDTH    = 26.0
CHANNEL        = 8.64
CHANNEL_MAX    = 10.0
STRIP_WIDTH    = 3.5
SOUTH_BAND     = 17.0
NORTH_BAND     = 9.0

# One row off the south and north edges, so that the outer rails stay inside the die
CORE_INSET     = 0.270

# ----------------------------------------------------------------------------
# Spine unit regions (um)
# ----------------------------------------------------------------------------

PORT_ROWS      = 4        # rows along the south and north edges left to port buffers
ROW_HALO       = 0.216    # cell rows stop short of the partitions by this much
STATION_REACH  = 35.0     # a station's region above and below its row's middle
THROTTLE_INSET = 20.0     # a throttle's region starts this far above its row's south end
SPINE_LANE     = 5.184    # spine width left free on each side for buffers and repair

CENTRE_REACH   = 15.0     # the configuration copy's region above and below the die centre

# The ring station's main-domain copy of the configuration feeds the four
# throttles and the stations of rows 0 and 1 within one cycle, so it sits at the spine centre
# rather than in the north band with the rest of the ring station.
CENTRE_CELLS   = ("u_ring.cfg_", "u_ring.ack_q", "u_ring.u_sync_request.")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Slice pins take the layer of the partition pin they face
OCCUPANCY_LAYER = "M6"
SOUTH_LAYER     = "M5"
NORTH_LAYER     = "M5"
PIN_DEPTH       = 0.240
PIN_WIDTH       = {"M4": 0.024, "M5": 0.024, "M6": 0.032}

SLICE_FIELDS    = [("slice_valid", 1), ("slice_last", 1), ("slice_alloc", 1), ("slice_tag", 5),
                   ("slice_way_mask", 16), ("slice_addr", 46), ("slice_data", 256),
                   ("slice_credit_valid", 1), ("slice_credit_tag", 5)]
OCCUPANCY_BITS  = 6

# ----------------------------------------------------------------------------
# Power mesh (um)
# ----------------------------------------------------------------------------

M7_WIDTH       = 0.544
M7_PITCH       = 8.640
M8_WIDTH       = 1.600
M8_PITCH       = 8.640
M9_WIDTH       = 1.600
M9_PITCH       = 10.000


def snap(value, grid, offset=0.0, mode="nearest"):
    steps = (value - offset) / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-9)
    elif mode == "down":
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(offset + steps * grid, 4)


def um(value):
    return "%.3f" % value


# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

class Abstract:
    def __init__(self):
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.obstructions = {}


def read_abstract(path, macro):
    abstract = Abstract()
    inside = False
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            abstract.width = float(words[1])
            abstract.height = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            abstract.pins[pin] = []
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(v) for v in words[1:5] if re.match(r"-?[\d.]+$", v))
            if in_obs:
                abstract.obstructions.setdefault(layer, []).append(box)
            elif pin:
                abstract.pins[pin].append((layer, box))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                break
        elif words[0] == "END" and in_obs:
            in_obs = False
    if abstract.width == 0.0:
        sys.exit("top_floorplan: macro %s not found in %s" % (macro, path))
    return abstract


def pin_centre_y(abstract, name):
    shapes = abstract.pins.get(name)
    if not shapes:
        sys.exit("top_floorplan: partition pin %s missing from the abstract" % name)
    layer, box = shapes[0]
    return (box[1] + box[3]) / 2.0, layer


def open_bands(abstract, layer):
    """Horizontal bands across the whole partition that the abstract leaves open on a layer."""
    blocked = sorted((box[1], box[3]) for box in abstract.obstructions.get(layer, [])
                     if box[0] <= 0.001 and box[2] >= abstract.width - 0.001)
    bands = []
    cursor = 0.0
    for low, high in blocked:
        if low > cursor + 0.2:
            bands.append((cursor, low))
        cursor = max(cursor, high)
    if cursor < abstract.height - 0.2:
        bands.append((cursor, abstract.height))
    return bands


# ----------------------------------------------------------------------------
# Die and partition sites
# ----------------------------------------------------------------------------

class Floorplan:
    pass


def derive(abstract):
    plan = Floorplan()
    plan.part_width = abstract.width
    plan.part_height = abstract.height
    for value, grid, name in ((abstract.width, COLUMN_GRID, "width"), (abstract.height, ROW_GRID, "height")):
        if abs(value / grid - round(value / grid)) > 1e-4:
            sys.exit("top_floorplan: partition %s %.3f um is off the %.3f um grid" % (name, value, grid))

    # Bands and channels on the partition grid
    plan.strip = snap(STRIP_WIDTH, COLUMN_GRID)
    plan.spine = snap(SPINE_WIDTH, COLUMN_GRID)
    plan.south = snap(SOUTH_BAND, ROW_GRID)
    plan.channel = snap(CHANNEL, ROW_GRID)
    plan.north = snap(NORTH_BAND, ROW_HEIGHT, mode="up")
    if plan.channel > CHANNEL_MAX:
        sys.exit("top_floorplan: channel %.2f um exceeds %.1f um" % (plan.channel, CHANNEL_MAX))

    plan.die_width = round(2 * plan.strip + 2 * plan.part_width + plan.spine, 4)
    plan.die_height = round(plan.south + ROWS * plan.part_height + (ROWS - 1) * plan.channel + plan.north, 4)

    # Partition p: row p/2, west (mirrored) for even p, east for odd p
    plan.sites = {}
    west_x = plan.strip
    east_x = plan.strip + plan.part_width + plan.spine
    for index in range(PARTITIONS):
        row = index // 2
        y = plan.south + row * (plan.part_height + plan.channel)
        if index % 2 == 0:
            plan.sites[index] = (west_x, y, "MY")
        else:
            plan.sites[index] = (east_x, y, "R0")
    plan.spine_x = (plan.strip + plan.part_width, east_x)
    plan.regions = unit_regions(plan)
    return plan


def unit_regions(plan):
    """Boxes that fence each spine unit's registers and their input logic."""
    row_low = [plan.south + row * (plan.part_height + plan.channel) for row in range(ROWS)]
    row_high = [low + plan.part_height for low in row_low]
    spine = (plan.spine_x[0] + SPINE_LANE, plan.spine_x[1] - SPINE_LANE)
    inner = (plan.strip + ROW_HALO, plan.die_width - plan.strip - ROW_HALO)

    south = (inner[0], CORE_INSET + PORT_ROWS * ROW_HEIGHT, inner[1], plan.south - ROW_HEIGHT)
    north = (inner[0], plan.die_height - plan.north + ROW_HEIGHT,
             inner[1], plan.die_height - CORE_INSET - PORT_ROWS * ROW_HEIGHT)

    # A station at the middle of its row, the row's throttle below it
    stations = {}
    for row in range(ROWS):
        centre = (row_low[row] + row_high[row]) / 2.0
        stations[row] = (snap(centre - STATION_REACH, ROW_HEIGHT), snap(centre + STATION_REACH, ROW_HEIGHT))
    middle = (row_high[1] + row_low[2]) / 2.0
    centre = (spine[0], snap(middle - CENTRE_REACH, ROW_HEIGHT), spine[1], snap(middle + CENTRE_REACH, ROW_HEIGHT))

    # Keys are instance name prefixes; the longest matching prefix decides
    regions = {}
    for unit in ("u_ingress", "u_dispatch", "u_mbist", "u_reset", "u_clock_mux_main", "u_clock_mux_ring"):
        regions[unit + "."] = ("south", south)
    regions["u_ring."] = ("north", north)
    for prefix in CENTRE_CELLS:
        regions[prefix] = ("centre", centre)
    for row, (low, high) in stations.items():
        regions["u_station_%d." % row] = ("station_%d" % row, (spine[0], low, spine[1], high))
        throttle_low = snap(row_low[row] + THROTTLE_INSET, ROW_HEIGHT)
        regions["u_throttle_%d." % row] = ("throttle_%d" % row, (spine[0], throttle_low, spine[1], low - ROW_HEIGHT))

    # The relay toward rows 2 and 3 between row 1's station and the centre
    relay_high = snap(centre[1] - ROW_HEIGHT, ROW_HEIGHT)
    regions["u_station_relay."] = ("station_relay", (spine[0], stations[1][1] + ROW_HEIGHT, spine[1], relay_high))
    return regions


# ----------------------------------------------------------------------------
# Pin assignment
# ----------------------------------------------------------------------------

def slice_pins(plan, abstract):
    pins = []
    for slice_index in range(PARTITIONS * SLICES_PER_ROW):
        partition = slice_index // SLICES_PER_ROW
        local = slice_index % SLICES_PER_ROW
        x, y0, orientation = plan.sites[partition]
        edge = "west" if orientation == "MY" else "east"
        for field, width in SLICE_FIELDS:
            for bit in range(width):
                top_name = "%s[%d]" % (field, width * slice_index + bit)
                part_name = "%s[%d]" % (field, width * local + bit)
                y, layer = pin_centre_y(abstract, part_name)
                pins.append((top_name, edge, layer, y0 + y))

    # Occupancy crosses the partition to the throttle on the open M6 bands of its slice
    band_height = plan.part_height / SLICES_PER_ROW
    bands = open_bands(abstract, OCCUPANCY_LAYER)
    for slice_index in range(PARTITIONS * SLICES_PER_ROW):
        partition = slice_index // SLICES_PER_ROW
        local = slice_index % SLICES_PER_ROW
        x, y0, orientation = plan.sites[partition]
        edge = "west" if orientation == "MY" else "east"
        low, high = local * band_height, (local + 1) * band_height
        inside = [(max(a, low), min(b, high)) for a, b in bands if min(b, high) - max(a, low) > 1.0]
        if not inside:
            sys.exit("top_floorplan: no open %s band in slice band %d of the partition" % (OCCUPANCY_LAYER, local))
        a, b = max(inside, key=lambda band: band[1] - band[0])
        step = (b - a) / (OCCUPANCY_BITS + 1)
        for bit in range(OCCUPANCY_BITS):
            y = snap(y0 + a + step * (bit + 1), M6_TRACKS[1], M6_TRACKS[0])
            pins.append(("slice_occupancy[%d]" % (OCCUPANCY_BITS * slice_index + bit), edge, OCCUPANCY_LAYER, y))
    return pins


def spread(names, low, high, tracks):
    """Evenly along an edge, one name a slot, on the layer's tracks."""
    step = (high - low) / len(names)
    placed = []
    for index, name in enumerate(names):
        placed.append((name, snap(low + step * (index + 0.5), tracks[1], tracks[0])))
    return placed


def bus(name, width, first=0):
    return ["%s[%d]" % (name, bit) for bit in range(first, first + width)]


def south_pins(plan):
    # Link spread along the whole band, clock at the spine centre
    west = bus("link_data", 128) + bus("link_addr", 23) + ["link_valid"]
    east = ["link_ready"] + bus("link_addr", 23, 23) + bus("link_data", 128, 128)
    centre = (plan.spine_x[0] + plan.spine_x[1]) / 2.0
    pins = [(n, x) for n, x in spread(west, plan.strip, centre - 1.0, M5_TRACKS)]
    pins.append(("clk", snap(centre, M5_TRACKS[1], M5_TRACKS[0])))
    pins += spread(east, centre + 1.0, plan.die_width - plan.strip, M5_TRACKS)
    return [(name, "south", SOUTH_LAYER, x) for name, x in pins]


def north_pins(plan):
    # Partition chains above their own side, ring and test over the spine
    west_scan, east_scan = [], []
    for partition in range(PARTITIONS):
        side = west_scan if partition % 2 == 0 else east_scan
        for chain in range(16):
            bit = 8 + 16 * partition + chain
            side += ["scan_in[%d]" % bit, "scan_out[%d]" % bit]
    middle = (["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_ready"] + bus("ring_in_data", 32)
              + bus("ring_out_data", 32) + ["ring_out_valid", "ring_out_ready"]
              + ["scan_clk", "rst_n", "test_mode", "scan_en", "mbist_mode", "mbist_start", "mbist_done",
                 "mbist_fail"])
    for chain in range(8):
        middle += ["scan_in[%d]" % chain, "scan_out[%d]" % chain]
    pins = spread(west_scan + middle + east_scan, plan.strip, plan.die_width - plan.strip, M5_TRACKS)
    return [(name, "north", NORTH_LAYER, x) for name, x in pins]


def pin_command(plan, name, edge, layer, position):
    width = PIN_WIDTH[layer]
    if edge == "west":
        x, y, size = PIN_DEPTH / 2.0, position, (PIN_DEPTH, width)
    elif edge == "east":
        x, y, size = plan.die_width - PIN_DEPTH / 2.0, position, (PIN_DEPTH, width)
    elif edge == "south":
        x, y, size = position, PIN_DEPTH / 2.0, (width, PIN_DEPTH)
    else:
        x, y, size = position, plan.die_height - PIN_DEPTH / 2.0, (width, PIN_DEPTH)
    return "place_pin -pin_name {%s} -layer %s -location {%s %s} -pin_size {%s %s} -placed_status" % (
        name, layer, um(x), um(y), um(size[0]), um(size[1]))


def check_overlaps(pins):
    seen = {}
    for name, edge, layer, position in pins:
        key = (edge, layer, round(position, 3))
        if key in seen:
            sys.exit("top_floorplan: pins %s and %s share %s" % (seen[key], name, key))
        seen[key] = name


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_outputs(plan, pins, out_dir, abstract_path):
    os.makedirs(out_dir, exist_ok=True)

    # VDD straps start at the offset, VSS straps half a pitch later
    m9_offset = snap(M9_PITCH / 4.0, M9_TRACKS[1])
    m9_spacing = M9_PITCH / 2.0 - M9_WIDTH

    with open(os.path.join(out_dir, "floorplan.mk"), "w") as handle:
        handle.write("# Generated by flow/scripts/top_floorplan.py from %s\n" % abstract_path)
        handle.write("export DIE_AREA  = 0 0 %s %s\n" % (um(plan.die_width), um(plan.die_height)))
        handle.write("export CORE_AREA = 0 %s %s %s\n" % (um(CORE_INSET), um(plan.die_width),
                                                          um(plan.die_height - CORE_INSET)))

    with open(os.path.join(out_dir, "floorplan.tcl"), "w") as handle:
        handle.write("# Generated by flow/scripts/top_floorplan.py from %s\n\n" % abstract_path)
        handle.write("# Partition sites: lower-left corner and orientation\n")
        for index, (x, y, orientation) in sorted(plan.sites.items()):
            handle.write("set ::partition_site(%d) {%s %s %s}\n" % (index, um(x), um(y), orientation))
        handle.write("\n# Spine unit regions: region name and box\n")
        for unit, (region, box) in sorted(plan.regions.items()):
            handle.write("set ::unit_region(%s) {%s {%s}}\n" % (unit, region, " ".join(um(v) for v in box)))
        handle.write("\n# Power mesh\n")
        for name, value in (("m7_width", M7_WIDTH), ("m7_pitch", M7_PITCH),
                            ("m8_width", M8_WIDTH), ("m8_pitch", M8_PITCH),
                            ("m9_width", M9_WIDTH), ("m9_pitch", M9_PITCH),
                            ("m9_offset", m9_offset), ("m9_spacing", m9_spacing)):
            handle.write("set ::mesh_%-10s %s\n" % (name, um(value)))

    with open(os.path.join(out_dir, "pins.tcl"), "w") as handle:
        handle.write("# Generated by flow/scripts/top_floorplan.py from %s\n" % abstract_path)
        for name, edge, layer, position in pins:
            handle.write(pin_command(plan, name, edge, layer, position) + "\n")


def report(plan, pins):
    print("die              %s x %s um" % (um(plan.die_width), um(plan.die_height)))
    print("partition        %s x %s um" % (um(plan.part_width), um(plan.part_height)))
    print("strip, spine     %s, %s um" % (um(plan.strip), um(plan.spine)))
    print("south, north     %s, %s um" % (um(plan.south), um(plan.north)))
    print("channel          %s um" % um(plan.channel))
    for unit, (region, box) in sorted(plan.regions.items()):
        print("%-16s %-10s (%s, %s) (%s, %s)" % (unit, region, *(um(v) for v in box)))
    for index, (x, y, orientation) in sorted(plan.sites.items()):
        print("u_partition_%d    (%s, %s) %s" % (index, um(x), um(y), orientation))
    for edge in ("west", "east", "south", "north"):
        on_edge = [p for p in pins if p[1] == edge]
        layers = sorted({p[2] for p in on_edge})
        print("pins %-11s %5d on %s" % (edge, len(on_edge), " ".join(layers)))
    print("pins total       %5d" % len(pins))


def main():
    parser = argparse.ArgumentParser(description="Derive the top floorplan from the partition abstract.")
    parser.add_argument("--abstract", required=True, help="partition LEF")
    parser.add_argument("--macro", default="stash_partition")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, floorplan.tcl and pins.tcl")
    args = parser.parse_args()

    abstract = read_abstract(args.abstract, args.macro)
    plan = derive(abstract)
    pins = slice_pins(plan, abstract) + south_pins(plan) + north_pins(plan)
    check_overlaps(pins)
    write_outputs(plan, pins, args.out, args.abstract)
    report(plan, pins)
    return 0


if __name__ == "__main__":
    sys.exit(main())
