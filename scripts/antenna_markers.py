#!/usr/bin/env python3
"""Read the strict antenna deck's report on a merged top and list its markers.

Each marker is given with its rule, the cell of the layout that holds it
and its place; a marker in the top cell is also given the instance of the
DEF whose box holds it, and the nets on that instance's input pins, so that
a gate can be named. The run fails when the report or the deck's log can't
be read in full, when the deck did not reach its last rule, or when the
report holds any marker. The list goes to --out either way.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

LAST_RULE = "Executing rule Ant.i"

# The deck's cumulative ratio that each metal rule judges
RATIO_OF_LAYER = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                  "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def judged_ratio(category, values):
    """The ratio that a metal rule judged, from the marker's properties."""
    layer = category.split("_", 1)[1] if "_" in category else ""
    key = RATIO_OF_LAYER.get(layer)
    for value in values:
        match = re.match(r"\s*\[#?(\w+)\]\s*float:\s*(-?[\d.eE+-]+)", value)
        if key and match and match.group(1) == key:
            return float(match.group(2))
    return None


def read_lef(paths):
    """Size and input pins of each macro of the LEF files."""
    sizes, inputs = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    inputs.setdefault(macro, set())
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, inputs


def read_def(path, sizes):
    """Placed boxes of the components and the nets on each pin."""
    units = 1000.0
    boxes = []
    pins = {}
    section = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in comps.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name, master, x0, y0, x0 + width, y0 + height))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in nets.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        head = statement.split("+ ROUTED")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins.setdefault(inst, {})[pin] = match.group(1)
    return boxes, pins


def polygon_centre(value):
    numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs:
        raise ValueError(value)
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the deck's report database")
    parser.add_argument("--log", required=True, help="the deck's log")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the DEF's cells")
    parser.add_argument("--top", default="evb_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    log = open(args.log, errors="replace").read()
    if LAST_RULE not in log:
        problems.append(f"the deck's log has no '{LAST_RULE}': the run did not finish")
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna markers: report not read: {error}")
        return 1
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        print("antenna markers: the report has no categories or items")
        return 1

    sizes, inputs = read_lef(args.lef)
    boxes, pins = read_def(args.def_file, sizes)
    if not boxes:
        print("antenna markers: no placed component read from the DEF")
        return 1

    lines = []
    gates = {}
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        shapes = [v for v in values if v.split(":", 1)[0].strip() in ("polygon", "box")]
        others = [v for v in values if v not in shapes]
        if not category or not shapes:
            problems.append(f"a marker without a rule or a shape: {ET.tostring(item, encoding='unicode')[:200]}")
            continue
        ratio = judged_ratio(category, others)
        if category.startswith("Ant.b_") and ratio is None:
            problems.append(f"a {category} marker without its ratio")
        for shape in shapes:
            x, y = polygon_centre(shape)
            where = f"{cell} ({x:.2f}, {y:.2f})"
            gate = f"{cell} at ({x:.0f}, {y:.0f})"
            if cell == args.top:
                holders = [b for b in boxes if b[2] <= x <= b[4] and b[3] <= y <= b[5]]
                holders.sort(key=lambda b: (b[4] - b[2]) * (b[5] - b[3]))
                if holders:
                    name, master = holders[0][:2]
                    nets = sorted(f"{pin}={net}" for pin, net in pins.get(name, {}).items()
                                  if pin in inputs.get(master, set()))
                    gate = f"{name} ({master}) {' '.join(nets)}"
            shown = f" ratio {ratio:.1f}" if ratio is not None else ""
            lines.append(f"marker {category}{shown} {where} {gate} [{'; '.join(others)}]")
            layer = category.split("_", 1)[-1]
            worst = gates.setdefault(gate, [0.0, layer, set()])
            worst[2].add(category)
            if ratio is not None and ratio > worst[0]:
                worst[0], worst[1] = ratio, layer

    with open(args.out, "w") as out:
        out.write(f"# strict antenna deck's markers in {args.report}, by scripts/antenna_markers.py\n")
        out.write("\n".join(lines + [f"problem {p}" for p in problems]) + "\n")
    markers = [line for line in lines if line.startswith("marker ")]
    counts = {}
    for line in markers:
        rule = line.split()[1]
        counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"antenna markers: {rule}: {count}")
    for gate, (ratio, layer, rules) in sorted(gates.items(), key=lambda g: -g[1][0]):
        summary = f"gate {gate}: ratio {ratio:.1f} up to {layer}, rules {' '.join(sorted(rules))}"
        print(f"antenna markers: {summary}")
        lines.append(summary)
    for problem in problems:
        print(f"antenna markers: {problem}")
    if problems or markers:
        print(f"antenna markers: FAIL, {len(markers)} markers on {len(gates)} gates ({args.out})")
        return 1
    print("antenna markers: none, the deck ran to its last rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
