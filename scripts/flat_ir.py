#!/usr/bin/env python3
"""Static drop of the whole die's supply grid, the top and its four slices flat."""

import argparse
import csv
import json
import re
import struct
import sys
import time
import tomllib
import zlib
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Technology and cells

class Tech:
    """Layer order, sheet and cut resistances and fixed vias of the technology LEF."""

    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        self.order = []
        self.kind = {}
        self.sheet = {}
        self.cut = {}
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            self.order.append(name)
            self.kind[name] = kind.group(1)
            if kind.group(1) == "ROUTING":
                value = re.search(r"\bRESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body)
                if value:
                    self.sheet[name] = float(value.group(1))
            else:
                value = re.search(r"\bRESISTANCE\s+([\d.eE+-]+)", body)
                if value:
                    self.cut[name] = float(value.group(1))
        self.index = {name: position for position, name in enumerate(self.order)}
        self.vias = {}
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            groups = [(layer, len(re.findall(r"RECT", rects)))
                      for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;([^L]*)", body)]
            via = self.via_from_cuts(name, groups)
            if via:
                self.vias[name] = via

    def via_from_cuts(self, name, groups):
        """A via from (layer, rectangle count) pairs: cuts on its cut layer, metal on two others."""
        cuts = sum(count for layer, count in groups if self.kind.get(layer) == "CUT")
        cut_layers = {layer for layer, _ in groups if self.kind.get(layer) == "CUT"}
        routing = sorted({layer for layer, _ in groups if self.kind.get(layer) == "ROUTING"}, key=self.index.get)
        if len(cut_layers) != 1 or len(routing) != 2 or not cuts:
            return None
        return self.via(name, routing[0], cut_layers.pop(), routing[1], cuts)

    def via(self, name, bottom, cut_layer, top, cuts):
        if cut_layer not in self.cut:
            fail(f"the technology LEF gives no resistance for {cut_layer} (via {name})")
        return bottom, top, self.cut[cut_layer] / cuts

    def ohms_per_square(self, layer):
        if layer not in self.sheet:
            fail(f"the technology LEF gives no sheet resistance for {layer}")
        return self.sheet[layer]


def read_cell_lefs(paths):
    """Size of each cell or macro, and the y of its Metal1 VDD and VSS rail pins."""
    cells = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            rails = {}
            for net, pin in re.findall(r"^\s*PIN\s+(VDD|VSS)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                widest = None
                for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;([^L]*)", pin):
                    if layer != "Metal1":
                        continue
                    for x1, y1, x2, y2 in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                        width = abs(float(x2) - float(x1))
                        if widest is None or width > widest[0]:
                            widest = (width, (float(y1) + float(y2)) / 2)
                if widest:
                    rails[net] = widest[1]
            cells[name] = (float(size.group(1)), float(size.group(2)), rails)
    return cells


def read_output_pins(paths):
    """Output pins of each cell or macro."""
    outputs = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            outputs[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b",
                                                                 body, re.S | re.M)
                             if re.search(r"\bDIRECTION\s+OUTPUT\b", pin_body)}
    return outputs


# DEF

class Def:
    """Die, vias, components and supply wiring of one DEF, in its own coordinates."""

    def __init__(self, path, tech):
        self.path = path
        if not Path(path).is_file():
            fail(f"{path} is missing")
        text = Path(path).read_text()
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        self.name = design.group(1) if design else Path(path).stem
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            fail(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        x1, y1, x2, y2 = (int(value) for value in die.groups())
        if (x1, y1) != (0, 0):
            fail(f"{path}: the die does not start at the origin")
        self.width, self.height = x2, y2

        self.vias = dict(tech.vias)
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", self.section(text, "VIAS"), re.S | re.M):
            rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if rule:
                rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                self.vias[name] = tech.via(name, rule.group(1), rule.group(2), rule.group(3), cuts)
                continue
            groups = [(layer, 1) for layer in re.findall(r"\+\s*RECT\s+(\S+)", body)]
            via = tech.via_from_cuts(name, groups)
            if not via:
                fail(f"{path}: via {name} is not understood")
            self.vias[name] = via

        self.components = []
        placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        for name, cell, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", self.section(text, "COMPONENTS"),
                                           re.S | re.M):
            found = placement.search(body)
            if found:
                self.components.append((unescape(name), cell, int(found.group(2)), int(found.group(3)),
                                        found.group(4)))

        self.wires = []
        self.via_sites = []
        for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", self.section(text, "SPECIALNETS"), re.S | re.M):
            if net in NETS:
                self.read_special(net, body)

        # pins on clock nets, for the clock cells near a hot spot
        self.clock_pins = []
        clock_net = re.compile(r"^\s*-\s+\S+((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*\+\s*USE\s+CLOCK\b", re.M)
        for found in clock_net.finditer(self.section(text, "NETS")):
            self.clock_pins += [(unescape(inst), pin) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(1)) if inst != "PIN"]

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return found.group(1) if found else ""

    def read_special(self, net, body):
        for segment in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", body)[1:]:
            segment = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP)\b", segment)[0]
            if "POLYGON" in segment or "RECT" in segment:
                fail(f"{self.path}: special wiring of {net} with shapes this reader does not take")
            found = re.match(r"\s*(\S+)\s+(\d+)", segment)
            if not found:
                fail(f"{self.path}: special wiring of {net} not understood: {segment.strip()[:80]}")
            layer, width = found.group(1), int(found.group(2))
            rest = re.sub(r"\+\s*(?:SHAPE|STYLE|MASK)\s+\S+", " ", segment[found.end():])
            previous = None
            for token in re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|\S+", rest):
                if token.startswith("("):
                    values = token[1:-1].split()
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None and width > 0 and (x, y) != previous:
                        if previous[0] != x and previous[1] != y:
                            fail(f"{self.path}: a diagonal wire of {net} on {layer}")
                        self.wires.append((net, layer, previous, (x, y), width))
                    previous = (x, y)
                else:
                    if token not in self.vias:
                        fail(f"{self.path}: via {token} of {net} is defined nowhere")
                    if previous is None:
                        fail(f"{self.path}: via {token} of {net} has no place")
                    self.via_sites.append((net, token, previous[0], previous[1]))


