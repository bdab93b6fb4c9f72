#!/usr/bin/env python3
"""Faulty copies of a top GDS for the faulty cases of scripts/gds_compare.py."""

import argparse
import os
import sys

import klayout.db as db

SITE = 0.48
ACTIV = (1, 0)
METAL2 = (10, 0)
METAL5 = (67, 0)
UNNAMED = (250, 0)


def first_instance(top, accept):
    found = [instance for instance in top.each_inst() if accept(instance.cell.name)]
    if not found:
        raise SystemExit(f"no instance in {top.name} to take")
    return min(found, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x, instance.cell.name))


def first_shape(cell, layer):
    shapes = list(cell.shapes(layer).each())
    if not shapes:
        raise SystemExit(f"no shape in {cell.name} to take")
    return min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, str(shape)))


def where(layout, point):
    return f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})"


def move_instance(layout, top, accept):
    instance = first_instance(top, accept)
    name, origin = instance.cell.name, where(layout, instance.trans.disp)
    instance.transform(db.Trans(round(SITE / layout.dbu), 0))
    return f"{name} at {origin} moved by {SITE} um"


def move_shape(layout, cell, layer):
    shape = first_shape(cell, layout.layer(*layer))
    origin = where(layout, shape.bbox().p1)
    shape.transform(db.Trans(round(SITE / layout.dbu), 0))
    return f"{layer[0]}/{layer[1]} shape of {cell.name} at {origin} moved by {SITE} um"


def add_box(layout, top, layer):
    center = top.bbox().center()
    half = round(0.5 / layout.dbu)
    top.shapes(layout.layer(*layer)).insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
    return f"1 um box on {layer[0]}/{layer[1]} added to {top.name} at {where(layout, center)}"


def is_fill(name):
    return name.startswith("sg13g2_fill_")


# Each case returns a line that says what it changed

def fault_fill(layout, top):
    return move_instance(layout, top, is_fill)


def fault_metal5(layout, top):
    return move_shape(layout, top, METAL5)


def fault_via4(layout, top):
    return move_instance(layout, top, lambda name: name == "VIA_Via4_YX")


def fault_base(layout, top):
    return add_box(layout, top, ACTIV)


def fault_unnamed(layout, top):
    return add_box(layout, top, UNNAMED)


def fault_slice(layout, top):
    slice_cell = layout.cell("evb_slice")
    if slice_cell is None:
        raise SystemExit("no cell evb_slice")
    return move_shape(layout, slice_cell, METAL2)


def fault_swap(layout, top):
    instance = first_instance(top, lambda name: name == "sg13g2_fill_1")
    copy = layout.create_cell("sg13g2_fill_1_eco")
    copy.copy_shapes(instance.cell)
    instance.cell_index = copy.cell_index()
    return f"sg13g2_fill_1 at {where(layout, instance.trans.disp)} swapped for its copy sg13g2_fill_1_eco"


def fault_dbu(layout, top):
    dbu = layout.dbu
    layout.dbu = dbu / 2
    return f"database unit {dbu:g} um written as {layout.dbu:g} um, so every coordinate halves"


# Not a fault: a change on fix layers alone, which must pass
def fault_wiring(layout, top):
    shape = move_shape(layout, top, METAL2)
    via = move_instance(layout, top, lambda name: name == "VIA_Via1_YY")
    return f"{shape}; {via}"


CASES = {name[len("fault_"):]: function for name, function in globals().items() if name.startswith("fault_")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("--top", default="evb_top")
    parser.add_argument("--out", required=True, help="folder of the copies, named TOP_CASE.gds")
    parser.add_argument("--cases", nargs="+", default=list(CASES), choices=list(CASES))
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.source)
    if source.cell(args.top) is None:
        raise SystemExit(f"{args.source}: no cell {args.top}")
    os.makedirs(args.out, exist_ok=True)

    for case in args.cases:
        layout = source.dup()
        change = CASES[case](layout, layout.cell(args.top))
        path = os.path.join(args.out, f"{args.top}_{case}.gds")
        layout.write(path)
        print(f"{case}: {change} -> {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
