#!/usr/bin/env python3
"""DEF steps of release 1.5's metal-only ECO.

scratch: release 1.4's routed top with the edit table's connections, for a
routing session of the table's nets alone. Every other net keeps its wires
as FIXED, so that the router can neither move nor reroute it, and so does
the wiring above Metal4 of the table's nets. A net that loses pins is
trimmed: the wires that led only to its lost pins go, nearest those pins
first, and the rest stays. A trimmed net with wiring above Metal4 is fixed
whole. Spare ties are routed anew, since their trunks run over the spare
pins that they leave.

splice: release 1.4's DEF again, with only the table's nets changed, each
as the router left it, and every other line as it was. A net outside the
table that the router changed, or a change above Metal4, fails.

--top-layer names another highest layer that the table's nets may use in
place of Metal4 (Metal5 for release 1.6, which holds only the layers above).
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")

# Layers that the table's nets may use, and the via that leaves the highest
# of them upwards; everything from that via up is held
FREE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
HELD_VIA = "Via4"


def fail(text):
    print("metal def: %s" % text, file=sys.stderr)
    sys.exit(1)


# LEF: layer widths, vias, cell pins

def read_lefs(paths):
    widths, vias, macros = {}, {}, {}
    for path in paths:
        layer = via = macro = pin = None
        port_layer = None
        for raw in open(path):
            f = raw.split()
            if not f:
                continue
            key = f[0].upper()
            if key == "LAYER" and via is None and macro is None and len(f) == 2:
                layer = f[1]
            elif key == "WIDTH" and layer and via is None and macro is None and len(f) >= 2 and layer not in widths:
                try:
                    widths[layer] = float(f[1])
                except ValueError:
                    pass
            elif key == "VIA" and len(f) >= 2 and macro is None:
                via = f[1]
                vias[via] = []
                layer = None
            elif via is not None and key == "LAYER":
                port_layer = f[1]
            elif via is not None and key == "RECT":
                vias[via].append((port_layer,) + tuple(float(v) for v in f[1:5]))
            elif via is not None and key == "END" and len(f) >= 2 and f[1] == via:
                via = None
            elif key == "MACRO":
                macro = f[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
                layer = None
            elif macro is not None and key == "SIZE":
                macros[macro]["size"] = (float(f[1]), float(f[3]))
            elif macro is not None and key == "PIN":
                pin = f[1]
            elif macro is not None and pin is not None and key == "LAYER":
                port_layer = f[1]
            elif macro is not None and pin is not None and key == "RECT":
                macros[macro]["pins"][pin].append((port_layer,) + tuple(float(v) for v in f[1:5]))
            elif macro is not None and pin is not None and key == "POLYGON":
                fail("polygon pin %s/%s is not read" % (macro, pin))
            elif macro is not None and key == "END" and len(f) >= 2 and f[1] == pin:
                pin = None
            elif macro is not None and key == "END" and len(f) >= 2 and f[1] == macro:
                macro = None
    return widths, vias, macros


# DEF: sections and net entries, kept as text

class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.section = {}
        for i, line in enumerate(self.lines):
            m = re.match(r"^(COMPONENTS|SPECIALNETS|NETS) \d+ ;", line)
            if m:
                start = i
            m = re.match(r"^END (COMPONENTS|SPECIALNETS|NETS)$", line)
            if m:
                self.section[m.group(1)] = (start, i)
        for name in ("COMPONENTS", "NETS"):
            if name not in self.section:
                fail("%s has no %s section" % (path, name))
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40])).group(1))
        self.nets = {}
        self.order = []
        start, end = self.section["NETS"]
        i = start + 1
        while i < end:
            if not self.lines[i].strip().startswith("- "):
                fail("%s: unexpected line %d in NETS: %s" % (path, i + 1, self.lines[i][:80]))
            j = i
            while not self.lines[j].rstrip().endswith(";"):
                j += 1
            name = self.lines[i].split()[1]
            self.nets[name] = self.lines[i:j + 1]
            self.order.append(name)
            i = j + 1
        declared = int(self.lines[start].split()[1])
        if declared != len(self.order):
            fail("%s declares %d nets and holds %d" % (path, declared, len(self.order)))
        self.places = {}
        start, end = self.section["COMPONENTS"]
        text = "\n".join(self.lines[start + 1:end])
        for m in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)[^;]*;",
                             text):
            self.places[m.group(1)] = (m.group(2), int(m.group(3)), int(m.group(4)), m.group(5))


def split_entry(lines):
    """Header text (name, pins, attributes) and one line for each piece of wiring."""
    text = "\n".join(lines)
    m = re.search(r"\+ (ROUTED|FIXED)\b", text)
    cut = m.start() if m else -1
    header = text if cut < 0 else text[:cut]
    header = header.rstrip().rstrip(";").rstrip()
    pieces = []
    if cut >= 0:
        body = text[cut:].rstrip().rstrip(";")
        for part in re.split(r"\+ (?:ROUTED|FIXED)\b|\bNEW\b", body):
            part = " ".join(part.split())
            if part:
                pieces.append(part)
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    attributes = header[header.rfind(")") + 1:].strip() if pins else " ".join(header.split()[2:])
    return header, pins, attributes, pieces


def parse_piece(piece, last=None):
    """A piece is one segment, one via or one patch on its layer."""
    f = piece.split()
    layer = f[0]
    rest = piece[len(layer):].strip()
    taper = False
    if rest.startswith("TAPER"):
        taper = True
        rest = rest[len("TAPER"):].strip()
    points = []
    for m in POINT.finditer(rest):
        x, y, ext = m.groups()
        px = points[-1][0] if x == "*" else int(x)
        py = points[-1][1] if y == "*" else int(y)
        points.append((px, py, None if ext is None else int(ext)))
    tail = POINT.sub(" ", rest).split()
    if len(points) == 2 and not tail:
        return {"kind": "segment", "layer": layer, "points": points, "taper": taper}
    if len(points) == 1 and len(tail) == 1:
        return {"kind": "via", "layer": layer, "points": points, "via": tail[0], "taper": taper}
    m = re.match(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", " ".join(tail)) if len(points) == 1 else None
    if m:
        return {"kind": "patch", "layer": layer, "points": points, "rect": tuple(int(v) for v in m.groups()),
                "taper": taper}
    fail("unread wiring: %s" % piece)


def shapes(piece, widths, vias, dbu):
    """(layer, x0, y0, x1, y1) in DEF units."""
    layer = piece["layer"]
    (x, y, ext) = piece["points"][0]
    if piece["kind"] == "segment":
        (x2, y2, ext2) = piece["points"][1]
        half = int(round(widths[layer] * dbu / 2))
        e1 = half if ext is None else ext
        e2 = half if ext2 is None else ext2
        if x == x2:
            lo, hi = (y, y2) if y <= y2 else (y2, y)
            el, eh = (e1, e2) if y <= y2 else (e2, e1)
            return [(layer, x - half, lo - el, x + half, hi + eh)]
        if y == y2:
            lo, hi = (x, x2) if x <= x2 else (x2, x)
            el, eh = (e1, e2) if x <= x2 else (e2, e1)
            return [(layer, lo - el, y - half, hi + eh, y + half)]
        fail("diagonal wire %s" % piece)
    if piece["kind"] == "patch":
        a, b, c, d = piece["rect"]
        return [(layer, x + a, y + b, x + c, y + d)]
    if piece["via"] not in vias:
        fail("via %s is not in the LEFs" % piece["via"])
    return [(l, x + int(round(a * dbu)), y + int(round(b * dbu)), x + int(round(c * dbu)), y + int(round(d * dbu)))
            for (l, a, b, c, d) in vias[piece["via"]]]


def overlap(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def pin_shapes(inst, pin, places, macros, dbu):
    cell, x, y, orient = places[inst]
    if cell not in macros or pin not in macros[cell]["pins"]:
        fail("no LEF pin %s/%s (%s)" % (inst, pin, cell))
    w, h = macros[cell]["size"]
    out = []
    for (layer, a, b, c, d) in macros[cell]["pins"][pin]:
        if orient == "N":
            box = (a, b, c, d)
        elif orient == "FS":
            box = (a, h - d, c, h - b)
        elif orient == "S":
            box = (w - c, h - d, w - a, h - b)
        elif orient == "FN":
            box = (w - c, b, w - a, d)
        else:
            fail("orientation %s of %s is not read" % (orient, inst))
        out.append((layer, x + int(round(box[0] * dbu)), y + int(round(box[1] * dbu)),
                    x + int(round(box[2] * dbu)), y + int(round(box[3] * dbu))))
    return out


def trim(name, pieces, kept_pins, lost_pins, places, macros, widths, vias, dbu):
    """Drop the wiring that led only to lost pins; keep every other piece."""
    parsed = [parse_piece(p) for p in pieces]
    geometry = [shapes(p, widths, vias, dbu) for p in parsed]
    wires = [i for i, p in enumerate(parsed) if p["kind"] != "patch"]
    touch = lambda i, boxes: any(overlap(a, b) for a in geometry[i] for b in boxes)
    neighbours = {i: {j for j in wires if j != i and any(overlap(a, b) for a in geometry[i] for b in geometry[j])}
                  for i in wires}
    kept_boxes = [box for inst, pin in kept_pins for box in pin_shapes(inst, pin, places, macros, dbu)]
    lost_boxes = [box for inst, pin in lost_pins for box in pin_shapes(inst, pin, places, macros, dbu)]
    anchored = {i for i in wires if touch(i, kept_boxes)}

    def joined(alive):
        if not alive:
            return True
        seen, todo = set(), [min(alive)]
        while todo:
            i = todo.pop()
            if i not in seen:
                seen.add(i)
                todo.extend(neighbours[i] & alive)
        return seen == alive

    # What lands on a lost pin goes first. Then, nearest the lost pins
    # first, each piece goes whose loss leaves the rest joined. Wiring
    # above Metal4 stays, and so does a Metal4 wire under a kept Via4,
    # which would otherwise leave a landing under the minimum area.
    first = {i for i in wires if touch(i, lost_boxes)}
    alive = set(wires) - first
    distance, frontier = {i: 0 for i in first}, sorted(first)
    while frontier:
        nxt = []
        for i in frontier:
            for j in sorted(neighbours[i]):
                if j not in distance and j not in anchored:
                    distance[j] = distance[i] + 1
                    nxt.append(j)
        frontier = nxt
    kept_above = lambda: {i for i in alive if above(pieces[i])}
    changed = True
    while changed:
        changed = False
        for i in sorted((j for j in distance if j in alive), key=lambda j: (distance[j], j)):
            if i in anchored or above(pieces[i]):
                continue
            if parsed[i]["kind"] == "segment" and parsed[i]["layer"] == FREE_LAYERS[-1] and \
                    any(j in neighbours[i] and HELD_VIA in pieces[j] for j in kept_above()):
                continue
            if joined(alive - {i}):
                alive.discard(i)
                changed = True
    bad = alive & first
    if bad:
        fail("%s: wiring kept over a lost pin: %s" % (name, pieces[min(bad)]))

    # the kept pins must still be joined by what is left
    if alive:
        seen, todo = set(), [min(alive)]
        while todo:
            i = todo.pop()
            if i in seen:
                continue
            seen.add(i)
            todo.extend(neighbours[i] & alive)
        if seen != alive:
            fail("%s: trimming splits the wiring" % name)
        for inst, pin in kept_pins:
            boxes = pin_shapes(inst, pin, places, macros, dbu)
            if not any(touch(i, boxes) for i in alive):
                fail("%s: %s/%s lost its wiring" % (name, inst, pin))
    for i, p in enumerate(parsed):
        if p["kind"] == "patch":
            if any(j in alive for j in wires if any(overlap(a, b) for a in geometry[i] for b in geometry[j])):
                alive.add(i)
    removed = [pieces[i] for i in range(len(pieces)) if i not in alive]
    kept = [pieces[i] for i in range(len(pieces)) if i in alive]
    return kept, removed


def above(piece):
    return piece.split()[0] not in FREE_LAYERS or bool(re.search(r"\b%s" % HELD_VIA, piece))


def entry_text(name, pins, attributes, pieces, fixed=()):
    head = "    - %s %s" % (name, " ".join("( %s %s )" % pin for pin in pins))
    if attributes:
        head += " " + attributes
    if not pieces and not fixed:
        return [head + " ;"]
    lines = [head]
    for status, group in (("FIXED", list(fixed)), ("ROUTED", list(pieces))):
        if group:
            lines += ["      + %s %s" % (status, group[0])] + ["      NEW " + p for p in group[1:]]
    lines[-1] += " ;"
    return lines


def read_table(path):
    rows = []
    with open(path) as f:
        for number, row in enumerate(csv.reader(line for line in f if not line.startswith("#")), 1):
            if number == 1:
                if row != ["cell", "pin", "net_before", "net_after"]:
                    fail("%s: header is %s" % (path, row))
                continue
            if len(row) != 4 or not row[0] or not row[1] or not row[3]:
                fail("%s: unread row %s" % (path, row))
            rows.append(tuple(row))
    if not rows:
        fail("%s has no rows" % path)
    return rows


def apply_table(d, rows):
    pins = {}
    attributes = {}
    pieces = {}
    for name in d.order:
        _, p, a, w = split_entry(d.nets[name])
        pins[name] = list(p)
        attributes[name] = a
        pieces[name] = w
    lost, gained = defaultdict(list), defaultdict(list)
    def known(name, table):
        # the table writes names as the netlist does; DEF escapes brackets
        # that are part of a name
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        return escaped if escaped in table and name not in table else name

    for cell, pin, before, after in rows:
        cell, before, after = known(cell, d.places), known(before, pins) if before else before, known(after, pins)
        if cell not in d.places:
            fail("%s is not a component" % cell)
        if before:
            if before not in pins:
                fail("%s is not a net" % before)
            if (cell, pin) not in pins[before]:
                fail("%s/%s is not on %s" % (cell, pin, before))
            pins[before].remove((cell, pin))
            lost[before].append((cell, pin))
        else:
            for name, plist in pins.items():
                if (cell, pin) in plist:
                    fail("%s/%s is on %s, the table has it open" % (cell, pin, name))
        if after not in pins:
            pins[after] = []
            attributes[after] = "+ USE SIGNAL"
            pieces[after] = []
        pins[after].append((cell, pin))
        gained[after].append((cell, pin))
    return pins, attributes, pieces, lost, gained


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("step", choices=("scratch", "splice"))
    ap.add_argument("--def", dest="def_path", required=True, help="release 1.4's routed DEF")
    ap.add_argument("--edits", required=True)
    ap.add_argument("--lef", nargs="+", required=True)
    ap.add_argument("--scratch", help="the scratch DEF (splice)")
    ap.add_argument("--routed", help="the routed scratch DEF (splice)")
    ap.add_argument("--nets", help="the table's nets, one a line (scratch)")
    ap.add_argument("--out", required=True)
    ap.add_argument("--report", help="nets by treatment, trimmed pieces")
    ap.add_argument("--top-layer", default="Metal4", choices=("Metal4", "Metal5"),
                    help="highest layer that the table's nets may use")
    args = ap.parse_args()
    global FREE_LAYERS, HELD_VIA
    if args.top_layer == "Metal5":
        FREE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
        HELD_VIA = "TopVia1"

    widths, vias, macros = read_lefs(args.lef)
    d = Def(args.def_path)
    rows = read_table(args.edits)
    pins, attributes, pieces, lost, gained = apply_table(d, rows)
    # Every net of the table takes its new pins. Wires that led only to a
    # lost pin go; the rest stays, and the router adds what is missing.
    # Spare ties go whole.
    table = sorted(set(gained) | set(lost))
    report = ["nets of the table: %d (%d new)" % (len(table), len([n for n in table if n not in d.nets]))]
    wiring = {}
    for name in table:
        upper = any(above(p) for p in pieces[name])
        if name.startswith("spare_") and not upper:
            # a tie's trunk runs over the spare pins that it leaves, so
            # the tie is routed anew
            wiring[name] = []
            report.append("tie %s routed anew" % name)
        elif name in lost and pieces[name]:
            staying = [pin for pin in pins[name] if pin not in gained.get(name, [])]
            kept, removed = trim(name, pieces[name], staying, lost[name], d.places, macros, widths, vias, d.dbu)
            upper = [p for p in removed if above(p)]
            if upper:
                fail("%s: trimming would remove wiring above %s: %s" % (name, FREE_LAYERS[-1], upper[0]))
            report.append("trimmed %s: %d of %d pieces removed" % (name, len(removed), len(pieces[name])))
            wiring[name] = kept
        else:
            wiring[name] = pieces[name]

    out = []
    nstart, nend = d.section["NETS"]
    out.extend(d.lines[:nstart])
    names = list(d.order) + [n for n in table if n not in d.nets]
    out.append("NETS %d ;" % len(names))
    if args.step == "scratch":
        # Every other net is fixed, and so is the wiring above Metal4 of the
        # table's nets, so that the router can move neither
        for name in names:
            if name in wiring and name not in gained and any(above(p) for p in wiring[name]):
                # trimmed, and held whole, since the router would move its wires
                out.extend(entry_text(name, pins[name], attributes[name], [], wiring[name]))
            elif name in wiring:
                out.extend(entry_text(name, pins[name], attributes[name],
                                      [p for p in wiring[name] if not above(p)],
                                      [p for p in wiring[name] if above(p)]))
            else:
                out.extend(line.replace("+ ROUTED", "+ FIXED") for line in d.nets[name])
        open(args.nets, "w").write("\n".join(table) + "\n")
    else:
        if not args.routed or not args.scratch:
            fail("splice needs --scratch and --routed")
        before = Def(args.scratch)
        routed = Def(args.routed)
        moved = []
        for name in names:
            if name not in routed.nets:
                fail("%s is not in the routed scratch DEF" % name)
            _, rpins, rattr, rpieces = split_entry(routed.nets[name])
            _, bpins, battr, bpieces = split_entry(before.nets[name])
            if sorted(rpins) != sorted(bpins):
                fail("%s has other pins in the routed scratch DEF" % name)
            # the router may write a fixed net's pieces again, once twice
            if name in wiring or set(rpieces) != set(bpieces):
                if name not in wiring:
                    moved.append(name)
                if sorted(p for p in rpieces if above(p)) != sorted(p for p in bpieces if above(p)):
                    fail("%s: its wiring above %s changed" % (name, FREE_LAYERS[-1]))
                if not rpieces and len(rpins) > 1:
                    fail("%s is not routed" % name)
                out.extend(entry_text(name, pins.get(name, rpins), attributes.get(name, rattr), rpieces))
            else:
                out.extend(d.nets[name])
        report.append("nets outside the table that the router moved: %d%s" %
                      (len(moved), (" (" + ", ".join(moved[:10]) + ")") if moved else ""))
        if moved:
            fail("the router moved %d nets outside the table: %s" % (len(moved), ", ".join(moved[:10])))
    out.extend(d.lines[nend:])
    open(args.out, "w").write("\n".join(out))
    if args.report:
        open(args.report, "w").write("\n".join(report) + "\n")
    print("metal def %s: %d nets of the table, %d nets held" % (args.step, len(table), len(d.order) - len(set(table) & set(d.nets))))


if __name__ == "__main__":
    main()
