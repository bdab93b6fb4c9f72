#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one top cell after a metal-only ECO."""

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FIX_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
HELD_LAYERS = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
EXAMPLES = 5


class CannotRun(Exception):
    pass


# Layer map

def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"layer map {path}: {error}")

    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if not name or not source:
            continue
        try:
            layer, datatype = (int(part) for part in source.split("@")[0].split("/"))
        except ValueError:
            raise CannotRun(f"layer map {path}: source {source!r} of {name} is not LAYER/DATATYPE")
        if (layer, datatype) in names and names[(layer, datatype)] != name:
            raise CannotRun(f"layer map {path}: {layer}/{datatype} is both {names[(layer, datatype)]} and {name}")
        names[(layer, datatype)] = name
    if not names:
        raise CannotRun(f"layer map {path}: no named layers")
    return names


def expand_layers(requested, names):
    """A bare name (Metal1) takes every purpose the map gives it, a full one (Metal1.pin) only that one."""
    chosen = set()
    for request in requested:
        if "." in request:
            matches = {key for key, name in names.items() if name == request}
        else:
            matches = {key for key, name in names.items() if name.split(".")[0] == request}
        if not matches:
            raise CannotRun(f"layer {request} is not in the layer map")
        chosen |= matches
    return chosen


# Reading one layout

def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return ("box", box.left, box.bottom, box.right, box.top)
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_text():
        text = shape.text
        return ("text", text.string, str(text.trans), text.size)
    if shape.is_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return ("box", box.left, box.bottom, box.right, box.top)
        return ("polygon", str(polygon))
    return ("other", str(shape))