def orient_point(orient, x, y, width, height):
    """A point of a block of the given size, after the block's DEF orientation."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    fail(f"orientation {orient} is not handled")


# Grid of one net

class Grid:
    """Wires, vias, loads and feeds of one net, in die coordinates (dbu)."""

    def __init__(self, net, tech, dbu):
        self.net = net
        self.tech = tech
        self.dbu = dbu
        self.wires = []
        self.vias = []
        self.cells = []
        self.macros = []
        self.feeds = []

    def add_wire(self, layer, start, end, width, owner):
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            self.wires.append((layer, True, y1, min(x1, x2), max(x1, x2), width, owner))
        else:
            self.wires.append((layer, False, x1, min(y1, y2), max(y1, y2), width, owner))

    def merged_wires(self):
        """Collinear overlapping pieces of one layer are one piece of metal."""
        merged = {}
        for layer, horizontal, centre, low, high, width, owner in self.wires:
            merged.setdefault((layer, horizontal, centre), []).append((low, high, width, owner))
        wires = []
        for (layer, horizontal, centre), pieces in merged.items():
            pieces.sort()
            low, high, width, owner = pieces[0]
            owners = {owner}
            for piece in pieces[1:] + [None]:
                if piece is not None and piece[0] <= high:
                    high = max(high, piece[1])
                    width = max(width, piece[2])
                    owners.add(piece[3])
                    continue
                wires.append((layer, horizontal, centre, low, high, width, frozenset(owners)))
                if piece is not None:
                    low, high, width, owner = piece
                    owners = {owner}
        return wires

    def build(self, label):
        tech = self.tech
        wires = self.merged_wires()
        self.merged = wires

        points = {}
        layers = []
        places = []

        def point(layer, x, y):
            key = (layer, x, y)
            if key not in points:
                points[key] = len(layers)
                layers.append(layer)
                places.append((x, y))
            return points[key]

        via_edges = []
        ends = {}
        for bottom_layer, top_layer, x, y, ohms in self.vias:
            bottom = point(bottom_layer, x, y)
            top = point(top_layer, x, y)
            via_edges.append((bottom, top, 1.0 / ohms))
            ends[bottom] = ends.get(bottom, 0) | 1
            ends[top] = ends.get(top, 0) | 2
        cell_points = [point("Metal1", x, y) for _, x, y, _ in self.cells]
        feed_points = [point(layer, x, y) for layer, x, y in self.feeds]

        # same-layer crossings of wires that run across each other
        by_layer = {}
        for position, wire in enumerate(wires):
            by_layer.setdefault(wire[0], ([], []))[0 if wire[1] else 1].append(position)
        for layer, (across, upright) in by_layer.items():
            if not across or not upright:
                continue
            h = np.array([wires[i][2:6] for i in across], dtype=np.int64)
            v = np.array([wires[i][2:6] for i in upright], dtype=np.int64)
            meet_x = (v[None, :, 0] + v[None, :, 3] // 2 >= h[:, None, 1]) & \
                     (v[None, :, 0] - v[None, :, 3] // 2 <= h[:, None, 2])
            meet_y = (h[:, None, 0] + h[:, None, 3] // 2 >= v[None, :, 1]) & \
                     (h[:, None, 0] - h[:, None, 3] // 2 <= v[None, :, 2])
            for a, b in zip(*np.nonzero(meet_x & meet_y)):
                x = min(max(v[b, 0], h[a, 1]), h[a, 2])
                y = min(max(h[a, 0], v[b, 1]), v[b, 2])
                point(layer, int(x), int(y))

        count = len(layers)
        layer_names = np.array(layers, dtype=object)
        layer_index = np.array([tech.index[layer] for layer in layers])
        xy = np.array(places, dtype=np.int64).reshape(-1, 2)

        # Each wire becomes a chain of resistors between the points that lie
        # on it. Points at one place along a wire are one node.
        parent = list(range(count))

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        on_wire = np.zeros(count, dtype=bool)
        chain = []
        for layer, groups in by_layer.items():
            members = np.nonzero(layer_index == tech.index[layer])[0]
            if not len(members):
                continue
            rho = tech.ohms_per_square(layer)
            for horizontal, group in zip((True, False), groups):
                axis, other = (0, 1) if horizontal else (1, 0)
                order = members[np.argsort(xy[members, other], kind="stable")]
                keys = xy[order, other]
                for position in group:
                    _, _, centre, low, high, width, _ = wires[position]
                    first = np.searchsorted(keys, centre - width // 2, side="left")
                    last = np.searchsorted(keys, centre + (width - width // 2), side="right")
                    candidates = order[first:last]
                    along = xy[candidates, axis]
                    candidates = candidates[(along >= low) & (along <= high)]
                    if not len(candidates):
                        continue
                    on_wire[candidates] = True
                    along = xy[candidates, axis]
                    sort = np.argsort(along, kind="stable")
                    candidates, along = candidates[sort], along[sort]
                    for step, a, b in zip(np.diff(along), candidates[:-1], candidates[1:]):
                        if step == 0:
                            root_a, root_b = find(int(a)), find(int(b))
                            if root_a != root_b:
                                parent[max(root_a, root_b)] = min(root_a, root_b)
                        else:
                            chain.append((a, b, width / (rho * step)))

        lost = [index for index, node in enumerate(feed_points) if not on_wire[node]]
        if lost:
            layer, x, y = self.feeds[lost[0]]
            fail(f"{label}: {len(lost)} feed points lie on no wire of {self.net}, first "
                 f"({x / self.dbu:.2f}, {y / self.dbu:.2f}) on {layer}")
        lost = [index for index, node in enumerate(cell_points) if not on_wire[node]]
        if lost:
            name, x, y, _ = self.cells[lost[0]]
            fail(f"{label}: {len(lost)} cells find no {self.net} rail, first {name} at "
                 f"({x / self.dbu:.2f}, {y / self.dbu:.2f})")

        # A macro draws its current through the via ends inside it that land
        # on nothing else: its own supply pins, which the grid does not hold
        pins = np.array([node for node, side in ends.items() if side == 1 and not on_wire[node]], dtype=np.int64)
        macro_pins = []
        for name, box, _ in self.macros:
            x1, y1, x2, y2 = box
            inside = pins[(xy[pins, 0] >= x1) & (xy[pins, 0] <= x2) & (xy[pins, 1] >= y1) & (xy[pins, 1] <= y2)]
            if not len(inside):
                fail(f"{label}: macro {name} has no via onto its {self.net} pins")
            macro_pins.append(inside)

        roots = np.array([find(node) for node in range(count)])
        _, node_of = np.unique(roots, return_inverse=True)
        nodes = int(node_of.max()) + 1
        edges = np.array(chain + via_edges, dtype=float).reshape(-1, 3)
        u = node_of[edges[:, 0].astype(np.int64)]
        v = node_of[edges[:, 1].astype(np.int64)]
        keep = u != v
        self.u, self.v, self.g = u[keep], v[keep], edges[keep, 2]

        load = np.zeros(nodes)
        for (_, _, _, amps), node in zip(self.cells, cell_points):
            load[node_of[node]] += amps
        for (_, _, amps), inside in zip(self.macros, macro_pins):
            np.add.at(load, node_of[inside], amps / len(inside))

        self.nodes = nodes
        self.node_of = node_of
        self.xy = xy
        self.layer_names = layer_names
        self.load = load
        self.cell_nodes = node_of[np.array(cell_points, dtype=np.int64)] if cell_points else np.zeros(0, int)
        self.macro_nodes = [node_of[inside] for inside in macro_pins]
        self.feed_nodes = node_of[np.array(feed_points, dtype=np.int64)] if feed_points else np.zeros(0, int)

    def solve(self, label, held=None, tolerance=1e-10, max_iterations=50000):
        """Drop of every node from its feeds, or from the nodes given as held."""
        started = time.time()
        self.build(label)
        nodes, u, v, g, load = self.nodes, self.u, self.v, self.g, self.load
        fixed = np.zeros(nodes, dtype=bool)
        if held is None:
            fixed[self.feed_nodes] = True
        else:
            first = self.first_points()
            fixed[np.isin(self.layer_names[first], [held])] = True
        if not fixed.any():
            fail(f"{label}: no feed on {self.net}")

        # nodes that no path joins to a feed may carry no current
        group = np.arange(nodes)
        while True:
            before = group.copy()
            low = np.minimum(group[u], group[v])
            np.minimum.at(group, u, low)
            np.minimum.at(group, v, low)
            group = group[group[group]]
            if np.array_equal(before, group):
                break
        fed = np.isin(group, np.unique(group[fixed]))
        stranded = ~fed & (load > 0)
        if stranded.any():
            worst = np.nonzero(stranded)[0][np.argmax(load[stranded])]
            x, y = self.xy[self.first_points()[worst]] / self.dbu
            fail(f"{label}: {load[stranded].sum() * 1e3:.3f} mA of load on {stranded.sum()} nodes of {self.net} "
                 f"is joined to no feed, the most near ({x:.2f}, {y:.2f})")

        # conjugate gradients on the free nodes, Jacobi preconditioned
        free = fed & ~fixed
        index = -np.ones(nodes, dtype=np.int64)
        size = int(free.sum())
        index[free] = np.arange(size)
        iu, iv = index[u], index[v]
        diagonal = np.bincount(iu[iu >= 0], weights=g[iu >= 0], minlength=size) + \
            np.bincount(iv[iv >= 0], weights=g[iv >= 0], minlength=size)
        both = (iu >= 0) & (iv >= 0)
        bu, bv, bg = iu[both], iv[both], g[both]

        def apply(x):
            return diagonal * x - np.bincount(bu, weights=bg * x[bv], minlength=size) \
                - np.bincount(bv, weights=bg * x[bu], minlength=size)

        b = load[free]
        x = np.zeros(size)
        r = b.copy()
        z = r / diagonal
        p = z.copy()
        rz = r @ z
        target = tolerance * np.linalg.norm(b)
        iterations = 0
        while np.linalg.norm(r) > target:
            if iterations >= max_iterations:
                fail(f"{label}: the solve of {self.net} did not converge in {max_iterations} iterations "
                     f"(residual {np.linalg.norm(r) / np.linalg.norm(b):.1e})")
            ap = apply(p)
            alpha = rz / (p @ ap)
            x += alpha * p
            r -= alpha * ap
            z = r / diagonal
            rz, rz_before = r @ z, rz
            p = z + (rz / rz_before) * p
            iterations += 1

        drop = np.zeros(nodes)
        drop[free] = x

        # every ampere drawn must come in through the held nodes
        inflow = np.bincount(u, weights=g * (drop[u] - drop[v]), minlength=nodes) + \
            np.bincount(v, weights=g * (drop[v] - drop[u]), minlength=nodes)
        supplied = -inflow[fixed].sum()
        if abs(supplied - load.sum()) > 1e-6 * load.sum():
            fail(f"{label}: the feeds give {supplied * 1e3:.4f} mA of {self.net} for {load.sum() * 1e3:.4f} mA drawn")

        self.drop = drop
        self.feed_amps = -inflow[self.feed_nodes]
        self.iterations = iterations
        self.seconds = time.time() - started
        print(f"{label} {self.net}: {nodes} nodes, {len(g)} resistors, {load.sum() * 1e3:.2f} mA, "
              f"{iterations} iterations, {self.seconds:.1f} s")
        return drop

    def first_points(self):
        """One point of each node, for its place and layer."""
        first = np.zeros(self.nodes, dtype=np.int64)
        first[self.node_of[::-1]] = np.arange(len(self.node_of))[::-1]
        return first

    def nodes_table(self):
        first = self.first_points()
        return self.xy[first, 0] / self.dbu, self.xy[first, 1] / self.dbu, self.layer_names[first], self.drop

    def cell_drops(self):
        return self.drop[self.cell_nodes]

    def macro_drops(self):
        return np.array([self.drop[nodes].max() for nodes in self.macro_nodes])


# The die: levels, loads and feeds

def place_levels(top, block):
    """The top in its own frame, then each slice at its instance's place and orientation."""
    levels = [("evb_top", top, lambda x, y: (x, y))]
    placed = {name: (x, y, orient) for name, cell, x, y, orient in top.components if cell == "evb_slice"}
    if sorted(placed) != list(SLICES):
        fail(f"the top DEF places the slices {sorted(placed)}, not {', '.join(SLICES)}")
    for name in SLICES:
        x0, y0, orient = placed[name]

        def move(x, y, x0=x0, y0=y0, orient=orient):
            px, py = orient_point(orient, x, y, block.width, block.height)
            return x0 + px, y0 + py
        levels.append((name, block, move))
    return levels, placed


