#!/usr/bin/env python3
# Partition current entry and drop by layer

import argparse
import collections
import csv
import heapq
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("ir", help="folder of the engine's sign-off ir check (NET.current.csv, NET.voltage.csv, NET.tcl)")
parser.add_argument("--def", dest="def_file", required=True, help="the engine's final DEF")
parser.add_argument("--lef", required=True, help="the partition's abstract")
parser.add_argument("--master", default="dice_gather", help="master name of the partition")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--top", type=int, default=5, help="entry nodes listed per partition")
parser.add_argument("--own", help="folder of the partition's own sign-off ir check, to show where it draws its current")
parser.add_argument("--closure", type=float, default=2.0,
                    help="largest gap in percent between the rebuilt drop at the entry nodes and the check's own")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL ir_entry: {message}")


def read_lines(path):
    try:
        with open(path) as channel:
            return channel.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the check's resistance table, bump landings and instance power
def read_tool_script(path):
    print(f"ir_entry: reading {path}")
    found = {}
    for line in read_lines(path):
        for key in ("ohms", "sources", "watts"):
            if line.startswith(f"set ::so::{key} "):
                found[key] = line
    missing = [key for key in ("ohms", "sources", "watts") if key not in found]
    if missing:
        fail(f"no {', '.join(missing)} list in {path}")
    words = re.findall(r'"([^"]*)"', found["ohms"])
    try:
        ohms = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
    except ValueError:
        fail(f"unreadable resistance table in {path}")
    sources = []
    for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found["sources"]):
        sources.append((layer, [int(value) / 1000 for value in box]))
    if not sources:
        fail(f"no bump landing in {path}")
    words = re.findall(r'"([^"]*)"', found["watts"])
    watts = dict(zip(words[0::2], words[1::2]))
    return ohms, sources, watts


# Read the instance voltages
def read_voltages(path, names):
    print(f"ir_entry: reading {path}")
    voltages = {}
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with channel:
        rows = csv.reader(channel)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected columns in {path}: {header}")
        count = 0
        for row in rows:
            if len(row) != 6:
                fail(f"unreadable row in {path}: {row}")
            try:
                voltage = float(row[5])
            except ValueError:
                fail(f"unreadable row in {path}: {row}")
            if row[0] in names:
                voltages[row[0]] = voltage
            count += 1
    if count == 0:
        fail(f"no instance in {path}")
    return voltages


