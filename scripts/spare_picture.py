#!/usr/bin/env python3
"""Picture of release 1.4's spare-cell clusters at both levels.

Writes runs/spare_cells.png (make spare-picture): the slice above, the top
below, each drawn to the same width. A cluster is marked by a square at its
centre (the mean of its cells' centres), the box around its cells and the
diamond of its 250 um Manhattan reach, clipped to the die.
"""

import argparse
import hashlib
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"spare_(.+_\d+)_[a-z]+\d+$")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Level:
    def __init__(self, path):
        with open(path, "rb") as handle:
            data = handle.read()
        self.path = path
        self.digest = hashlib.sha256(data).hexdigest()
        text = data.decode()

        # The top is rewritten while other runs go on, so a file cut short
        # is refused rather than drawn from part of its components
        if not text.rstrip().endswith("END DESIGN"):
            raise SystemExit(f"{path}: no END DESIGN, the file is incomplete")

        self.design = None
        self.units = None
        self.die = None
        self.cells = {}
        declared = None
        inside = False
        for line in text.splitlines():
            if line.startswith("DESIGN "):
                self.design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                self.die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.strip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise SystemExit(f"{path}: component line not understood: {line.strip()}")
                name, master, x, y, orient = match.groups()
                self.cells[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        if None in (self.design, self.units, self.die, declared) or len(self.die) != 4:
            raise SystemExit(f"{path}: no design name, units, rectangular die or components")
        if len(self.cells) != declared:
            raise SystemExit(f"{path}: {declared} components declared, {len(self.cells)} read")
        self.die = db.DBox(*[value / self.units for value in self.die])

    def box(self, name, sizes):
        master, x, y, orient = self.cells[name]
        if master not in sizes:
            raise SystemExit(f"{self.path}: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    def clusters(self, sizes):
        members = {}
        for name in self.cells:
            match = SPARE.match(name)
            if match:
                members.setdefault(match.group(1), []).append(self.box(name, sizes))
        result = {}
        for cluster, boxes in sorted(members.items()):
            centre = db.DPoint(sum(box.center().x for box in boxes) / len(boxes),
                               sum(box.center().y for box in boxes) / len(boxes))
            bounds = db.DBox()
            for box in boxes:
                bounds += box
            result[cluster] = (centre, bounds, len(boxes))
        return result


def sizes(paths):
    result = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    result[macro] = (float(words[1]), float(words[3]))
    return result


def diamond(centre, reach):
    return db.DPolygon([db.DPoint(centre.x - reach, centre.y), db.DPoint(centre.x, centre.y + reach),
                        db.DPoint(centre.x + reach, centre.y), db.DPoint(centre.x, centre.y - reach)])


def box_at(centre, width, height):
    return db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2)


def text_width(text, size):
    # Advances of the view's sans-serif font, measured on rendered text, so
    # that a label can be kept off its neighbours and inside the die
    advances = {"i": 0.45, "j": 0.45, "l": 0.45, "t": 0.55, "r": 0.65, "m": 1.45, "w": 1.15}
    return size * (0.3 + sum(advances.get(character, 0.93) for character in text))


def labels(spots, die, mark, size):
    """Each cluster's name beside its mark, on the first side that is clear."""
    taken = [box_at(spot, mark, mark) for spot in spots.values()]
    height = 1.2 * size
    result = []
    for cluster, spot in sorted(spots.items(), key=lambda item: (item[1].x, item[1].y)):
        length = text_width(cluster, size)
        near = 0.8 * mark
        above = spot.y + near + height / 2
        below = spot.y - near - height / 2
        left = db.HAlign.HAlignLeft
        right = db.HAlign.HAlignRight
        sides = [
            (db.DPoint(spot.x + near, spot.y), left),
            (db.DPoint(spot.x - near, spot.y), right),
            (db.DPoint(spot.x - mark / 2, above), left),
            (db.DPoint(spot.x + mark / 2, above), right),
            (db.DPoint(spot.x - mark / 2, below), left),
            (db.DPoint(spot.x + mark / 2, below), right),
        ]
        best = None
        for anchor, align in sides:
            start = anchor.x if align == left else anchor.x - length
            area = db.DBox(start, anchor.y - height / 2, start + length, anchor.y + height / 2)
            overlap = sum((area & other).area() for other in taken)
            if not die.contains(area.p1) or not die.contains(area.p2):
                overlap += area.area()
            if best is None or overlap < best[0]:
                best = (overlap, area, anchor, align)
            if overlap == 0:
                break
        overlap, area, anchor, align = best
        taken.append(area)
        label = db.DText(cluster, db.DTrans(db.DVector(anchor)))
        label.size = size
        label.halign = align
        label.valign = db.VAlign.VAlignCenter
        result.append(label)
    return result


def tag_png(path, entries):
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.rindex(b"IEND") - 4
    chunks = b""
    for key, value in entries:
        body = b"tEXt" + key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunks + data[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True, help="routed DEF of the slice")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells, SRAMs and slice")
    parser.add_argument("--reach", type=float, default=250.0)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--labels", action=argparse.BooleanOptionalAction, default=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    macros = sizes(args.lef)
    slice_level = Level(args.slice)
    top_level = Level(args.top)

    layout = db.Layout()
    layout.dbu = 0.001
    picture = layout.create_cell("picture")

    # Layers in drawing order, each a colour, a dither pattern (0 solid,
    # 1 hollow) and a line width. Texts are drawn in the view's text colour,
    # but the layer's colour marks each text's origin with a dot, so the
    # labels' layer is white to hide it.
    styles = [("slices", 0xdce6f1, 0, 1), ("srams", 0xc9dcae, 0, 1), ("reach", 0x9dbbe0, 1, 1),
              ("bounds", 0x7f7f7f, 1, 1), ("outline", 0x000000, 1, 2), ("marks", 0xc0392b, 0, 1),
              ("labels", 0xffffff, 1, 1)]
    layers = {style[0]: layout.layer(number, 0) for number, style in enumerate(styles, 1)}

    # Panels of equal width, slice above top
    width = top_level.die.width()
    gap = 0.09 * width
    scale = width / slice_level.die.width()
    panels = [
        ("a", slice_level, db.DCplxTrans(scale, 0, False, -scale * slice_level.die.left,
                                         top_level.die.height() + gap - scale * slice_level.die.bottom)),
        ("b", top_level, db.DCplxTrans(1, 0, False, -top_level.die.left, -top_level.die.bottom)),
    ]
    pixel = width / args.width
    mark = 11 * pixel
    text = 14 * pixel

    for tag, level, place in panels:
        die = place * level.die
        picture.shapes(layers["outline"]).insert(die)
        for name, (master, x, y, orient) in level.cells.items():
            if master == "evb_slice":
                picture.shapes(layers["slices"]).insert(place * level.box(name, macros))
            elif master.startswith("RM_IHPSG13"):
                picture.shapes(layers["srams"]).insert(place * level.box(name, macros))

        clusters = level.clusters(macros)
        if not clusters:
            raise SystemExit(f"{level.path}: no spare clusters")
        clip = db.Region(die.to_itype(layout.dbu))
        spots = {}
        for cluster, (centre, bounds, count) in clusters.items():
            reach = db.Region((place * diamond(centre, args.reach)).to_itype(layout.dbu)) & clip
            picture.shapes(layers["reach"]).insert(reach)
            picture.shapes(layers["bounds"]).insert(place * bounds)
            spots[cluster] = place * centre
            picture.shapes(layers["marks"]).insert(box_at(spots[cluster], mark, mark))
        if args.labels:
            for label in labels(spots, die, mark, text):
                picture.shapes(layers["labels"]).insert(label)

        title = db.DText(f"({tag}) {level.design}: {len(clusters)} spare clusters, {args.reach:g} um reach",
                         db.DTrans(db.DVector(die.left, die.top + 0.3 * gap)))
        title.size = 1.3 * text
        picture.shapes(layers["labels"]).insert(title)
        print(f"{level.design}: {len(clusters)} clusters, {sum(entry[2] for entry in clusters.values())} cells, "
              f"sha256 {level.digest[:12]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#202020")
    view.show_layout(layout, False)
    view.max_hier()

    for properties in view.each_layer():
        name, colour, dither, line = styles[properties.source_layer - 1]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = line

    frame = picture.dbbox().enlarged(0.02 * width, 0.02 * width)
    view.zoom_box(frame)
    height = int(args.width * frame.height() / frame.width())
    partial = args.output + ".new"
    view.save_image_with_options(partial, args.width, height, 0, 2, 0, frame, False)
    tag_png(partial, [
        ("Software", "scripts/spare_picture.py (make spare-picture)"),
        ("Source", f"{slice_level.path} sha256 {slice_level.digest}, {top_level.path} sha256 {top_level.digest}"),
    ])
    os.replace(partial, args.output)
    print(f"{args.output}: {args.width} x {height} px")


if __name__ == "__main__":
    main()