def read_power(path, factor, supply, level=None):
    """Current of each instance in amperes, by level, from a power table (CSV, or TSV of one level)."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    amps = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t" if path.endswith(".tsv") else ",")
        for row in rows:
            # a few cells, such as antenna diodes, read a little below zero
            watts = max(float(row["total_w"]), 0.0)
            amps.setdefault(row.get("level", level), {})[unescape(row["instance"])] = watts * factor / supply
    return amps


def load_levels(grids, tech, cells, levels, amps, block_names):
    """Wires, vias, cell and macro loads of every level into the nets' grids."""
    for level, design, move in levels:
        owner = level
        for net, layer, start, end, width in design.wires:
            grids[net].add_wire(layer, move(*start), move(*end), width, owner)
        for net, name, x, y in design.via_sites:
            bottom, top_layer, ohms = design.vias[name]
            grids[net].vias.append((bottom, top_layer, *move(x, y), ohms))

        table = dict(amps.get(level, {}))
        if level != "evb_top":
            # the slice's drive of the top's wires is drawn inside the slice
            extra = amps.get("evb_top", {}).get(level, 0.0)
            own = sum(table.values())
            if own > 0:
                table = {name: value * (1 + extra / own) for name, value in table.items()}
        found = set()
        dbu = design.dbu
        for name, cell, x, y, orient in design.components:
            current = table.get(name, 0.0)
            if name in table:
                found.add(name)
            if current <= 0 or cell in block_names:
                continue
            if cell not in cells:
                fail(f"{level}: no LEF for {cell} of {name}")
            width, height, rails = cells[cell]
            w, h = round(width * dbu), round(height * dbu)
            if cell.startswith("RM_"):
                corners = [orient_point(orient, cx, cy, w, h) for cx, cy in ((0, 0), (w, h))]
                placed = [move(x + cx, y + cy) for cx, cy in corners]
                box = (min(p[0] for p in placed), min(p[1] for p in placed),
                       max(p[0] for p in placed), max(p[1] for p in placed))
                for net in NETS:
                    grids[net].macros.append((f"{level}/{name}", box, current))
                continue
            for net in NETS:
                if net not in rails:
                    fail(f"{level}: {cell} has no Metal1 {net} pin in its LEF")
                px, py = orient_point(orient, w // 2, round(rails[net] * dbu), w, h)
                grids[net].cells.append((f"{level}/{name}", *move(x + px, y + py), current))
        missing = [name for name, value in table.items() if value > 0 and name not in found and name not in SLICES]
        if missing:
            fail(f"{level}: {len(missing)} instances of the power table are not in the DEF, first {missing[0]}")


def read_feeds(path, dbu):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    sources = tomllib.loads(Path(path).read_text()).get("sources", {})
    feeds = {}
    for net in NETS:
        feeds[net] = [(layer, round(x * dbu), round(y * dbu)) for layer, x, y in sources.get(net, [])]
        if not feeds[net]:
            fail(f"{path}: no feed points for {net}")
    return feeds


# Pictures

FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100110010001000011111", "3": "11110000010000101110000010000111110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", " ": "0" * 35,
    "m": "00000000001101010101101011000110001", "V": "10001100011000110001100010101000100",
    "D": "11100100101000110001100011001011100", "S": "01111100001000001110000010000111110",
}