# Read the grid's resistors and their currents
def read_currents(path, layers):
    print(f"ir_entry: reading {path}")
    edges = []
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with channel:
        rows = csv.reader(channel)
        header = next(rows, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            fail(f"unexpected columns in {path}: {header}")
        count = 0
        for row in rows:
            if len(row) != 7:
                fail(f"unreadable row in {path}: {row}")
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError:
                fail(f"unreadable row in {path}: {row}")
            if current < 0 or not math.isfinite(current):
                fail(f"unreadable row in {path}: {row}")
            count += 1
            if row[0] in layers and row[3] in layers:
                edges.append((first, second, current))
    if count == 0:
        fail(f"no resistor in {path}")
    return edges


# Read the abstract's size and supply pins
def read_lef(path, master):
    print(f"ir_entry: reading {path}")
    size = None
    pins = collections.defaultdict(list)
    inside = False
    pin = None
    layer = None
    for line in read_lines(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == master
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin].append((layer, [float(value) for value in words[1:5]]))
    if size is None:
        fail(f"no macro {master} in {path}")
    return size, pins


# Read placements, strap widths and via arrays of the engine
def read_def(path, master, nets):
    print(f"ir_entry: reading {path}")
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = None
    placements = []
    via_cuts = {}
    via_layers = {}
    widths = {net: collections.defaultdict(collections.Counter) for net in nets}
    vias = {net: collections.defaultdict(list) for net in nets}
    section = None
    net = None
    with channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "VIAS" and words[0] == "-":
                if "ROWCOL" in words and "LAYERS" in words:
                    position = words.index("ROWCOL")
                    via_cuts[words[1]] = int(words[position + 1]) * int(words[position + 2])
                    position = words.index("LAYERS")
                    via_layers[words[1]] = (words[position + 1], words[position + 3])
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == master:
                position = words.index("(")
                placements.append((words[1], float(words[position + 1]), float(words[position + 2]),
                                   words[position + 4]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in nets else None
                    continue
                if net is None or "STRIPE" not in words or "(" not in words:
                    continue
                layer = words[words.index("ROUTED") + 1] if "ROUTED" in words else words[words.index("NEW") + 1]
                width = words[words.index(layer) + 1]
                name = words[-1]
                if name in via_layers:
                    position = words.index("(")
                    vias[net][name].append((float(words[position + 1]), float(words[position + 2])))
                else:
                    widths[net][layer][int(width)] += 1
    if units is None:
        fail(f"no UNITS line in {path}")
    if not placements:
        fail(f"no instance of {master} in {path}")
    placements = [(name, x / units, y / units, orient) for name, x, y, orient in placements]
    strap = {net: {layer: counts.most_common(1)[0][0] / units for layer, counts in widths[net].items()} for net in nets}
    arrays = {}
    for net in nets:
        arrays[net] = {}
        for name, places in vias[net].items():
            pair = via_layers[name]
            if pair not in arrays[net] or len(places) > len(arrays[net][pair][1]):
                arrays[net][pair] = (via_cuts[name], [(x / units, y / units) for x, y in places])
    return placements, strap, arrays


# Map a rectangle of the abstract onto the die
def place(box, origin_x, origin_y, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        return (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)
    if orient == "FS":
        return (origin_x + x0, origin_y + height - y1, origin_x + x1, origin_y + height - y0)
    if orient == "FN":
        return (origin_x + width - x1, origin_y + y0, origin_x + width - x0, origin_y + y1)
    if orient == "S":
        return (origin_x + width - x1, origin_y + height - y1, origin_x + width - x0, origin_y + height - y0)
    fail(f"orientation {orient} is not handled")


def level(layer):
    return int(layer[1:])


def inside(point, box, margin=1e-3):
    return box[0] - margin <= point[1] <= box[2] + margin and box[1] - margin <= point[2] <= box[3] + margin


ir = arguments.ir
size, lef_pins = read_lef(arguments.lef, arguments.master)
nets = arguments.nets.split(",")
placements, strap_widths, via_arrays = read_def(arguments.def_file, arguments.master, nets)
names = [name for name, *_ in placements]
print(f"ir_entry: {len(placements)} instances of {arguments.master}, {size[0]:.3f} x {size[1]:.3f} um")
failures = 0

for net in nets:
    print(f"ir_entry: net {net}")
    ohms, sources, watts = read_tool_script(os.path.join(ir, f"{net}.tcl"))
    voltages = read_voltages(os.path.join(ir, f"{net}.voltage.csv"), set(names))
    if net not in lef_pins:
        fail(f"{arguments.master} has no pin {net}")
    pin_layers = {layer for layer, _ in lef_pins[net]}
    if len(pin_layers) != 1:
        fail(f"{arguments.master} pin {net} spans {sorted(pin_layers)}, one layer expected")
    pin_layer = pin_layers.pop()
    top_layer = max((layer for layer, _ in sources), key=level)
    layers = {f"M{number}" for number in range(level(pin_layer), level(top_layer) + 1)}
    edges = read_currents(os.path.join(ir, f"{net}.current.csv"), layers)

    # Check that the run has what the rebuild needs
    for layer in layers:
        if layer not in ohms or (layer != top_layer and f"V{level(layer)}" not in ohms):
            fail(f"no resistance for {layer} or the cut above it in {net}.tcl")
        if layer not in strap_widths[net]:
            fail(f"no {net} strap on {layer} in {arguments.def_file}")
    for number in range(level(pin_layer), level(top_layer)):
        if (f"M{number}", f"M{number + 1}") not in via_arrays[net]:
            fail(f"no {net} via array from M{number} to M{number + 1} in {arguments.def_file}")

    # Group the via resistors of each array, which the solver splits
    # between nearby nodes
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def array_of(first, second):
        pair = tuple(sorted((first[0], second[0]), key=level))
        return find((pair, first))

    for first, second, current in edges:
        if first[0] != second[0]:
            pair = tuple(sorted((first[0], second[0]), key=level))
            parent[find((pair, first))] = find((pair, second))
    array_current = collections.Counter()
    for first, second, current in edges:
        if first[0] != second[0]:
            array_current[array_of(first, second)] += current

    # Rebuild each node's drop from the currents, since the voltage table
    # holds instances only. No path from a bump loses less than a node's
    # drop, and the path that follows the current back loses exactly that,
    # so the drop is the least sum of current times resistance over the
    # paths. Each via resistor gets the resistance of one cut, which bounds
    # its voltage from above whatever share of the array's cuts the solver
    # gave it, so the rebuilt drops can only be high. The closure against
    # the check's own voltage at the entry nodes shows where they are exact.
    pin_width = {}
    for name, origin_x, origin_y, orient in placements:
        for layer, box in lef_pins[net]:
            box = place(box, origin_x, origin_y, orient, size)
            pin_width[box] = min(box[2] - box[0], box[3] - box[1])
    neighbours = collections.defaultdict(list)
    for first, second, current in edges:
        if first[0] == second[0]:
            width = strap_widths[net][first[0]]
            if first[0] == pin_layer:
                for box, narrow in pin_width.items():
                    if inside(first, box) and inside(second, box):
                        width = narrow
                        break
            length = math.hypot(first[1] - second[1], first[2] - second[2])
            loss = current * ohms[first[0]] * length / width
            kind = first[0]
        else:
            low = min(first[0], second[0], key=level)
            loss = ohms[f"V{level(low)}"] * current
            kind = f"V{level(low)}"
        neighbours[first].append((second, loss, current, kind))
        neighbours[second].append((first, loss, current, kind))
    drop = {}
    previous = {}
    heap = []
    for node in neighbours:
        if any(node[0] == layer and inside(node, box, 0) for layer, box in sources):
            drop[node] = 0.0
            heap.append((0.0, node))
    if not heap:
        fail(f"no {net} grid node under a bump landing")
    heapq.heapify(heap)
    while heap:
        distance, node = heapq.heappop(heap)
        if distance > drop[node]:
            continue
        for other, loss, current, kind in neighbours[node]:
            if distance + loss < drop.get(other, math.inf):
                drop[other] = distance + loss
                previous[other] = (node, loss, kind)
                heapq.heappush(heap, (distance + loss, other))
    print(f"ir_entry: {net} grid from {pin_layer} to {top_layer}, {len(edges)} resistors, {len(neighbours)} nodes")

    # Report each partition
    for name, origin_x, origin_y, orient in placements:
        footprint = place((0.0, 0.0, size[0], size[1]), origin_x, origin_y, orient, size)
        boxes = [place(box, origin_x, origin_y, orient, size) for _, box in lef_pins[net]]
        if name not in voltages:
            fail(f"{name} missing from {net}.voltage.csv")
        if name not in watts:
            fail(f"{name} has no power in {net}.tcl")
        supply_current = float(watts[name]) / arguments.supply
        tool_drop = arguments.supply - voltages[name] if net != "VSS" else voltages[name]

        # Find where the partition's current leaves the engine's grid. Each
        # edge is directed by the rebuilt drop, from the smaller to the larger
        # on VDD and the other way on VSS, which gives the same magnitude.
        entries = []
        for node in neighbours:
            if node[0] != pin_layer or not any(inside(node, box) for box in boxes):
                continue
            flow = 0.0
            for other, loss, current, kind in neighbours[node]:
                flow += current if drop[other] < drop[node] else -current
            if flow > 0:
                entries.append((flow, node))
        entries.sort(reverse=True)
        entering = sum(flow for flow, _ in entries if flow > 0.01 * supply_current)
        counted = [entry for entry in entries if entry[0] > 0.01 * supply_current]
        if not counted:
            fail(f"{name} {net}: no node takes 1% of its current")
        xs = [node[1] for _, node in counted]
        ys = [node[2] for _, node in counted]
        pin_x = (min(box[0] for box in boxes), max(box[2] for box in boxes))
        print(f"ir_entry: {name} {net} draws {1e3 * supply_current:.2f} mA through {len(boxes)} pin shapes on {pin_layer}, "
              f"x {pin_x[0]:.2f} to {pin_x[1]:.2f} um")
        cuts, places = via_arrays[net][(pin_layer, f"M{level(pin_layer) + 1}")]
        onto_pins = sum(1 for x, y in places if any(inside((pin_layer, x, y), box) for box in boxes))
        print(f"ir_entry:   layout has {onto_pins} via arrays of {cuts} cuts onto them")
        print(f"ir_entry:   current enters at {len(counted)} nodes of at least 1% ({1e3 * entering:.2f} mA), "
              f"x {min(xs):.2f} to {max(xs):.2f} um, y {min(ys):.2f} to {max(ys):.2f} um")
        shares = [flow / supply_current for flow, _ in counted]
        print(f"ir_entry:   top node {100 * shares[0]:.1f}%, top {arguments.top} "
              f"{100 * sum(shares[:arguments.top]):.1f}% of the partition's current")
        for flow, node in counted[:arguments.top]:
            print(f"ir_entry:     {node[0]} ({node[1]:.3f}, {node[2]:.3f}) um {1e3 * flow:.3f} mA, drop {1e3 * drop[node]:.2f} mV")

        # Count the via arrays onto the pins that carry most of the current
        upper = f"M{level(pin_layer) + 1}"
        roots = {array_of(first, second) for first, second, current in edges
                 if {first[0], second[0]} == {pin_layer, upper} and inside(first, footprint)}
        loads = sorted((array_current[root] for root in roots), reverse=True)
        needed = 0
        carried = 0.0
        while needed < len(loads) and carried < 0.9 * sum(loads):
            carried += loads[needed]
            needed += 1
        print(f"ir_entry:   {needed} of {len(loads)} via arrays onto the pins carry 90% of their current, "
              f"the hottest {1e3 * loads[0]:.3f} mA")
        if abs(entering - supply_current) > 0.05 * supply_current:
            print(f"FAIL ir_entry: {name} {net}: {1e3 * entering:.2f} mA found entering against {1e3 * supply_current:.2f} mA")
            failures += 1

        # Show the worst rebuilt drop on each layer over the partition
        worst = {}
        for node, value in drop.items():
            if inside(node, footprint) and value > worst.get(node[0], (0.0, None))[0]:
                worst[node[0]] = (value, node)
        for layer in sorted(worst, key=level, reverse=True):
            value, node = worst[layer]
            print(f"ir_entry:   worst on {layer} over the partition {1e3 * value:.2f} mV at ({node[1]:.1f}, {node[2]:.1f}) um")

        # Show the drop on each layer above the main entry node
        entry = counted[0][1]
        print(f"ir_entry:   drop above the main entry node, on each layer's least-drop node within 2.7 um:")
        for layer in sorted(layers, key=level, reverse=True):
            near = [value for node, value in drop.items()
                    if node[0] == layer and math.hypot(node[1] - entry[1], node[2] - entry[2]) <= 2.7]
            if near:
                print(f"ir_entry:     {layer} {1e3 * min(near):6.2f} mV")

        # Split the drop along the least-loss path to the main entry node
        node = entry
        segments = collections.Counter()
        lateral = collections.Counter()
        while node in previous:
            other, loss, kind = previous[node]
            where = "over" if inside(node, footprint) and inside(other, footprint) else "outside"
            segments[(kind, where)] += loss
            lateral[(kind, where)] += math.hypot(node[1] - other[1], node[2] - other[2])
            node = other
        print(f"ir_entry:   least-loss path to the main entry node from the bump landing at ({node[1]:.1f}, {node[2]:.1f}) um:")
        order = sorted(segments, key=lambda key: (-level(key[0]) - (0.5 if key[0][0] == "V" else 0), key[1]))
        for kind, where in order:
            extra = f", {lateral[(kind, where)]:.1f} um" if kind[0] == "M" else ""
            print(f"ir_entry:     {kind:3} {where:7} {1e3 * segments[(kind, where)]:6.2f} mV{extra}")
        rebuilt = sum(flow * drop[point] for flow, point in counted) / entering
        spread = [drop[point] for _, point in counted]
        print(f"ir_entry:   rebuilt drops at the entry nodes span {1e3 * min(spread):.2f} to {1e3 * max(spread):.2f} mV")
        gap = 100 * (rebuilt - tool_drop) / tool_drop
        print(f"ir_entry:   rebuilt drop at the entry nodes {1e3 * rebuilt:.2f} mV ({100 * rebuilt / arguments.supply:.3f}%), "
              f"the check's {1e3 * tool_drop:.2f} mV ({100 * tool_drop / arguments.supply:.3f}%), gap {gap:+.1f}%")
        if abs(gap) > arguments.closure:
            print(f"FAIL ir_entry: {name} {net}: rebuilt drop off the check's by {gap:+.1f}%, over {arguments.closure}%")
            failures += 1

# Show where the partition draws its current in its own run, in which its
# pin shapes are the sources
if arguments.own:
    width = size[0]
    for net in nets:
        pin_layer = lef_pins[net][0][0]
        below = f"M{level(pin_layer) - 1}"
        edges = read_currents(os.path.join(arguments.own, f"{net}.current.csv"), {pin_layer, below})
        loads = sorted((current for first, second, current in edges if first[0] != second[0]), reverse=True)
        if not loads:
            fail(f"no {below} to {pin_layer} via in the partition's own {net}.current.csv")
        total = sum(loads)
        tenths = collections.Counter()
        for first, second, current in edges:
            if first[0] != second[0]:
                tenths[min(9, int(10 * first[1] / width))] += current
        print(f"ir_entry: own run {net}: {1e3 * total:.2f} mA leaves the pins through {len(loads)} vias to {below}, "
              f"top via {100 * loads[0] / total:.2f}%, top ten {100 * sum(loads[:10]) / total:.1f}%")
        print(f"ir_entry:   share by tenth of the width: "
              + " ".join(f"{100 * tenths[tenth] / total:.1f}%" for tenth in range(10)))

if failures:
    sys.exit(f"FAIL ir_entry: {failures} failures")
print("ir_entry: done")
