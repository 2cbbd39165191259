#!/usr/bin/env python3
# ============================================================================
# hold_cells.py
# Hold buffers of a routed top netlist by port group
# ============================================================================
"""Count the hold buffers that the repair left in a top netlist (instances
named hold*), by the port or partition pin at the ends of their buffer chain.

    python3 flow/scripts/hold_cells.py build/stash_bridge/out/final.v
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", re.M)

# Port groups, first match wins
GROUPS = (
    ("slice outputs", "output", r"slice_(valid|last|alloc|tag|way_mask|addr|data)\b"),
    ("credit inputs", "input", r"slice_credit_"),
    ("occupancy inputs", "input", r"slice_occupancy\b"),
    ("link inputs", "input", r"link_"),
    ("scan", "any", r"scan_"),
    ("ring", "any", r"ring_"),
)


OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def ports_of(text):
    module = text[text.index("module "):]
    ports = {}
    for direction, _, names in PORT.findall(module):
        for name in names.split(","):
            ports[name.strip()] = direction
    return module, ports


def parse(path, partition_path):
    module, ports = ports_of(open(path).read())
    _, partition_ports = ports_of(open(partition_path).read())
    instances = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for master, name, body in INSTANCE.findall(module):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if master == "stash_partition":
                output = partition_ports.get(pin) == "output"
            else:
                output = pin in OUTPUT_PINS
            if output:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return ports, instances, loads, drivers


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def port_name(net):
    return re.sub(r"\[\d+\]$", "", net)


def classify(name, ports, instances, loads, drivers):
    # Forward to the sink
    net = instances[name][1]["Y"]
    sink = None
    for _ in range(64):
        if port_name(net) in ports and ports[port_name(net)] == "output":
            sink = ("port", port_name(net))
            break
        targets = loads.get(net, [])
        if len(targets) != 1:
            sink = ("fanout", None)
            break
        load, pin = targets[0]
        master = instances[load][0]
        if not is_buffer(master):
            sink = ("partition", pin) if load.startswith("u_partition_") else ("cell", master)
            break
        net = instances[load][1]["Y"]
    # Backward to the source
    net = instances[name][1]["A"]
    source = None
    for _ in range(64):
        if port_name(net) in ports and ports[port_name(net)] == "input":
            source = ("port", port_name(net))
            break
        if net not in drivers:
            source = ("none", None)
            break
        driver, pin = drivers[net]
        master = instances[driver][0]
        if not is_buffer(master):
            source = ("partition", pin) if driver.startswith("u_partition_") else ("cell", master)
            break
        net = instances[driver][1]["A"]
    labels = []
    if sink[0] == "port":
        labels.append(("output", sink[1]))
    if source[0] == "port":
        labels.append(("input", source[1]))
    for group, side, pattern in GROUPS:
        for direction, label in labels:
            if side in ("any", direction) and re.match(pattern, label):
                return group
    if "partition" in (sink[0], source[0]):
        return "partition pins"
    return "top logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--partition", default="build/stash_partition/out/final.v",
                        help="partition netlist, for its pins' directions")
    args = parser.parse_args()
    ports, instances, loads, drivers = parse(args.netlist, args.partition)
    if not ports or not instances:
        sys.exit(f"hold_cells: no module read from {args.netlist}")
    counts = collections.Counter()
    for name, (master, pins) in instances.items():
        if name.startswith("hold") and is_buffer(master):
            if "A" not in pins or "Y" not in pins:
                sys.exit(f"hold_cells: {name} ({master}) has no A or Y")
            counts[classify(name, ports, instances, loads, drivers)] += 1
    total = sum(counts.values())
    print(f"{'group':<22} {'hold buffers':>12}")
    for group, count in counts.most_common():
        print(f"{group:<22} {count:>12}")
    print(f"{'all':<22} {total:>12}  of {len(instances)} cells")


if __name__ == "__main__":
    main()
