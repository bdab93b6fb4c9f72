#!/usr/bin/env python3
"""Picture of release 1.5's fix: the wiring that it added over the hub,
coloured by layer, the wiring that it removed in grey, the clusters that
gave spares and the register port's flops.
"""

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_def import Def, parse_piece, read_lefs, shapes, split_entry  # noqa: E402

LAYERS = {"Metal1": (10, 0x8c564b), "Metal2": (11, 0x1f77b4), "Metal3": (12, 0x2ca02c), "Metal4": (13, 0xd62728)}
REMOVED = 20


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--start", required=True, help="release 1.4's routed DEF")
    ap.add_argument("--def", dest="def_path", required=True, help="release 1.5's routed DEF")
    ap.add_argument("--edits", required=True)
    ap.add_argument("--lef", nargs="+", required=True)
    ap.add_argument("--width", type=int, default=1400)
    ap.add_argument("-o", "--output", required=True)
    args = ap.parse_args()

    widths, vias, macros = read_lefs(args.lef)
    d = Def(args.def_path)
    nets, clusters = set(), set()
    with open(args.edits) as f:
        for row in csv.reader(line for line in f if not line.startswith("#")):
            if row[0] == "cell":
                continue
            nets.update(name.replace("[", "\\[").replace("]", "\\]") for name in row[2:4] if name)
            m = re.match(r"(spare_hub_\d+)_", row[0])
            if m:
                clusters.add(m.group(1))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    scale = 1.0 / d.dbu
    box = db.DBox()
    drawn = 0
    start = Def(args.start)
    removed = 0
    for name in sorted(nets):
        after = set(split_entry(d.nets[name])[3]) if name in d.nets else set()
        before = set(split_entry(start.nets[name])[3]) if name in start.nets else set()
        for pieces, added in ((after - before, True), (before - after, False)):
            for piece in sorted(pieces):
                for layer, x0, y0, x1, y1 in shapes(parse_piece(piece), widths, vias, d.dbu):
                    if layer not in LAYERS:
                        continue
                    shape = db.DBox(x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                    top.shapes(layout.layer(LAYERS[layer][0] if added else REMOVED, 0)).insert(shape)
                    box += shape
                    drawn += added
                    removed += not added
    if not drawn:
        sys.exit("metal picture: no wire of the table's nets in %s" % args.def_path)

    # the clusters that gave spares, and the register port's flops
    cluster_layer = layout.layer(2, 0)
    flop_layer = layout.layer(3, 0)
    for cluster in sorted(clusters):
        members = [v for k, v in d.places.items() if k.startswith(cluster + "_")]
        xs = [x for _, x, _, _ in members]
        ys = [y for _, _, y, _ in members]
        cbox = db.DBox(min(xs) * scale, min(ys) * scale, max(xs) * scale + 5, max(ys) * scale + 4)
        top.shapes(cluster_layer).insert(cbox)
        box += cbox
    for name, (cell, x, y, _) in d.places.items():
        if re.match(r"u_reg_port\.(access_wdata|cfg_timeout)\\\[(\d+)\\\]", name):
            top.shapes(flop_layer).insert(db.DBox(x * scale, y * scale, x * scale + 5.8, y * scale + 3.8))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {2: (0xff7f0e, 1), 3: (0x9467bd, 0), REMOVED: (0xc0c0c0, 0)}
    styles.update({number: (color, 0) for number, color in LAYERS.values()})
    for properties in view.each_layer():
        style = styles.get(properties.source_layer)
        if style is not None:
            properties.fill_color = style[0]
            properties.frame_color = style[0]
            properties.dither_pattern = style[1]
            properties.width = 1
    area = box.enlarged(30, 30)
    view.zoom_box(area)
    height = int(args.width * area.height() / area.width())
    view.save_image(args.output, args.width, height)
    print("metal picture: %d shapes added and %d removed on %d nets, %d clusters" %
          (drawn, removed, len(nets), len(clusters)))


if __name__ == "__main__":
    main()