def draw_text(image, text, x, y, colour, scale=2):
    for character in text:
        glyph = FONT.get(character, FONT[" "])
        for position, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(position, 5)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def colour_scale(values):
    stops = np.array([[48, 18, 59], [70, 107, 227], [40, 188, 235], [50, 242, 152],
                      [164, 252, 60], [237, 208, 58], [251, 128, 34], [210, 50, 7], [122, 4, 3]], dtype=float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    share = (position - low)[..., None]
    return (stops[low] * (1 - share) + stops[low + 1] * share).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def draw_map(path, grids, die, boxes, dbu, pixel_um=4.0):
    """The worst drop in each pixel of each net, side by side on one colour scale."""
    die_w, die_h = die[0] / dbu, die[1] / dbu
    columns, rows = int(die_w / pixel_um) + 1, int(die_h / pixel_um) + 1
    top_margin, side = 40, 20
    scale_width = 160
    image = np.full((rows + top_margin + side, 2 * (columns + side) + side + scale_width, 3), 255, dtype=np.uint8)
    most = max(grids[net].drop.max() for net in NETS) or 1.0
    for panel, net in enumerate(NETS):
        x, y, _, drop = grids[net].nodes_table()
        field = np.full((rows, columns), -1.0)
        column = np.clip((x / pixel_um).astype(int), 0, columns - 1)
        row = np.clip(((die_h - y) / pixel_um).astype(int), 0, rows - 1)
        np.maximum.at(field, (row, column), drop)
        for _ in range(12):
            empty = field < 0
            if not empty.any():
                break
            grown = field.copy()
            grown[1:, :] = np.maximum(grown[1:, :], field[:-1, :])
            grown[:-1, :] = np.maximum(grown[:-1, :], field[1:, :])
            grown[:, 1:] = np.maximum(grown[:, 1:], field[:, :-1])
            grown[:, :-1] = np.maximum(grown[:, :-1], field[:, 1:])
            field = np.where(empty, grown, field)
        picture = colour_scale(field / most)
        picture[field < 0] = 235
        for x1, y1, x2, y2 in [(0, 0, die[0], die[1])] + boxes:
            c1, c2 = int(x1 / dbu / pixel_um), min(int(x2 / dbu / pixel_um), columns - 1)
            r1, r2 = int((die_h - y2 / dbu) / pixel_um), min(int((die_h - y1 / dbu) / pixel_um), rows - 1)
            picture[r1:r2 + 1, [c1, c2]] = 0
            picture[[r1, r2], c1:c2 + 1] = 0
        left = side + panel * (columns + side)
        image[top_margin:top_margin + rows, left:left + columns] = picture
        draw_text(image, f"{net} {grids[net].drop.max() * 1e3:.2f} mV", left, 12, (0, 0, 0))

    # colour scale with its two ends in mV
    left = 2 * (columns + side) + side
    bar = colour_scale(np.linspace(1, 0, rows))[:, None, :]
    image[top_margin:top_margin + rows, left:left + 24] = bar
    draw_text(image, f"{most * 1e3:.2f} mV", left + 30, top_margin, (0, 0, 0))
    draw_text(image, "0 mV", left + 30, top_margin + rows - 14, (0, 0, 0))
    write_png(path, image)


# Hot spots

def hot_spots(grid, floor, apart_um):
    """Nodes at or above the floor with no higher node of their net closer than apart_um."""
    x, y, _, drop = grid.nodes_table()
    above = np.nonzero(drop >= floor)[0]
    above = above[np.argsort(-drop[above], kind="stable")]
    px, py = x[above], y[above]
    keys = np.stack([np.floor(px / apart_um), np.floor(py / apart_um)], axis=1).astype(np.int64)
    buckets = {}
    for position, key in enumerate(map(tuple, keys)):
        buckets.setdefault(key, []).append(position)
    buckets = {key: np.array(members) for key, members in buckets.items()}

    # a node ranked earlier is at least as high, so it wins a tie too
    kept = []
    for (bx, by), members in buckets.items():
        around = np.concatenate([buckets[(bx + dx, by + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                                 if (bx + dx, by + dy) in buckets])
        close = (px[members, None] - px[None, around]) ** 2 + (py[members, None] - py[None, around]) ** 2 \
            < apart_um ** 2
        beaten = (close & (around[None, :] < members[:, None])).any(axis=1)
        kept.extend(members[~beaten])
    return above[np.sort(np.array(kept, dtype=np.int64))]


def region(x, y, placed, block, dbu):
    """Level of a point of the die, and the point in that level's own frame (um)."""
    for name, (x0, y0, orient) in placed.items():
        if x0 <= x * dbu <= x0 + block.width and y0 <= y * dbu <= y0 + block.height:
            lx, ly = orient_point(orient, x * dbu - x0, y * dbu - y0, block.width, block.height)
            return name, lx / dbu, ly / dbu
    return "evb_top", x, y


def describe_spots(grids, spots, placed, top, block, clock_cells, near_um):
    """Place, level, nearest strap, SRAM and clock cells of each hot spot."""
    dbu = top.dbu
    loads = grids["VDD"].cells
    load_x = np.array([cell[1] for cell in loads], dtype=float) / dbu
    load_y = np.array([cell[2] for cell in loads], dtype=float) / dbu
    load_amps = np.array([cell[3] for cell in loads], dtype=float)
    clocked = np.array([cell[0] in clock_cells for cell in loads], dtype=bool)
    macros = [(name, np.array(box, dtype=float) / dbu) for name, box, _ in grids["VDD"].macros]

    rows = []
    for net in NETS:
        grid = grids[net]
        x, y, layer, drop = grid.nodes_table()
        straps = np.array([(centre, low, high) for wire_layer, horizontal, centre, low, high, _, _ in grid.merged
                           if wire_layer == "TopMetal1" and not horizontal], dtype=float).reshape(-1, 3) / dbu
        on_strap = np.nonzero(layer == "TopMetal1")[0]
        for node in spots[net]:
            sx, sy = float(x[node]), float(y[node])
            level, level_x, level_y = region(sx, sy, placed, block, dbu)
            own = block if level in placed else top
            row = {"net": net, "x_um": sx, "y_um": sy, "layer": str(layer[node]), "drop_mv": drop[node] * 1e3,
                   "level": level, "design": own.name, "level_width_um": own.width / dbu,
                   "level_height_um": own.height / dbu, "level_x_um": level_x, "level_y_um": level_y}

            # the strap of the net nearest the spot, and its own drop there
            across = straps[(straps[:, 1] <= sy) & (straps[:, 2] >= sy)]
            if len(across):
                strap_x = float(across[np.argmin(np.abs(across[:, 0] - sx)), 0])
                along = on_strap[np.abs(x[on_strap] - strap_x) < 1.0 / dbu]
                strap_mv = float(drop[along[np.argmin(np.abs(y[along] - sy))]] * 1e3)
                row.update(strap_x_um=strap_x, strap_um=abs(strap_x - sx), strap_mv=strap_mv,
                           local_mv=row["drop_mv"] - strap_mv)
            else:
                row.update(strap_x_um=float("nan"), strap_um=float("nan"), strap_mv=float("nan"),
                           local_mv=float("nan"))

            # the SRAM the spot lies over, else the nearest one
            sram, sram_um = "", float("inf")
            for name, (x1, y1, x2, y2) in macros:
                gap = float(np.hypot(max(x1 - sx, 0.0, sx - x2), max(y1 - sy, 0.0, sy - y2)))
                if gap < sram_um:
                    sram, sram_um = name, gap
            row.update(over="SRAM" if sram_um == 0 else "logic", sram=sram, sram_um=sram_um)

            near = (load_x - sx) ** 2 + (load_y - sy) ** 2 <= near_um ** 2
            row.update(near_ma=float(load_amps[near].sum() * 1e3), clock_cells=int((near & clocked).sum()),
                       clock_ma=float(load_amps[near & clocked].sum() * 1e3), largest="", largest_ma=0.0)
            if near.any():
                largest = np.nonzero(near)[0][np.argmax(load_amps[near])]
                row.update(largest=loads[largest][0], largest_ma=float(load_amps[largest] * 1e3))
            rows.append(row)
    rows.sort(key=lambda row: -row["drop_mv"])
    return rows


def track_spots(grids, path):
    """The drop now at each place of an earlier hot spot list, on its net and layer."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    tables = {net: grids[net].nodes_table() for net in NETS}
    tracked = []
    with open(path) as table:
        text = table.readlines()
    comments = sum(1 for entry in text if entry.startswith("#"))
    rows = csv.DictReader(entry for entry in text if not entry.startswith("#"))
    for line, row in enumerate(rows, start=2 + comments):
        try:
            net, sx, sy, layer, before = row["net"], float(row["x_um"]), float(row["y_um"]), row["layer"], \
                float(row["drop_mv"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path} line {line} is not understood")
        if net not in tables:
            fail(f"{path} line {line}: no net {net}")
        x, y, layers, drop = tables[net]
        same = np.nonzero(layers == layer)[0]
        if not len(same):
            fail(f"{path} line {line}: {net} has no {layer} now")
        node = same[np.argmin((x[same] - sx) ** 2 + (y[same] - sy) ** 2)]
        tracked.append({"net": net, "x_um": sx, "y_um": sy, "layer": layer, "level": row.get("level", ""),
                        "before_mv": before, "now_mv": float(drop[node] * 1e3),
                        "moved_um": float(np.hypot(x[node] - sx, y[node] - sy))})
    return tracked


def find_clock_cells(levels, outputs):
    """Cells of every level whose output drives a clock net, as level/instance."""
    found = set()
    for level, design, _ in levels:
        masters = {name: cell for name, cell, *_ in design.components}
        for inst, pin in design.clock_pins:
            if pin in outputs.get(masters.get(inst), ()):
                found.add(f"{level}/{inst}")
    return found


SPOT_COLUMNS = ("net", "x_um", "y_um", "layer", "drop_mv", "level", "design", "level_width_um", "level_height_um",
                "level_x_um", "level_y_um", "strap_x_um", "strap_um", "strap_mv", "local_mv", "over", "sram",
                "sram_um", "near_ma", "clock_cells", "clock_ma", "largest", "largest_ma")


def write_spots(path, run, order, rows):
    with open(path, "w", newline="") as table:
        table.write(f"# Hot spots of the flat drop, generated by scripts/flat_ir.py die (run {run}, "
                    f"payload order {order})\n")
        writer = csv.writer(table)
        writer.writerow(("run", "order") + SPOT_COLUMNS)
        for row in rows:
            writer.writerow([run, order] + [(f"{row[key]:.3f}" if key.endswith("_ma") else f"{row[key]:.2f}")
                                            if isinstance(row[key], float) else row[key] for key in SPOT_COLUMNS])


# The die

def solve_order(args, tech, cells, levels, feeds, power, label):
    amps = read_power(power, args.factor, args.supply)
    for level in list(SLICES) + ["evb_top"]:
        if level not in amps:
            fail(f"{power} has no power of {level}")
    grids = {net: Grid(net, tech, levels[0][1].dbu) for net in NETS}
    load_levels(grids, tech, cells, levels, amps, {"evb_slice"})
    for net in NETS:
        grids[net].feeds = feeds[net]
        grids[net].solve(label)
    return grids


def solve_die(args):
    started = time.time()
    tech = Tech(args.tech_lef)
    cells = read_cell_lefs(args.lef)
    top = Def(args.top_def, tech)
    block = Def(args.slice_def, tech)
    if top.dbu != block.dbu:
        fail("the two DEFs have different units")
    levels, placed = place_levels(top, block)
    feeds = read_feeds(args.feeds, top.dbu)

    # Every payload order given is solved, and the one with the higher drop
    # is judged and listed
    orders = [(args.run, args.power)]
    for order in args.other_order:
        name, _, power = order.partition("=")
        if not name or not Path(power).is_file():
            fail(f"--other-order {order}: give NAME=POWER_TABLE of an existing table")
        orders.append((name, power))
    solved = []
    for name, power in orders:
        grids = solve_order(args, tech, cells, levels, feeds, power, name)
        solved.append((max(float(grids[net].drop.max()) for net in NETS), name, grids))
    order_mv = {name: figure * 1e3 for figure, name, _ in solved}
    _, order, grids = max(solved, key=lambda entry: entry[0])

    # the slice straps that the top's straps lie on
    joined = 0
    straps = 0
    for wire in grids["VDD"].merged + grids["VSS"].merged:
        layer, horizontal, _, _, _, _, owners = wire
        if layer == "TopMetal1" and not horizontal and owners & set(SLICES):
            straps += len(owners & set(SLICES))
            if "evb_top" in owners:
                joined += len(owners & set(SLICES))
    if joined != straps:
        fail(f"{args.run}: {straps - joined} of {straps} slice straps have no top strap on them")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    worst = {net: float(grids[net].drop.max()) for net in NETS}
    loss = grids["VDD"].cell_drops() + grids["VSS"].cell_drops()
    if grids["VDD"].macros:
        loss = np.concatenate([loss, grids["VDD"].macro_drops() + grids["VSS"].macro_drops()])
    names = [name for name, *_ in grids["VDD"].cells] + [name for name, *_ in grids["VDD"].macros]
    worst_cell = int(np.argmax(loss))
    judged = max(worst.values())
    verdict = "PASS" if judged * 1e3 <= args.limit_mv else "FAIL"

    lines = [f"flat drop, {args.run}: {args.factor:g} x power, {args.supply:g} V, "
             f"{sum(grids['VDD'].load) * 1e3:.1f} mA drawn"]
    if len(orders) > 1:
        lines.append("  payload orders, worst drop of either net: " +
                     ", ".join(f"{name} {figure:.2f} mV" for name, figure in order_mv.items()) +
                     f"; {order} is judged")
    lines.append(f"  slice straps joined to top straps: {joined} of {straps}")
    for net in NETS:
        grid = grids[net]
        feed_share = ", ".join(f"{amps * 1e3:.0f}" for amps in grid.feed_amps)
        lines.append(f"  worst {net} drop {worst[net] * 1e3:.2f} mV ({100 * worst[net] / args.supply:.2f}%), "
                     f"feeds carry {feed_share} mA")
    lines.append(f"  worst supply loss of one cell (VDD drop plus VSS rise) {loss[worst_cell] * 1e3:.2f} mV "
                 f"at {names[worst_cell]}")
    lines.append("  worst drop by level (mV):  VDD     VSS")
    worst_by_level = {}
    for net in NETS:
        x, y, _, drop = grids[net].nodes_table()
        outside = np.ones(len(drop), dtype=bool)
        for name in SLICES:
            x0, y0, _ = placed[name]
            inside = (x * top.dbu >= x0) & (x * top.dbu <= x0 + block.width) & \
                (y * top.dbu >= y0) & (y * top.dbu <= y0 + block.height)
            outside &= ~inside
            worst_by_level.setdefault(name, {})[net] = float(drop[inside].max() * 1e3) if inside.any() else 0.0
        worst_by_level.setdefault("evb_top", {})[net] = float(drop[outside].max() * 1e3) if outside.any() else 0.0
    for level in ["evb_top"] + list(SLICES):
        lines.append(f"    {level:22} {worst_by_level[level]['VDD']:6.2f}  {worst_by_level[level]['VSS']:6.2f}")
    lines.append(f"  judged: the worst drop of either net, {judged * 1e3:.2f} mV against {args.limit_mv:g} mV: {verdict}")

    floor = judged - args.spot_margin_mv / 1e3
    spots = {net: hot_spots(grids[net], floor, args.spot_apart_um) for net in NETS}
    clock_cells = find_clock_cells(levels, read_output_pins(args.lef))
    rows = describe_spots(grids, spots, placed, top, block, clock_cells, args.spot_near_um)
    lines.append(f"  hot spots: {len(rows)} highest points within {args.spot_margin_mv:g} mV of the judged drop "
                 f"with none higher on their net within {args.spot_apart_um:g} um")
    lines.append(f"    net  place (um)            drop  level     strap  strap  local  SRAM    "
                 f"within {args.spot_near_um:g} um: cells, clock cells, largest load")
    lines.append("                               (mV)            (um)   (mV)   (mV)   (um)    (mA)")
    for row in rows:
        lines.append(f"    {row['net']}  ({row['x_um']:7.2f}, {row['y_um']:7.2f})  {row['drop_mv']:5.2f}  "
                     f"{row['level']:8}  {row['strap_um']:5.1f}  {row['strap_mv']:5.2f}  {row['local_mv']:5.2f}  "
                     f"{row['sram_um']:6.1f}  {row['near_ma']:5.2f}, {row['clock_cells']} {row['clock_ma']:.2f}, "
                     f"{row['largest']} {row['largest_ma']:.3f}")
    lines.append(f"  {len(clock_cells)} cells of the die drive a clock net; the list is in {out / 'hotspots.csv'}")
    tracked = track_spots(grids, args.track) if args.track else []
    if tracked:
        lines.append(f"  hot spots of {args.track}, drop before and now (mV):")
        for row in tracked:
            moved = f"  (nearest point {row['moved_um']:.1f} um away)" if row["moved_um"] > 0.5 else ""
            change = row["now_mv"] - row["before_mv"]
            lines.append(f"    {row['net']}  ({row['x_um']:7.2f}, {row['y_um']:7.2f})  {row['level']:8}  "
                         f"{row['before_mv']:5.2f}  {row['now_mv']:5.2f}  {change:+5.2f}{moved}")
    lines.append(f"  run time {time.time() - started:.0f} s")
    print("\n".join(lines))
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    write_spots(out / "hotspots.csv", args.run, order, rows)

    summary = {"run": args.run, "order": order, "orders_mv": order_mv, "factor": args.factor,
               "supply_v": args.supply, "limit_mv": args.limit_mv,
               "drawn_ma": float(sum(grids["VDD"].load) * 1e3),
               "worst_mv": {net: worst[net] * 1e3 for net in NETS},
               "worst_cell_loss_mv": float(loss[worst_cell] * 1e3), "worst_cell": names[worst_cell],
               "judged_mv": judged * 1e3, "verdict": verdict, "worst_by_level_mv": worst_by_level,
               "hot_spot_rule": {"margin_mv": args.spot_margin_mv, "apart_um": args.spot_apart_um,
                                 "near_um": args.spot_near_um},
               "hot_spots": rows, "tracked": tracked}
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    boxes = [(x0, y0, x0 + block.width, y0 + block.height) for x0, y0, _ in placed.values()]
    draw_map(out / f"ir_{args.run}.png", grids, (top.width, top.height), boxes, top.dbu)
    if verdict == "FAIL":
        fail(f"{args.run}: the worst drop {judged * 1e3:.2f} mV is above {args.limit_mv:g} mV")


# Checks of the solver

def check_slice(args):
    """One slice alone, every node on its TopMetal1 straps held, as the slice's own run sees it."""
    tech = Tech(args.tech_lef)
    cells = read_cell_lefs(args.lef)
    block = Def(args.slice_def, tech)
    amps = read_power(args.power, 1.0, args.supply, args.level)
    if args.level not in amps:
        fail(f"{args.power} has no power of {args.level}")
    table = amps[args.level]
    drawn = sum(table.values()) * args.supply * 1e3
    if args.scale_to_mw:
        table = {name: value * args.scale_to_mw / drawn for name, value in table.items()}
    grids = {net: Grid(net, tech, block.dbu) for net in NETS}
    load_levels(grids, tech, cells, [(args.level, block, lambda x, y: (x, y))], {args.level: table}, set())
    worst = {}
    for net in NETS:
        grids[net].solve(f"{args.level} alone", held="TopMetal1")
        worst[net] = grids[net].drop.max() * 1e3
    power = sum(table.values()) * args.supply * 1e3
    figure = max(worst.values())
    print(f"{args.level} alone at {power:.1f} mW (its own table gives {drawn:.1f} mW), straps held: "
          f"VDD {worst['VDD']:.3f} mV, VSS {worst['VSS']:.3f} mV; the slice's sign-off figure is "
          f"{args.expect_mv:.3f} mV")
    if abs(figure - args.expect_mv) > args.tolerance * args.expect_mv:
        fail(f"{args.level} alone: {figure:.3f} mV is more than {100 * args.tolerance:.0f}% from "
             f"{args.expect_mv:.3f} mV")


def check_strap(args):
    """A TopMetal1 strap fed at its foot, against the drop worked out by hand."""
    tech = Tech(args.tech_lef)
    dbu = 1000
    length, width, amps = 1000.0, 10.0, 0.010
    rho = tech.ohms_per_square("TopMetal1")
    _, _, via_ohms = tech.via("strap", "Metal5", "TopVia1", "TopMetal1", 4)
    strap_ohms = rho * length / width
    cases = []

    # the whole current at the far end, through a TopVia1 array, a Metal5
    # stub and a Via4 array onto a macro's pin
    top = round(length * dbu)
    _, _, pin_ohms = tech.via("pin", "Metal4", "Via4", "Metal5", 36)
    stub_ohms = tech.ohms_per_square("Metal5") * 5.0 / 3.0
    grid = Grid("VDD", tech, dbu)
    grid.add_wire("TopMetal1", (0, 0), (0, top), round(width * dbu), "strap")
    grid.add_wire("Metal5", (0, top), (5000, top), 3000, "stub")
    grid.vias = [("Metal5", "TopMetal1", 0, top, via_ohms), ("Metal4", "Metal5", 5000, top, pin_ohms)]
    grid.feeds = [("TopMetal1", 0, 0)]
    grid.macros = [("macro", (4000, top - 1000, 6000, top + 1000), amps)]
    grid.solve("far end")
    cases.append(("10 mA at the far end, through 4 TopVia1 cuts, 5 um of Metal5 and 36 Via4 cuts",
                  grid.drop.max(), amps * (strap_ohms + via_ohms + stub_ohms + pin_ohms)))

    # the same current in 100 equal loads along the strap
    steps = 100
    grid = Grid("VDD", tech, dbu)
    grid.add_wire("TopMetal1", (0, 0), (0, round(length * dbu)), round(width * dbu), "strap")
    grid.feeds = [("TopMetal1", 0, 0)]
    for step in range(1, steps + 1):
        y = round(length * dbu * step / steps)
        grid.vias.append(("Metal1", "TopMetal1", 0, y, 1e-3))
        grid.add_wire("Metal1", (0, y), (1000, y), 440, f"rail{step}")
        grid.cells.append((f"load{step}", 1000, y, amps / steps))
    grid.solve("spread")
    expected = amps * strap_ohms * (steps + 1) / (2 * steps)
    cases.append(("10 mA in 100 equal loads along it (far end)", grid.drop[grid.cell_nodes].max(),
                  expected + amps / steps * (1e-3 + tech.ohms_per_square("Metal1") * 1.0 / 0.44)))

    failed = False
    print(f"TopMetal1 {rho} ohm a square, TopVia1 {tech.cut['TopVia1']} ohm a cut: "
          f"strap {length:g} x {width:g} um is {strap_ohms:.3f} ohm")
    for text, got, expected in cases:
        error = abs(got - expected) / expected
        print(f"  {text}: {got * 1e3:.4f} mV, by hand {expected * 1e3:.4f} mV ({100 * error:.4f}% apart)")
        failed |= error > 1e-6
    if failed:
        fail("the solver disagrees with the hand figures")


def compare(args):
    rows = []
    for path in args.summaries:
        summary = json.loads(Path(path).read_text())
        rows.append(summary)
        print(f"{summary['run']:18} {summary['drawn_ma']:8.1f} mA  VDD {summary['worst_mv']['VDD']:6.2f} mV  "
              f"VSS {summary['worst_mv']['VSS']:6.2f} mV  cell {summary['worst_cell_loss_mv']:6.2f} mV")
    base = rows[0]
    for other in rows[1:]:
        for net in NETS:
            change = other["worst_mv"][net] - base["worst_mv"][net]
            print(f"{other['run']} against {base['run']}, {net}: {change:+.2f} mV "
                  f"({100 * change / base['worst_mv'][net]:+.1f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("die", help="the flat drop of one run")
    step.add_argument("--top-def", required=True)
    step.add_argument("--slice-def", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    step.add_argument("--power", required=True, help="per-instance power table of the run")
    step.add_argument("--feeds", required=True, help="feed points, as the floorplan writes them")
    step.add_argument("--run", required=True)
    step.add_argument("--factor", type=float, default=1.25)
    step.add_argument("--supply", type=float, default=1.2)
    step.add_argument("--limit-mv", type=float, default=24.0)
    step.add_argument("--other-order", action="append", default=[], metavar="NAME=POWER",
                      help="power table of another payload order; the order with the higher drop is judged")
    step.add_argument("--spot-margin-mv", type=float, default=3.0,
                      help="hot spots lie within this of the judged drop")
    step.add_argument("--spot-apart-um", type=float, default=57.12,
                      help="a hot spot has no higher node of its net closer than this (one strap pitch)")
    step.add_argument("--spot-near-um", type=float, default=28.56,
                      help="radius of the cell and clock current listed with a hot spot")
    step.add_argument("--track", help="hot spot list of an earlier run, whose places are reported again")
    step.add_argument("--out", required=True)
    step.set_defaults(run_command=solve_die)

    step = commands.add_parser("slice", help="one slice alone with its straps held, against its sign-off figure")
    step.add_argument("--slice-def", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--power", required=True)
    step.add_argument("--level", default="u_slice0")
    step.add_argument("--supply", type=float, default=1.2)
    step.add_argument("--scale-to-mw", type=float, help="scale the slice's loads to this total")
    step.add_argument("--expect-mv", type=float, required=True)
    step.add_argument("--tolerance", type=float, default=0.25)
    step.set_defaults(run_command=check_slice)

    step = commands.add_parser("strap", help="a strap against the drop worked out by hand")
    step.add_argument("--tech-lef", required=True)
    step.set_defaults(run_command=check_strap)

    step = commands.add_parser("compare", help="worst drops of several runs")
    step.add_argument("summaries", nargs="+")
    step.set_defaults(run_command=compare)

    args = parser.parse_args()
    for name in ("top_def", "slice_def", "tech_lef", "lef", "power", "feeds", "track"):
        value = getattr(args, name, None) or []
        for path in [value] if isinstance(value, str) else value:
            if not Path(path).is_file():
                fail(f"{path} is missing")
    args.run_command(args)


if __name__ == "__main__":
    main()
