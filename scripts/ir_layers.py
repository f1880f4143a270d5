#!/usr/bin/env python3
"""Splits the static IR drop of one supply net by layer, from the IR analysis's own segment currents."""

import argparse
import collections
import heapq
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# Largest difference from the analysis's own voltage at the worst terminal before the split is refused
AGREEMENT_LIMIT = 0.10

# A terminal counts as under a bump when it is this close to the bump's middle feed point (um).
BUMP_REACH = 2.0

# The analysis holds every node inside a feed box at the supply, so the feed row stays at zero.
ROWS = ["feed into M9", "M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "M5 to M2 stack", "M1 and M2 rails"]
OWN_ROWS = {"M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"}
RAIL_ROWS = {"M1", "M2", "V1"}


class InputError(Exception):
    pass


def read_setup(path):
    """Net, supply, layer resistances and feed boxes, as the analysis's run script set them."""
    setup = {}
    for line in path.open():
        if line.startswith("set ::so::net "):
            match = re.match(r'set ::so::net "(\w+)"', line)
            setup["net"] = match and match.group(1)
        elif line.startswith("set ::so::volts "):
            match = re.match(r'set ::so::volts "([0-9.]+(?:[eE][+-]?[0-9]+)?)"', line)
            setup["volts"] = match and float(match.group(1))
        elif line.startswith("set ::so::ohms "):
            pairs = re.findall(r'"(\w+)" "([0-9.eE+-]+)"', line)
            setup["ohms"] = {layer: float(value) for layer, value in pairs}
        elif line.startswith("set ::so::sources "):
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
            setup["sources"] = [(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in boxes]
    for key in ("net", "volts", "ohms", "sources"):
        if not setup.get(key):
            raise InputError(f"{path}: no {key} setting found")
    return setup


def dump_geometry(odb, net, folder):
    script = pathlib.Path(__file__).with_name("ir_geometry.tcl")
    output = pathlib.Path(folder) / f"{net}.geometry"
    environment = dict(os.environ, IR_GEOMETRY_DB=str(odb), IR_GEOMETRY_NET=net, IR_GEOMETRY_OUT=str(output))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"openroad did not finish: {error}")
    if result.returncode != 0 or "Error" in result.stdout or not output.is_file():
        raise InputError(f"openroad could not dump {net} from {odb}:\n{result.stdout}{result.stderr}")
    return output


def read_geometry(path):
    geometry = {"layers": [], "pitch": {}, "cut_classes": collections.defaultdict(list),
                "rects": collections.defaultdict(list), "enclosures": collections.defaultdict(list), "vias": []}
    for number, line in enumerate(path.open(), 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "units":
                geometry["units"] = int(fields[1])
            elif kind == "layer":
                geometry["layers"].append(fields[1])
                if fields[2] == "routing":
                    geometry["pitch"][fields[1]] = int(fields[3])
            elif kind == "cutclass":
                geometry["cut_classes"][fields[1]].append(tuple(int(field) for field in fields[2:7]))
            elif kind in ("wire", "pin"):
                geometry["rects"][fields[1]].append(tuple(int(field) for field in fields[2:6]))
            elif kind == "enclosure":
                geometry["enclosures"][fields[1]].append(tuple(int(field) for field in fields[2:6]))
            elif kind == "via":
                x, y, *box = (int(field) for field in fields[3:9])
                cuts = []
                for index in range(9, len(fields), 5):
                    if fields[index] != "cut":
                        raise ValueError(fields[index])
                    cuts.append(tuple(int(field) for field in fields[index + 1:index + 5]))
                geometry["vias"].append((fields[1], fields[2], x, y, box, cuts))
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if "units" not in geometry or not geometry["vias"]:
        raise InputError(f"{path}: no units or no vias")
    return geometry


def read_currents(path, units):
    nodes = {}
    segments = []
    with path.open() as stream:
        if stream.readline().strip() != CURRENT_HEADER:
            raise InputError(f"{path}:1: not a segment current file")
        for number, line in enumerate(stream, 2):
            fields = line.split(",")
            try:
                if len(fields) != 7 or not fields[0] or not fields[3]:
                    raise ValueError
                ends = []
                for layer, x, y in (fields[0:3], fields[3:6]):
                    key = (layer, round(float(x) * units), round(float(y) * units))
                    ends.append(nodes.setdefault(key, len(nodes)))
                current = float(fields[6])
                if not current >= 0 or math.isinf(current):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            segments.append((ends[0], ends[1], current))
    if not segments:
        raise InputError(f"{path}: no segments")
    return nodes, segments


def read_voltages(path, units):
    terminals = []
    with path.open() as stream:
        if stream.readline().strip() != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: not a terminal voltage file")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x = round(float(fields[3]) * units)
                y = round(float(fields[4]) * units)
                voltage = float(fields[5])
                if math.isnan(voltage):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            terminals.append((fields[0], fields[1], fields[2], x, y, voltage))
    if not terminals:
        raise InputError(f"{path}: no terminals")
    return terminals


class RectIndex:
    """Rectangles of one layer in square buckets, for point queries."""

    def __init__(self, rects, bucket):
        self.rects = rects
        self.bucket = bucket
        self.table = collections.defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(rects):
            for i in range(x0 // bucket, x1 // bucket + 1):
                for j in range(y0 // bucket, y1 // bucket + 1):
                    self.table[(i, j)].append(index)

    def containing(self, x, y):
        found = []
        for index in self.table.get((x // self.bucket, y // self.bucket), ()):
            x0, y0, x1, y1 = self.rects[index]
            if x0 <= x <= x1 and y0 <= y <= y1:
                found.append(index)
        return found


def merge_collinear(rects):
    """Joins straps that overlap or abut along their length and share their cross section."""
    groups = collections.defaultdict(list)
    for x0, y0, x1, y1 in set(rects):
        if x1 - x0 >= y1 - y0:
            groups[("horizontal", y0, y1)].append((x0, x1))
        else:
            groups[("vertical", x0, x1)].append((y0, y1))
    merged = []
    for (direction, low, high), spans in groups.items():
        spans.sort()
        joined = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], end)
            else:
                joined.append([start, end])
        for start, end in joined:
            merged.append((start, low, end, high) if direction == "horizontal" else (low, start, high, end))
    return merged


def layer_shapes(geometry):
    """Per routing layer, the wires and pins, plus any via enclosure that reaches outside them."""
    shapes = {}
    bucket = 5 * geometry["units"]
    for layer in geometry["pitch"]:
        rects = merge_collinear(geometry["rects"].get(layer, []))
        index = RectIndex(rects, bucket)
        loose = []
        for x0, y0, x1, y1 in set(geometry["enclosures"].get(layer, [])):
            if not any(rects[i][0] <= x0 and rects[i][1] <= y0 and x1 <= rects[i][2] and y1 <= rects[i][3]
                       for i in index.containing(x0, y0)):
                loose.append((x0, y0, x1, y1))
        shapes[layer] = RectIndex(rects + merge_collinear(loose), bucket)
    return shapes


def effective_cuts(classes, x0, y0, x1, y1):
    """Cuts that one cut shape stands for, by the cut layer's cut classes."""
    width, height = x1 - x0, y1 - y0
    for class_width, length_valid, length, cuts_valid, cuts in classes:
        if not cuts_valid:
            continue
        if width == class_width and (not length_valid or height == length):
            return cuts
        if height == class_width and (not length_valid or width == length):
            return cuts
    return 1


class Grid:
    """The analysis's resistor network, rebuilt from its segment list and the net's geometry."""

    def __init__(self, nodes, segments, geometry, ohms):
        self.units = geometry["units"]
        self.layers = geometry["layers"]
        self.ohms = ohms
        self.pitch = geometry["pitch"]
        self.keys = [None] * len(nodes)
        for key, node in nodes.items():
            self.keys[node] = key
        self.segments = segments
        self.resistance = [0.0] * len(segments)
        self.notes = []

        # The analysis merges nodes of a layer that lie within half of ten routing pitches, or of 10 um
        # if that is less.
        self.node_pitch = {layer: min(10 * self.units, 10 * max(1, pitch)) for layer, pitch in geometry["pitch"].items()}
        for layer in {key[0] for key in self.keys}:
            if layer not in self.node_pitch or layer not in ohms:
                raise InputError(f"segments on {layer}, which the geometry or the resistance list lacks")

        self.shapes = layer_shapes(geometry)
        self.size_wires()
        self.count_cuts(geometry)

    def cut_layer(self, bottom):
        return self.layers[self.layers.index(bottom) + 1]

    def bottom_layer(self, layer0, layer1):
        return layer0 if self.layers.index(layer0) < self.layers.index(layer1) else layer1

    def size_wires(self):
        """Wire segments take their width across the shape that holds them, as the analysis does."""
        outside = collections.Counter()
        for index, (node0, node1, current) in enumerate(self.segments):
            layer, x0, y0 = self.keys[node0]
            other_layer, x1, y1 = self.keys[node1]
            if layer != other_layer:
                continue
            shapes = self.shapes[layer]
            far_end = shapes.containing(x1, y1)
            owners = [rect for rect in shapes.containing(x0, y0) if rect in far_end]
            length_x, length_y = abs(x1 - x0), abs(y1 - y0)
            if owners:
                rect = shapes.rects[owners[0]]
                width = rect[3] - rect[1] if length_x > length_y else rect[2] - rect[0]
            else:
                outside[layer] += 1
                width = self.pitch[layer] / 2
            self.resistance[index] = self.ohms[layer] * max(length_x, length_y) / width
        for layer, count in sorted(outside.items()):
            self.notes.append(f"{count} segments on {layer} lie in no shape and take half the layer pitch as width")

    def count_cuts(self, geometry):
        """Via segments take the cuts whose nodes the analysis merged into their two ends."""
        bucket = 2 * self.units
        by_layer = collections.defaultdict(lambda: collections.defaultdict(list))
        for node, (layer, x, y) in enumerate(self.keys):
            by_layer[layer][(x // bucket, y // bucket)].append(node)
        node_at = {key: node for node, key in enumerate(self.keys)}
        via_segment = {}
        for index, (node0, node1, current) in enumerate(self.segments):
            if self.keys[node0][0] != self.keys[node1][0]:
                via_segment[(node0, node1)] = index
                via_segment[(node1, node0)] = index

        def nearby(layer, x, y, radius):
            found = []
            for i in range((x - radius) // bucket, (x + radius) // bucket + 1):
                for j in range((y - radius) // bucket, (y + radius) // bucket + 1):
                    for node in by_layer[layer].get((i, j), ()):
                        _, node_x, node_y = self.keys[node]
                        if abs(node_x - x) <= radius and abs(node_y - y) <= radius:
                            found.append(node)
            return found

        def keeper(layer, x, y):
            # Within a shape the analysis keeps nodes shared with another shape first, then nodes on
            # the shape's centre lines, then the rest, each group in x and y order, and every kept
            # node swallows the nodes within half a merge pitch of it.
            if (layer, x, y) in node_at:
                return node_at[(layer, x, y)]
            shapes = self.shapes[layer]
            owners = shapes.containing(x, y)
            best = None
            for node in nearby(layer, x, y, self.node_pitch[layer] // 2):
                _, node_x, node_y = self.keys[node]
                shared = len(shapes.containing(node_x, node_y)) > 1
                centred = any(2 * node_x == shapes.rects[owner][0] + shapes.rects[owner][2]
                              or 2 * node_y == shapes.rects[owner][1] + shapes.rects[owner][3] for owner in owners)
                rank = (0 if shared else 1 if centred else 2, node_x, node_y)
                if best is None or rank < best[0]:
                    best = (rank, node)
            return None if best is None else best[1]

        cuts = collections.Counter()
        moved = 0
        lost = 0
        for bottom, top, x, y, box, cut_rects in geometry["vias"]:
            classes = geometry["cut_classes"].get(self.cut_layer(bottom), [])
            counts = [effective_cuts(classes, *rect) for rect in cut_rects]

            # Small vias are one node pair, large ones a node pair per cut
            if max(box[2] - box[0], box[3] - box[1]) < min(self.node_pitch[bottom], self.node_pitch[top]):
                points = [(x, y, sum(counts))]
            else:
                points = [((x0 + x1) // 2, (y0 + y1) // 2, count) for (x0, y0, x1, y1), count in zip(cut_rects, counts)]

            for point_x, point_y, count in points:
                pair = (keeper(bottom, point_x, point_y), keeper(top, point_x, point_y))
                if pair in via_segment:
                    cuts[via_segment[pair]] += count
                    continue
                near = [via_segment[(low, high)]
                        for low in nearby(bottom, point_x, point_y, self.node_pitch[bottom])
                        for high in nearby(top, point_x, point_y, self.node_pitch[top]) if (low, high) in via_segment]
                if near:
                    cuts[near[0]] += count
                    moved += count
                else:
                    lost += count

        bare = 0
        for index, (node0, node1, current) in enumerate(self.segments):
            layer0, layer1 = self.keys[node0][0], self.keys[node1][0]
            if layer0 == layer1:
                continue
            if not cuts[index]:
                bare += 1
            self.resistance[index] = self.ohms[self.cut_layer(self.bottom_layer(layer0, layer1))] / max(1, cuts[index])
        if moved:
            self.notes.append(f"{moved} via cuts went to a nearby via segment rather than the one their merge order gives")
        if lost:
            self.notes.append(f"{lost} via cuts found no via segment of the analysis")
        if bare:
            self.notes.append(f"{bare} via segments got no cut from the geometry and count as one cut")

    def solve(self, source_boxes):
        """Drop at every node: the least sum of |I| R over any path from a feed node."""
        # With every current running from the feeds to the cells, each node has a path from a feed on
        # which the voltage only falls, and along it the sum of |I| R is the node's drop.
        self.adjacency = [[] for _ in self.keys]
        for index, (node0, node1, current) in enumerate(self.segments):
            self.adjacency[node0].append((node1, index))
            self.adjacency[node1].append((node0, index))

        self.feed_box = {}
        for node, (layer, x, y) in enumerate(self.keys):
            for box, (box_layer, x0, y0, x1, y1) in enumerate(source_boxes):
                if layer == box_layer and x0 <= x <= x1 and y0 <= y <= y1:
                    self.feed_box[node] = box
        if not self.feed_box:
            raise InputError("no node of the segment file lies in a feed box")

        drop = [math.inf] * len(self.keys)
        origin = [None] * len(self.keys)
        queue = []
        for node in self.feed_box:
            drop[node] = 0.0
            origin[node] = node
            queue.append((0.0, node))
        heapq.heapify(queue)
        while queue:
            distance, node = heapq.heappop(queue)
            if distance > drop[node]:
                continue
            for other, index in self.adjacency[node]:
                candidate = distance + self.segments[index][2] * self.resistance[index]
                if candidate < drop[other]:
                    drop[other] = candidate
                    origin[other] = origin[node]
                    heapq.heappush(queue, (candidate, other))
        self.drop = drop
        self.origin = origin

    def row_of(self, index):
        node0, node1, _ = self.segments[index]
        layer0, layer1 = self.keys[node0][0], self.keys[node1][0]
        name = layer0 if layer0 == layer1 else self.cut_layer(self.bottom_layer(layer0, layer1))
        if name in OWN_ROWS:
            return name
        return "M1 and M2 rails" if name in RAIL_ROWS else "M5 to M2 stack"

    def split(self, target):
        """Drop at a node by row, with the current traced back to the feeds in proportion at every junction."""
        if math.isinf(self.drop[target]):
            raise InputError(f"node {self.keys[target]} has no path to a feed")
        drop = self.drop
        cone = {target}
        stack = [target]
        while stack:
            node = stack.pop()
            for other, index in self.adjacency[node]:
                if drop[other] < drop[node] and other not in cone:
                    cone.add(other)
                    stack.append(other)

        rows = {}
        feeds = {}
        for node in sorted(cone, key=drop.__getitem__):
            inflow = [(other, index) for other, index in self.adjacency[node] if drop[other] < drop[node]]
            if not inflow:
                if drop[node] > 0:
                    raise InputError(f"node {self.keys[node]} has a drop but no current in")
                rows[node] = collections.Counter()
                feeds[node] = collections.Counter({self.feed_box[self.origin[node]]: 1.0})
                continue
            total = sum(self.segments[index][2] for _, index in inflow)
            node_rows = collections.Counter()
            node_feeds = collections.Counter()
            for other, index in inflow:
                share = self.segments[index][2] / total if total > 0 else 1 / len(inflow)
                for row, value in rows[other].items():
                    node_rows[row] += share * value
                for box, value in feeds[other].items():
                    node_feeds[box] += share * value
                node_rows[self.row_of(index)] += share * self.segments[index][2] * self.resistance[index]
            rows[node] = node_rows
            feeds[node] = node_feeds
        return rows[target], feeds[target]


def group_bumps(boxes, units):
    """Feed boxes in one strap column less than 10 um apart belong to one bump, named by its middle box."""
    columns = collections.defaultdict(list)
    for box, (layer, x0, y0, x1, y1) in enumerate(boxes):
        columns[(x0 + x1) // 2].append(((y0 + y1) // 2, box))
    bumps = []
    for x, column in columns.items():
        column.sort()
        groups = [[column[0]]]
        for y, box in column[1:]:
            if y - groups[-1][-1][0] > 10 * units:
                groups.append([])
            groups[-1].append((y, box))
        for group in groups:
            bumps.append(((x, group[len(group) // 2][0]), [box for _, box in group]))
    return bumps


def rail_nodes(grid, layer):
    rails = collections.defaultdict(list)
    for node, (node_layer, x, y) in enumerate(grid.keys):
        if node_layer == layer:
            rails[y].append((x, node))
    for rail in rails.values():
        rail.sort()
    return rails


def node_on_rail(rails, x, y, reach):
    rail = rails.get(y)
    if not rail:
        return None
    low, high = 0, len(rail)
    while low < high:
        middle = (low + high) // 2
        if rail[middle][0] < x:
            low = middle + 1
        else:
            high = middle
    near = [rail[i] for i in (low - 1, low) if 0 <= i < len(rail) and abs(rail[i][0] - x) <= reach]
    return min(near, key=lambda entry: abs(entry[0] - x))[1] if near else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("current", type=pathlib.Path, help="NET.current.csv of the IR analysis")
    parser.add_argument("--voltage", type=pathlib.Path, help="NET.voltage.csv (default: beside the current file)")
    parser.add_argument("--setup", type=pathlib.Path, help="the analysis's NET.tcl (default: beside the current file)")
    parser.add_argument("--odb", type=pathlib.Path, help="the database it read (default: ../layout/final.odb)")
    parser.add_argument("--geometry", type=pathlib.Path, help="a dump by ir_geometry.tcl, instead of running openroad")
    arguments = parser.parse_args()

    stem = arguments.current.name.split(".")[0]
    folder = arguments.current.parent
    voltage_path = arguments.voltage or folder / f"{stem}.voltage.csv"
    setup_path = arguments.setup or folder / f"{stem}.tcl"
    odb_path = arguments.odb or folder.parent / "layout" / "final.odb"

    try:
        inputs = [arguments.current, voltage_path, setup_path, arguments.geometry or odb_path]
        for path in inputs:
            if not path.is_file():
                raise InputError(f"missing file {path}")
        setup = read_setup(setup_path)
        if arguments.geometry:
            geometry = read_geometry(arguments.geometry)
        else:
            with tempfile.TemporaryDirectory() as folder_for_dump:
                geometry = read_geometry(dump_geometry(odb_path, setup["net"], folder_for_dump))
        units = geometry["units"]
        nodes, segments = read_currents(arguments.current, units)
        terminals = read_voltages(voltage_path, units)

        grid = Grid(nodes, segments, geometry, setup["ohms"])
        grid.solve(setup["sources"])

        # Cell terminals against the analysis's own voltages
        ground = sum(terminal[5] for terminal in terminals) / len(terminals) < setup["volts"] / 2
        supply = 0.0 if ground else setup["volts"]
        rails = rail_nodes(grid, "M1")
        reach = grid.node_pitch["M1"] // 2
        located = []
        largest_difference = 0.0
        for instance, terminal, layer, x, y, voltage in terminals:
            node = node_on_rail(rails, x, y, reach) if layer == "M1" else None
            if node is None:
                continue
            analysis_drop = abs(voltage - supply)
            located.append((analysis_drop, f"{instance}/{terminal}", x, y, node))
            largest_difference = max(largest_difference, abs(grid.drop[node] - analysis_drop))
        worst_drop = max(abs(terminal[5] - supply) for terminal in terminals)
        worst = max(located, default=None)
        if worst is None or worst[0] < worst_drop:
            raise InputError(f"the worst terminal of {voltage_path} ({1e3 * worst_drop:.2f} mV) is on no M1 rail node")

        # A terminal under the nearest bump that has cells beneath it
        bumps = group_bumps(setup["sources"], units)
        under_bump = None
        for (x, y), boxes in sorted(bumps, key=lambda bump: math.dist(bump[0], worst[2:4])):
            candidates = [entry for entry in located if math.dist(entry[2:4], (x, y)) <= BUMP_REACH * units]
            if candidates:
                under_bump = min(candidates, key=lambda entry: math.dist(entry[2:4], (x, y)))
                break
        if under_bump is None:
            raise InputError(f"no cell terminal lies within {BUMP_REACH} um of a bump's middle feed point")
        bump_of_box = {box: centre for centre, boxes in bumps for box in boxes}

        print(f"{setup['net']}: {len(segments)} segments, {len(grid.feed_box)} feed nodes under {len(bumps)} bumps, "
              f"supply {setup['volts']:.3f} V")
        print(f"{len(located)} of {len(terminals)} terminals are on M1 rails (the rest are macro pins); "
              f"largest difference from the analysis {1e3 * largest_difference:.3f} mV")

        columns = []
        failed = []
        for title, (analysis_drop, name, x, y, node) in (("worst terminal", worst), ("under a bump", under_bump)):
            rebuilt = grid.drop[node]
            error = (rebuilt - analysis_drop) / analysis_drop if analysis_drop else 0.0
            rows, feeds = grid.split(node)
            by_bump = collections.Counter()
            for box, share in feeds.items():
                by_bump[bump_of_box[box]] += share
            traced = ", ".join(f"{100 * share:.0f} % from the bump fed at ({bx / units:.2f}, {by / units:.2f})"
                               for (bx, by), share in by_bump.most_common(3) if share >= 0.05)
            print(f"{title}: {name} at ({x / units:.3f}, {y / units:.3f}) um, analysis {1e3 * analysis_drop:.3f} mV, "
                  f"rebuilt {1e3 * rebuilt:.3f} mV ({100 * error:+.2f} %), split sums to {1e3 * sum(rows.values()):.3f} mV; "
                  f"current {traced}")
            if title == "worst terminal" and abs(error) > AGREEMENT_LIMIT:
                failed.append(f"the rebuilt drop at the worst terminal is {100 * error:+.1f} % from {voltage_path}")
            columns.append(rows)

        print()
        print(f"{'drop (mV)':<18}{'worst':>8}{'bump':>8}")
        for row in ROWS:
            print(f"{row:<18}{1e3 * columns[0][row]:>8.2f}{1e3 * columns[1][row]:>8.2f}")
        print(f"{'total':<18}{1e3 * sum(columns[0].values()):>8.2f}{1e3 * sum(columns[1].values()):>8.2f}")
        for note in grid.notes:
            print(f"note: {note}")
        if failed:
            raise InputError("; ".join(failed))
    except InputError as error:
        print(f"ir_layers: FAIL: {error}")
        return 1
    print("ir_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
