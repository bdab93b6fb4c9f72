#!/usr/bin/env python3
"""Picture of an ECO's new cells on its level's outline.

The die, the hardened slices and the SRAMs are drawn from the routed DEF's
components, and each cell that the start DEF lacks is marked by a square of
MARK um, far larger than the cell, so that it shows at the die's scale.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def components(path):
    cells = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells


def die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    return [value / units for value in numbers]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="routed DEF before the ECO")
    parser.add_argument("--final", required=True, help="routed DEF after it")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros to draw")
    parser.add_argument("--mark", type=float, default=12.0)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    macros = sizes(args.lef)
    x0, y0, x1, y1 = die(args.final)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    memories = layout.layer(3, 0)
    marks = layout.layer(4, 0)
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    for name, (master, x, y, orient) in final.items():
        if master in macros:
            width, height = macros[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            layer = blocks if master == "evb_slice" else memories
            top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    new = [name for name in final if name not in start and not final[name][0].startswith("sg13g2_fill")]
    for name in new:
        master, x, y, orient = final[name]
        top.shapes(marks).insert(db.DBox(x - args.mark / 2, y - args.mark / 2, x + args.mark / 2, y + args.mark / 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    # outline hollow, blocks and SRAMs pale, new cells solid
    styles = {1: (0x000000, 1), 2: (0xb8cce4, 0), 3: (0xd7e4bd, 0), 4: (0xd62728, 0)}
    for properties in view.each_layer():
        style = styles.get(properties.source_layer)
        if style is not None:
            properties.fill_color = style[0]
            properties.frame_color = style[0]
            properties.dither_pattern = style[1]
    view.zoom_box(db.DBox(x0, y0, x1, y1).enlarged(20, 20))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.output, args.width, height)
    print(f"{len(new)} new cells marked")


if __name__ == "__main__":
    main()
