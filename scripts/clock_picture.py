#!/usr/bin/env python3
"""Picture of a routed slice's clock wires by region, over its SRAMs.

The routed wires of every clock net of the DEF are drawn: the trunk, the
padding and the SRAM branches in black, each region's subtree in a colour
of its own, and the trees behind the clock gates in grey.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

REGION_COLOURS = {
    "logic": 0x1f77b4,
    "nested": 0x9467bd,
    "corridor": 0x2ca02c,
    "strip": 0x17becf,
    "reassembly": 0xd62728,
    "ingress": 0xff7f0e,
}


def read_def(path):
    units = 1000
    die = None
    macros = []
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": words[1], "clock": False, "paths": []}
                    nets[words[1]] = net
                if net is None:
                    continue
                if "CLOCK" in words and "USE" in words:
                    net["clock"] = True
                if "ROUTED" in words or "NEW" in words:
                    net["paths"].append([])
                if net["paths"]:
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", line):
                        path = net["paths"][-1]
                        last = path[-1] if path else (None, None)
                        point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                        path.append(point)
                if words[-1] == ";":
                    net = None
    return units, die, macros, nets


def macro_sizes(paths):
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


def kind_of(name):
    if name == "core_clk" or name.startswith(("clk_trunk_", "clk_pad_", "clk_sram_")):
        return "trunk"
    match = re.search(r"clk_region_([a-z]+)", name)
    if match:
        return match.group(1)
    return "gated"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the slice")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the SRAMs")
    parser.add_argument("--wire", type=float, default=2.0, help="drawn width of a wire in um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, macros, nets = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    if die is None or not macros:
        raise SystemExit(f"{args.def_file}: no die area or no SRAM")
    clock_nets = [net for net in nets.values() if net["clock"]]
    if not clock_nets or not any(net["paths"] for net in clock_nets):
        raise SystemExit(f"{args.def_file}: no routed clock net")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    memories = layout.layer(2, 0)
    layers = {"trunk": layout.layer(3, 0), "gated": layout.layer(4, 0)}
    for number, kind in enumerate(REGION_COLOURS, start=10):
        layers[kind] = layout.layer(number, 0)
    x0, y0, x1, y1 = die
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    for master, x, y in macros:
        width, height = sizes[master]
        top.shapes(memories).insert(db.DBox(x, y, x + width, y + height))
    counts = {}
    for net in clock_nets:
        kind = kind_of(net["name"])
        counts[kind] = counts.get(kind, 0) + 1
        for path in net["paths"]:
            for (ax, ay), (bx, by) in zip(path, path[1:]):
                box = db.DBox(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)).enlarged(args.wire / 2, args.wire / 2)
                top.shapes(layers.get(kind, layers["gated"])).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {1: (0x000000, 1), 2: (0xe0e0e0, 0), 3: (0x000000, 0), 4: (0xa0a0a0, 0)}
    for number, colour in enumerate(REGION_COLOURS.values(), start=10):
        styles[number] = (colour, 0)
    for properties in view.each_layer():
        style = styles.get(properties.source_layer)
        if style is not None:
            properties.fill_color = style[0]
            properties.frame_color = style[0]
            properties.dither_pattern = style[1]
    view.zoom_box(db.DBox(x0, y0, x1, y1).enlarged(10, 10))
    view.save_image(args.output, args.width, int(args.width * (y1 - y0) / (x1 - x0)))
    print(", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())), "clock nets drawn")


if __name__ == "__main__":
    main()