def instance_key(name, array):
    if array.is_complex():
        trans = array.cplx_trans
        key = (name, trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y)
    else:
        trans = array.trans
        key = (name, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return key


def copies(key):
    return key[-1] * key[-2] if len(key) > 6 else 1


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Snapshot:
    def __init__(self, path, top_name):
        self.path = path
        self.digest = sha256(path)
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CannotRun(f"{path}: {error}")
        top = self.layout.cell(top_name)
        if top is None:
            raise CannotRun(f"{path}: no cell {top_name}")
        self.dbu = self.layout.dbu

        layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            layers[index] = (info.layer, info.datatype)

        # Own shapes and instances of the top and of every cell below it
        cell_names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.shapes = {}
        self.instances = {}
        copies = {}
        for index in [top.cell_index()] + list(top.called_cells()):
            cell = self.layout.cell(index)
            per_layer = {}
            for layer_index, key in layers.items():
                shapes = cell.shapes(layer_index)
                if shapes.size():
                    per_layer[key] = collections.Counter(shape_key(shape) for shape in shapes.each())
            instances = collections.Counter()
            children = collections.Counter()
            for instance in cell.each_inst():
                array = instance.cell_inst
                name = cell_names[array.cell_index]
                instances[instance_key(name, array)] += 1
                children[name] += array.size()
            self.shapes[cell.name] = per_layer
            self.instances[cell.name] = instances
            copies[cell.name] = children
        self.top = top.name

        # Shapes of each cell per layer once flattened, children first
        self.flat_counts = {}
        for index in self.layout.each_cell_bottom_up():
            name = cell_names[index]
            if name not in self.shapes:
                continue
            counts = collections.Counter(
                {key: sum(counter.values()) for key, counter in self.shapes[name].items()})
            for child, count in copies[name].items():
                for key, shapes in self.flat_counts[child].items():
                    counts[key] += count * shapes
            self.flat_counts[name] = counts

    def cells(self):
        return set(self.shapes) - {self.top}


# Comparison

def counter_difference(before, after):
    removed = before - after
    added = after - before
    return sum(removed.values()), sum(added.values())


def cell_layers(snapshot, name):
    return {key for key, count in snapshot.flat_counts[name].items() if count}


def format_trans(key, dbu):
    if isinstance(key[1], float):
        return f"({key[4] * dbu:.3f}, {key[5] * dbu:.3f}) a{key[1]:g}{' m' if key[2] else ''} *{key[3]:g}"
    return f"({key[3] * dbu:.3f}, {key[4] * dbu:.3f}) r{key[1] * 90}{' m' if key[2] else ''}"


def compare(before, after, names, fix, held):
    def label(key):
        return f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"

    def layer_class(key):
        if key in fix:
            return "fix"
        if key in held:
            return "held"
        return "base"

    failures = []
    notes = []

    if before.dbu != after.dbu:
        failures.append(f"FAIL database unit: {before.dbu:g} um before, {after.dbu:g} um after")

    # A cell without base layers is wiring (the router's via cells), so its
    # instances count as shapes of the top on the layers it carries
    def is_wiring(snapshot, name):
        layers = cell_layers(snapshot, name)
        return bool(layers) and all(layer_class(key) != "base" for key in layers)

    # Cell definitions below the top
    cells_changed = collections.Counter()
    compared = 0
    for name in sorted(before.cells() & after.cells()):
        compared += 1
        differing = []
        touched = set()
        for key in sorted(set(before.shapes[name]) | set(after.shapes[name])):
            removed, added = counter_difference(
                before.shapes[name].get(key, collections.Counter()),
                after.shapes[name].get(key, collections.Counter()))
            if removed or added:
                differing.append(f"{label(key)} {removed} removed, {added} added")
                touched.add(key)
        removed_children = before.instances[name] - after.instances[name]
        added_children = after.instances[name] - before.instances[name]
        if removed_children or added_children:
            differing.append(f"instances {sum(removed_children.values())} removed, "
                             f"{sum(added_children.values())} added")
            for snapshot, children in ((before, removed_children), (after, added_children)):
                for key in children:
                    touched |= cell_layers(snapshot, key[0])
        if differing:
            failures.append(f"FAIL cell definition: {name} differs on " + "; ".join(differing))
            for key in touched:
                cells_changed[key] += 1

    new_wiring = []
    for side, snapshot, other in (("before", before, after), ("after", after, before)):
        for name in sorted(snapshot.cells() - other.cells()):
            layers = cell_layers(snapshot, name)
            if is_wiring(snapshot, name):
                new_wiring.append(f"{name} ({side} only)")
                continue
            carried = ", ".join(label(key) for key in sorted(layers) if layer_class(key) == "base")
            failures.append(f"FAIL cell only in {side}: {name}, which carries {carried}")
            for key in layers:
                cells_changed[key] += 1
    if new_wiring:
        notes.append("wiring cells in one file only: " + ", ".join(new_wiring))

    # Instances of the top
    top_before = before.instances[before.top]
    top_after = after.instances[after.top]
    removed_instances = top_before - top_after
    added_instances = top_after - top_before

    wiring_before = collections.Counter()
    wiring_after = collections.Counter()
    wiring_differing = collections.Counter()
    for snapshot, instances, totals in ((before, top_before, wiring_before), (after, top_after, wiring_after)):
        per_cell = collections.Counter()
        for key, count in instances.items():
            per_cell[key[0]] += count * copies(key)
        for name, count in per_cell.items():
            if is_wiring(snapshot, name):
                for key, shapes in snapshot.flat_counts[name].items():
                    totals[key] += count * shapes

    base_changes = []
    base_cells = collections.Counter()
    base_layers = set()
    for side, snapshot, instances in (("removed", before, removed_instances), ("added", after, added_instances)):
        for key, count in sorted(instances.items()):
            name = key[0]
            if is_wiring(snapshot, name):
                for layer, shapes in snapshot.flat_counts[name].items():
                    wiring_differing[layer] += count * copies(key) * shapes
                continue
            base_changes.append((side, key, count, snapshot.dbu))
            base_cells[name] += count
            for layer in cell_layers(snapshot, name):
                cells_changed[layer] += count
                if layer_class(layer) == "base":
                    base_layers.add(layer)

    if base_changes:
        total = sum(count for _, _, count, _ in base_changes)
        removed = sum(count for side, _, count, _ in base_changes if side == "removed")
        cells = ", ".join(f"{name} {count}" for name, count in sorted(base_cells.items()))
        verb = "differs" if total == 1 else "differ"
        failures.append(f"FAIL instances: {plural(total, 'instance')} with base layers {verb} "
                        f"({removed} removed, {total - removed} added; {cells})")
        for side, key, count, dbu in base_changes[:EXAMPLES]:
            repeat = f" x{count}" if count > 1 else ""
            failures.append(f"    {side} {key[0]} at {format_trans(key, dbu)}{repeat}")
        failures.append("    these cells carry " + ", ".join(label(key) for key in sorted(base_layers)))

    # Own shapes of the top, with the wiring cells' shapes
    own_before = before.shapes[before.top]
    own_after = after.shapes[after.top]
    rows = []
    for key in sorted(set(own_before) | set(own_after) | set(wiring_before) | set(wiring_after) | set(cells_changed)):
        count_before = sum(own_before.get(key, {}).values()) + wiring_before[key]
        count_after = sum(own_after.get(key, {}).values()) + wiring_after[key]
        removed, added = counter_difference(own_before.get(key, collections.Counter()),
                                            own_after.get(key, collections.Counter()))
        differing = removed + added + wiring_differing[key]
        if not (count_before or count_after or cells_changed[key]):
            continue
        rows.append((key, count_before, count_after, differing, cells_changed[key], layer_class(key)))
        if differing and layer_class(key) != "fix":
            verb = "differs" if differing == 1 else "differ"
            failures.append(f"FAIL {layer_class(key)} layer {label(key)}: {plural(differing, 'shape')} {verb} "
                            f"({removed} removed and {added} added in the top, "
                            f"{wiring_differing[key]} in wiring cells)")

    lines = [f"{'layer':<22} {'gds':>7} {'before':>9} {'after':>9} {'differing':>9} {'cells':>6}  class"]
    for key, count_before, count_after, differing, cells, kind in rows:
        lines.append(f"{names.get(key, 'unnamed'):<22} {f'{key[0]}/{key[1]}':>7} {count_before:>9} "
                     f"{count_after:>9} {differing:>9} {cells:>6}  {kind}")
    lines.append("")
    lines.append(f"cells below {before.top}: {len(before.cells())} before, {len(after.cells())} after, "
                 f"{compared} in both; instances of {before.top}: {sum(top_before.values())} before, "
                 f"{sum(top_after.values())} after")
    lines.extend(notes)

    changed = [label(row[0]) for row in rows if row[3] or row[4]]
    if before.dbu != after.dbu:
        changed = ["every layer, since the database unit differs"]
    return lines, failures, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the ECO")
    parser.add_argument("--top", default="evb_top")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--fix", nargs="+", default=FIX_LAYERS, help="layers the ECO may change")
    parser.add_argument("--held", nargs="+", default=HELD_LAYERS, help="metal layers that must not change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_map(args.layers)
        fix = expand_layers(args.fix, names)
        held = expand_layers(args.held, names)
        if fix & held:
            raise CannotRun("layers both fixed and held: " + ", ".join(names[key] for key in sorted(fix & held)))
        for path in (args.before, args.after):
            if not os.path.isfile(path):
                raise CannotRun(f"{path}: no such file")
        before = Snapshot(args.before, args.top)
        after = Snapshot(args.after, args.top)
        table, failures, changed = compare(before, after, names, fix, held)
    except CannotRun as error:
        print(f"GDS comparison cannot run: {error}")
        return 2
    except Exception as error:
        print(f"GDS comparison cannot run: {type(error).__name__}: {error}")
        return 2

    header = [
        "# Generated by scripts/gds_compare.py",
        f"before: {before.path} (sha256 {before.digest[:16]})",
        f"after: {after.path} (sha256 {after.digest[:16]})",
        f"top cell: {args.top}, layer map: {args.layers}",
        f"fix layers: {' '.join(args.fix)}; held layers: {' '.join(args.held)}; every other layer is base",
        "",
    ]
    reasons = sum(1 for line in failures if line.startswith("FAIL"))
    verdict = f"FAIL ({plural(reasons, 'reason')})" if reasons else "PASS"
    footer = [""] + failures + [
        "layers that differ: " + (", ".join(changed) if changed else "none"),
        f"GDS comparison: {verdict} in {time.time() - start:.0f} s",
    ]
    text = "\n".join(header + table + footer) + "\n"
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"GDS comparison cannot run: {error}")
        return 2
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
