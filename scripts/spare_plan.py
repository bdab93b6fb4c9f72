#!/usr/bin/env python3
"""Spare-cell clusters of one routed level: regions, positions, sites, ties
and clocks.

Reads what flow/spare_dump.tcl wrote of a routed level and plans the
clusters as the physical specification gives them (Spare cells): regions
found from the placed macros or slices, cluster centres chosen for coverage
first, each cluster on the free sites of a window sized from the free
fraction around it, every flop on an unbroken run of free sites, and within
the window the sites where the placed density is lowest. Writes the edits
for flow/spare_apply.tcl, the free sites of every region, and a summary.
No release cell moves: a spare takes only sites that fill holds.
"""

import argparse
import bisect
import math
import sys
from collections import defaultdict

import numpy as np

# One cluster: 24 spares and 8 ties (Physical specification, Spare cells)
CLUSTER = [
    ("dff", "sg13g2_sdfrbpq_1", 2),
    ("inv", "sg13g2_inv_2", 4),
    ("nand", "sg13g2_nand2_1", 4),
    ("nor", "sg13g2_nor2_1", 4),
    ("aoi", "sg13g2_a21oi_1", 2),
    ("oai", "sg13g2_o21ai_1", 2),
    ("mux", "sg13g2_mux2_1", 2),
    ("xor", "sg13g2_xor2_1", 1),
    ("xnor", "sg13g2_xnor2_1", 1),
    ("buf", "sg13g2_buf_4", 2),
    ("lo", "sg13g2_tielo", 7),
    ("hi", "sg13g2_tiehi", 1),
]
MAX_FANOUT = 8          # Liberty's default_max_fanout
COVER_UM = 250.0        # Manhattan, cell centre to cluster centre


def parse(path):
    d = {"rows": [], "blocks": [], "halos": [], "blockages": [], "cells": [], "pins": {},
         "leaves": {}, "sinks": defaultdict(list)}
    for line in open(path):
        f = line.split()
        if not f:
            continue
        k = f[0]
        if k in ("die", "core"):
            d[k] = tuple(map(float, f[1:5]))
        elif k == "site":
            d["site"] = (float(f[1]), float(f[2]))
        elif k == "row":
            d["rows"].append((f[1], float(f[2]), float(f[3]), f[4], int(f[5])))
        elif k == "block":
            d["blocks"].append((f[1], f[2]) + tuple(map(float, f[3:7])))
        elif k == "halo":
            d["halos"].append((f[1],) + tuple(map(float, f[2:6])))
        elif k == "blockage":
            d["blockages"].append(tuple(map(float, f[1:5])))
        elif k == "cell":
            d["cells"].append((f[1], f[2], f[3]) + tuple(map(float, f[4:8])))
        elif k == "pins":
            d["pins"][f[1]] = f[2:]
        elif k == "leaf":
            d["leaves"][f[1]] = dict(loads=int(f[2]), root=f[3], gated=int(f[4]),
                                     xd=float(f[5]), yd=float(f[6]), driver=f[7])
        elif k == "sink":
            d["sinks"][f[1]].append((float(f[2]), float(f[3])))
        else:
            sys.exit(f"spare plan: unparsed line in {path}: {line.strip()}")
    for key in ("die", "core", "site"):
        if key not in d:
            sys.exit(f"spare plan: {path} has no {key} record")
    return d


# ---------------------------------------------------------------- regions
class Region:
    def __init__(self, name, box, count, axis):
        self.name, self.box, self.count, self.axis = name, box, count, axis

    def contains(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x <= x1 and y0 <= y <= y1


def slice_regions(d):
    """The slice clock tree's regions (Physical specification, Slice clock
    tree by region), from the placed SRAMs: the logic band, both corridors,
    both halves of each channel and the open ends of the strips."""
    macros = [b for b in d["blocks"]]
    if len(macros) != 6:
        sys.exit(f"spare plan: expected six SRAMs in the slice, found {len(macros)}")
    die = d["die"]
    west = min(m[2] for m in macros)
    east = max(m[4] for m in macros)
    band = max(m[5] for m in macros)
    strips = []
    for m in sorted(macros, key=lambda m: m[3]):
        if strips and abs(strips[-1][0] - m[3]) < 1.0:
            strips[-1][1] = max(strips[-1][1], m[5])
            strips[-1][2].append(m)
        else:
            strips.append([m[3], m[5], [m]])
    regions = [Region("logic", (0.0, band, die[2], die[3]), 5, "x"),
               Region("corridor_west", (0.0, die[1], west, band), 2, "y"),
               Region("corridor_east", (east, die[1], die[2], band), 2, "y")]
    for number, (bottom, top, members) in enumerate(strips, 1):
        x = west
        for m in sorted(members, key=lambda m: m[2]):
            if m[2] - x > 20.0:
                regions.append(Region(f"strip{number}_end", (x, bottom, m[2], top), 1, "x"))
            x = max(x, m[4])
        if east - x > 20.0:
            regions.append(Region(f"strip{number}_end", (x, bottom, east, top), 1, "x"))
    for i in range(1, len(strips)):
        bottom = strips[i - 1][1]
        top = strips[i][0]
        if top - bottom < 20.0:
            continue
        facing = strips[i - 1][2] + strips[i][2]
        name = "ingress" if any("u_ingress" in m[0] for m in facing) else "reassembly"
        regions.append(Region(f"{name}", (west, bottom, east, top), 3, "x"))
    return regions


def channel_half(d, region, x):
    """A channel's half (west or east), divided where the clock tree divides
    it: at the gap between macro ends nearest the channel's middle."""
    x0, y0, x1, y1 = region.box
    facing = [m for m in d["blocks"] if abs(m[5] - y0) < 1.0 or abs(m[3] - y1) < 1.0]
    middle = (x0 + x1) / 2.0
    cut = None
    for m in facing:
        edge = m[4]
        if edge >= x1 - 1.0:
            continue
        nxt = min([o[2] for o in facing if o[2] >= edge - 0.01] + [x1])
        if any(o[2] < edge + 0.01 < o[4] for o in facing):
            continue
        cand = (edge + nxt) / 2.0
        if cut is None or abs(cand - middle) < abs(cut - middle):
            cut = cand
    if cut is None:
        cut = middle
    return "west" if x < cut else "east"


def hub_regions(d, channel):
    """The hub: the band between the slice rows less its channels, along
    its whole length. The record SRAM's box and halo are kept out below."""
    slices = [b for b in d["blocks"] if b[1] == "evb_slice"]
    if len(slices) != 4:
        sys.exit(f"spare plan: expected four slices at the top, found {len(slices)}")
    mid = (d["die"][1] + d["die"][3]) / 2.0
    south = max(b[5] for b in slices if b[5] < mid)
    north = min(b[3] for b in slices if b[3] > mid)
    core = d["core"]
    return [Region("hub", (core[0], south + channel, core[2], north - channel), 20, "x")]


# -------------------------------------------------------------- occupancy
class Sites:
    """Free sites of every row: a release cell's sites are taken, fill's
    are free, and so are no sites under a macro, its halo or a keep-out."""

    def __init__(self, d, keepouts):
        self.sw, self.rh = d["site"]
        self.rows = sorted(d["rows"], key=lambda r: (r[2], r[1]))
        self.free = []
        self.taken = []
        by_y = defaultdict(list)
        for i, (name, x, y, orient, n) in enumerate(self.rows):
            self.free.append(np.ones(n, dtype=bool))
            by_y[round(y, 3)].append(i)
        self.by_y = by_y
        self.ys = sorted(by_y)
        for c in d["cells"]:
            if c[2] == "fill":
                continue
            self.mark(c[3], c[4], c[5], c[6])
        for b in keepouts:
            self.mark(*b)
        self.taken = [~f for f in self.free]

    def row_span(self, i, x0, x1):
        name, rx, ry, orient, n = self.rows[i]
        a = max(0, int(math.floor((x0 - rx) / self.sw + 1e-6)))
        b = min(n, int(math.ceil((x1 - rx) / self.sw - 1e-6)))
        return a, b

    def rows_in(self, y0, y1):
        return [i for i, r in enumerate(self.rows) if r[2] >= y0 - 1e-6 and r[2] + self.rh <= y1 + 1e-6]

    def mark(self, x0, y0, x1, y1):
        low = bisect.bisect_left(self.ys, y0 - self.rh + 1e-6)
        high = bisect.bisect_left(self.ys, y1 - 1e-6)
        for y in self.ys[low:high]:
            for i in self.by_y[y]:
                a, b = self.row_span(i, x0, x1)
                if b > a:
                    self.free[i][a:b] = False

    def count(self, box):
        total = free = 0
        for i in self.rows_in(box[1], box[3]):
            a, b = self.row_span(i, box[0], box[2])
            if b > a:
                total += b - a
                free += int(self.free[i][a:b].sum())
        return total, free

    def runs(self, i, a, b, width):
        """Start sites of every run of `width` free sites within [a, b)."""
        seg = self.free[i][a:b].astype(np.int32)
        if len(seg) < width:
            return []
        c = np.concatenate([[0], np.cumsum(seg)])
        ok = (c[width:] - c[:-width]) == width
        return [a + int(k) for k in np.nonzero(ok)[0]]

    def longest_run(self, box):
        best = 0
        for i in self.rows_in(box[1], box[3]):
            a, b = self.row_span(i, box[0], box[2])
            run = 0
            for v in self.free[i][a:b]:
                run = run + 1 if v else 0
                best = max(best, run)
        return best


# --------------------------------------------------------------- coverage
def worst(points, centres):
    dist = np.min(np.abs(points[:, None, 0] - centres[None, :, 0])
                  + np.abs(points[:, None, 1] - centres[None, :, 1]), axis=1)
    return dist


def score(points, centres):
    dist = worst(points, centres)
    return (float(dist.max()), float(np.percentile(dist, 99)), float(dist.mean()))


def place_centres(regions, points, keepouts, margin, fixed=False):
    """Evenly along each region's long axis, then moved for coverage: each
    centre in turn steps within its region while the farthest cell gets
    nearer (ties broken by the 99th percentile and the mean)."""
    centres, owner = [], []
    for r in regions:
        x0, y0, x1, y1 = r.box
        if r.name == "hub":
            # two aligned rows of r.count / 2, either side of the centre line
            per_row = r.count // 2
            pitch = (x1 - x0) / per_row
            ym = (y0 + y1) / 2.0
            off = (y1 - y0) / 4.0
            for row in (ym - off, ym + off):
                for k in range(per_row):
                    centres.append([x0 + pitch * (k + 0.5), row])
                    owner.append(r)
            continue
        for k in range(r.count):
            share = (k + 0.5) / r.count
            if r.axis == "x":
                centres.append([x0 + share * (x1 - x0), (y0 + y1) / 2.0])
            else:
                centres.append([(x0 + x1) / 2.0, y0 + share * (y1 - y0)])
            owner.append(r)
    centres = np.array(centres, dtype=float)

    def allowed(k, x, y):
        x0, y0, x1, y1 = owner[k].box
        mx = min(margin[0], (x1 - x0) / 2.0)
        my = min(margin[1], (y1 - y0) / 2.0)
        if not (x0 + mx <= x <= x1 - mx and y0 + my <= y <= y1 - my):
            return False
        for b in keepouts:
            if b[0] - margin[0] < x < b[2] + margin[0] and b[1] - margin[1] < y < b[3] + margin[1]:
                return False
        return True

    # a centre that starts in a keep-out moves out of it along y first
    for k in range(len(centres)):
        if not allowed(k, *centres[k]):
            for step in np.arange(3.78, 400, 3.78):
                moved = False
                for dx, dy in ((0, step), (0, -step), (step, 0), (-step, 0)):
                    if allowed(k, centres[k][0] + dx, centres[k][1] + dy):
                        centres[k] += (dx, dy)
                        moved = True
                        break
                if moved:
                    break
    if fixed:
        return centres, owner
    best = score(points, centres)
    for step in (80.0, 40.0, 20.0, 10.0, 5.0):
        improved = True
        while improved:
            improved = False
            for k in range(len(centres)):
                for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
                    x, y = centres[k][0] + dx, centres[k][1] + dy
                    if not allowed(k, x, y):
                        continue
                    trial = centres.copy()
                    trial[k] = (x, y)
                    s = score(points, trial)
                    if s < best:
                        best, centres, improved = s, trial, True
    return centres, owner


# ----------------------------------------------------------------- sites
def density_map(sites):
    """Placed density around every site: taken sites in a box of 11 sites
    by 3 rows about it, from the release's cells alone."""
    dens = []
    for i, r in enumerate(sites.rows):
        t = sites.taken[i].astype(float)
        k = np.ones(11) / 11.0
        dens.append(np.convolve(t, k, mode="same"))
    # neighbouring rows at the same x range
    out = []
    for i, r in enumerate(sites.rows):
        acc = dens[i].copy()
        cnt = 1
        for dy in (-sites.rh, sites.rh):
            for j in sites.by_y.get(round(r[2] + dy, 3), []):
                rj = sites.rows[j]
                if abs(rj[1] - r[1]) < 1e-6 and rj[4] == r[4]:
                    acc += dens[j]
                    cnt += 1
        out.append(acc / cnt)
    return out


def place_cluster(sites, dens, centre, window, widths, order):
    """Sites for one cluster's cells in the window about centre, flops
    first. Returns {cell: (row, site)} or None where they do not fit."""
    w, h = window
    x0, x1 = centre[0] - w / 2.0, centre[0] + w / 2.0
    y0, y1 = centre[1] - h / 2.0, centre[1] + h / 2.0
    rows = sites.rows_in(y0, y1)
    saved = {i: sites.free[i].copy() for i in rows}
    placed = {}
    for cell in order:
        n = widths[cell]
        best = None
        for i in rows:
            a, b = sites.row_span(i, x0, x1)
            for s in sites.runs(i, a, b, n):
                rx, ry = sites.rows[i][1], sites.rows[i][2]
                cx = rx + (s + n / 2.0) * sites.sw
                cy = ry + sites.rh / 2.0
                key = (round(float(dens[i][s:s + n].mean()), 1),
                       abs(cx - centre[0]) + abs(cy - centre[1]))
                if best is None or key < best[0]:
                    best = (key, i, s)
        if best is None:
            for i in rows:
                sites.free[i][:] = saved[i]
            return None
        _, i, s = best
        sites.free[i][s:s + n] = False
        placed[cell] = (i, s)
    return placed


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("dump")
    ap.add_argument("--level", choices=("slice", "evb"), required=True)
    ap.add_argument("--channel", type=float, default=0.0,
                    help="top: the channel between the slice rows and the hub, um")
    ap.add_argument("--keepout", type=float, default=10.0,
                    help="top: clearance kept round the record SRAM, um")
    ap.add_argument("--start", default="", help="the routed layout the dump was read from, for the tables")
    ap.add_argument("--edits", help="Tcl edits for flow/spare_apply.tcl")
    ap.add_argument("--sites", help="free sites by region, as a table")
    ap.add_argument("--summary", help="clusters with their windows and clocks")
    ap.add_argument("--cover-margin", type=float, default=3.0,
                    help="um kept under the coverage limit as the clusters are placed")
    ap.add_argument("--skip-region", default="",
                    help="leave this region's clusters out (the check's faulty case)")
    args = ap.parse_args()

    d = parse(args.dump)
    masters = {kind: m for kind, m, n in CLUSTER}
    widths_um = {}
    for c in d["cells"]:
        widths_um.setdefault(c[1], c[5] - c[3])
    for kind, m, n in CLUSTER:
        if m not in d["pins"]:
            sys.exit(f"spare plan: the dump lists no pins of {m}")

    keepouts = []
    if args.level == "slice":
        regions = slice_regions(d)
        covered = [c for c in d["cells"] if c[2] == "cell"]
    else:
        regions = hub_regions(d, args.channel)
        hub = regions[0].box
        for b in d["blocks"]:
            if b[1] != "evb_slice":
                keepouts.append((b[2] - args.keepout, b[3] - args.keepout,
                                 b[4] + args.keepout, b[5] + args.keepout))
        covered = [c for c in d["cells"] if c[2] == "cell"
                   and hub[1] <= (c[4] + c[6]) / 2.0 <= hub[3]]
    for h in d["halos"]:
        keepouts.append(h[1:])
    sites = Sites(d, keepouts)
    points = np.array([((c[3] + c[5]) / 2.0, (c[4] + c[6]) / 2.0) for c in covered])

    # free sites of every region, before anything is placed
    table = []
    for r in regions:
        total, free = sites.count(r.box)
        table.append((r.name, r.box, total, free, sites.longest_run(r.box)))

    # cell widths in sites, from the kit's LEF via the dump's masters
    site_w = sites.sw
    lef_w = {"sg13g2_sdfrbpq_1": 16.8, "sg13g2_inv_2": 1.92, "sg13g2_nand2_1": 1.92,
             "sg13g2_nor2_1": 1.92, "sg13g2_a21oi_1": 2.4, "sg13g2_o21ai_1": 2.4,
             "sg13g2_mux2_1": 4.8, "sg13g2_xor2_1": 3.84, "sg13g2_xnor2_1": 3.84,
             "sg13g2_buf_4": 3.84, "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92}
    for m, w in widths_um.items():
        if m in lef_w and abs(lef_w[m] - w) > 1e-3:
            sys.exit(f"spare plan: {m} is {w} um wide in the layout, not {lef_w[m]}")
    cells = []
    for kind, m, n in CLUSTER:
        for k in range(n):
            cells.append((f"{kind}{k}", m))
    area = sum(lef_w[m] * sites.rh for _, m in cells)
    widths = {name: int(round(lef_w[m] / site_w)) for name, m in cells}
    order = sorted((name for name, _ in cells), key=lambda c: -widths[c])

    window_margin = (25.0, 15.0)
    centres, owner = place_centres(regions, points, keepouts, window_margin, fixed=args.level == "evb")
    dens = density_map(sites)

    clusters = []
    counters = defaultdict(int)
    for k, r in enumerate(owner):
        counters[r.name] += 1
        label = r.name
        if r.name in ("ingress", "reassembly"):
            label = f"{r.name}_{channel_half(d, r, centres[k][0])}"
        clusters.append(dict(region=label, centre=centres[k], index=None))
    # number clusters within each labelled region from west to east
    by_label = defaultdict(list)
    for c in clusters:
        by_label[c["region"]].append(c)
    for label, group in by_label.items():
        for i, c in enumerate(sorted(group, key=lambda c: (c["centre"][0], c["centre"][1])), 1):
            c["name"] = f"spare_{label}_{i}"

    # windows from the free fraction of a 100 x 60 um neighbourhood
    def fit(c, cx, cy, moves=True):
        total, free = sites.count((cx - 50, cy - 30, cx + 50, cy + 30))
        frac = free / total if total else 0.0
        c["free_fraction"] = frac
        need = area / max(frac, 0.05)
        w = math.sqrt(need * 5.0 / 3.0)
        h = need / w
        h = max(3, math.ceil(h / sites.rh)) * sites.rh
        c["window"] = [max(w, 40.0), h]
        # the window first moves by up to a quarter of its size, then grows
        placed = None
        for attempt in range(12):
            w, h = c["window"]
            offsets = ((0, 0), (-w / 4, 0), (w / 4, 0), (0, -2 * sites.rh), (0, 2 * sites.rh),
                       (-w / 4, -2 * sites.rh), (w / 4, -2 * sites.rh),
                       (-w / 4, 2 * sites.rh), (w / 4, 2 * sites.rh))
            for dx, dy in offsets if moves else offsets[:1]:
                centre = (cx + dx, cy + dy)
                if any(b[0] < centre[0] < b[2] and b[1] < centre[1] < b[3] for b in keepouts):
                    continue
                placed = place_cluster(sites, dens, centre, c["window"], widths, order)
                if placed:
                    c["window_centre"] = centre
                    break
            if placed:
                break
            c["window"] = [w * 1.15, h + sites.rh]
        if not placed:
            sys.exit(f"spare plan: {c['name']} found no room within "
                     f"{c['window'][0]:.0f} x {c['window'][1]:.0f} um of ({cx:.1f}, {cy:.1f})")
        c["placed"] = placed
        xs = [sites.rows[i][1] + (s + widths[n] / 2.0) * sites.sw for n, (i, s) in placed.items()]
        ys = [sites.rows[i][2] + sites.rh / 2.0 for n, (i, s) in placed.items()]
        c["mean"] = (sum(xs) / len(xs), sum(ys) / len(ys))
        c["cells"] = {n: (sites.rows[i][1] + s * sites.sw, sites.rows[i][2], sites.rows[i][3])
                      for n, (i, s) in placed.items()}

    def unfit(c):
        for n, (i, s) in c["placed"].items():
            sites.free[i][s:s + widths[n]] = True

    for c in clusters:
        fit(c, *c["centre"])

    # the windows' moves may take a cluster's cells away from the cells it
    # covers: the cluster nearest to the farthest cell moves towards it
    # until every covered cell is within the limit less a margin
    target = COVER_UM - args.cover_margin
    pushes = defaultdict(int)
    for round_ in range(60):
        means = np.array([c["mean"] for c in clusters])
        dist = worst(points, means)
        far = int(np.argmax(dist))
        if dist[far] <= target:
            break
        px, py = points[far]
        k = int(np.argmin(np.abs(means[:, 0] - px) + np.abs(means[:, 1] - py)))
        c = clusters[k]
        pushes[k] += 1
        gap = (dist[far] - target + 2.0) * pushes[k]
        mx, my = c["mean"]
        span = abs(px - mx) + abs(py - my)
        nx = mx + (px - mx) * gap / span
        ny = my + (py - my) * gap / span
        unfit(c)
        fit(c, nx, ny, moves=False)
        print(f"coverage: {c['name']} moved towards ({px:.1f}, {py:.1f}), {dist[far]:.1f} um away")
    else:
        sys.exit(f"spare plan: coverage not reached, farthest cell {dist[far]:.1f} um")

    if args.skip_region:
        clusters = [c for c in clusters if c["region"] != args.skip_region]

    # clocks: nearest core_clk leaf with no gate above it and room for one.
    # A leaf driven by a 1x cell was sized for its one or two registers:
    # four spare flops and 250 um of wire on one took its clock edge to
    # 0.19 ns against the 0.15 ns limit, so such leaves are not taken.
    leaves = {n: v for n, v in d["leaves"].items()
              if v["root"] == "core_clk" and not v["gated"] and not v["driver"].endswith("_1")}
    extra = defaultdict(int)
    for c in clusters:
        c["clocks"] = {}
        for n in sorted(c["cells"]):
            if not n.startswith("dff"):
                continue
            fx, fy, _ = c["cells"][n]
            fx += lef_w["sg13g2_sdfrbpq_1"] / 2.0
            fy += sites.rh / 2.0
            best = None
            for net, v in leaves.items():
                if v["loads"] + extra[net] + 1 > MAX_FANOUT:
                    continue
                pts = d["sinks"][net] + ([(v["xd"], v["yd"])] if v["xd"] >= 0 else [])
                dist = min(abs(px - fx) + abs(py - fy) for px, py in pts)
                if best is None or dist < best[0]:
                    best = (dist, net)
            if best is None:
                sys.exit(f"spare plan: no free-running core_clk leaf with room for {c['name']}_{n}")
            extra[best[1]] += 1
            c["clocks"][n] = (best[1], best[0], leaves[best[1]]["loads"] + extra[best[1]])

    # ties: each input to the nearest tielo with room, RESET_B to the tiehi
    for c in clusters:
        pos = {n: (x + lef_w[masters[n.rstrip('0123456789')]] / 2.0, y) for n, (x, y, o) in c["cells"].items()}
        ties = {}
        room = {f"lo{k}": MAX_FANOUT for k in range(7)}
        inputs = []
        for n, _ in cells:
            kind = n.rstrip("0123456789")
            if kind in ("lo", "hi"):
                continue
            for pin in d["pins"][masters[kind]]:
                if pin == "RESET_B":
                    ties[(n, pin)] = "hi0"
                else:
                    inputs.append((n, pin))
        # farthest-first keeps the long connections short
        inputs.sort(key=lambda ip: -min(abs(pos[ip[0]][0] - pos[t][0]) + abs(pos[ip[0]][1] - pos[t][1])
                                        for t in room))
        for n, pin in inputs:
            cand = sorted(room, key=lambda t: abs(pos[n][0] - pos[t][0]) + abs(pos[n][1] - pos[t][1]))
            for t in cand:
                if room[t]:
                    room[t] -= 1
                    ties[(n, pin)] = t
                    break
            else:
                sys.exit(f"spare plan: {c['name']} has no tie with room for {n}/{pin}")
        c["ties"] = ties

    # coverage with the clusters as placed
    mean_centres = np.array([c["mean"] for c in clusters])
    dist = worst(points, mean_centres)
    far = int(np.argmax(dist))

    if args.sites:
        with open(args.sites, "w") as out:
            out.write(f"# Free sites by region of {args.level}, counted on the routed database before any spare\n"
                      f"# {args.start}\n"
                      f"# (generated by scripts/spare_plan.py from flow/spare_dump.tcl's dump)\n")
            out.write(f"{'region':<16} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'sites':>9} {'free':>9} "
                      f"{'free %':>7} {'longest run':>12}\n")
            for name, box, total, free, run in table:
                out.write(f"{name:<16} {box[0]:8.1f} {box[1]:8.1f} {box[2]:8.1f} {box[3]:8.1f} {total:9d} "
                          f"{free:9d} {100.0 * free / max(total, 1):7.1f} {run:12d}\n")

    if args.edits:
        with open(args.edits, "w") as out:
            out.write("# Spare-cell clusters: generated by scripts/spare_plan.py; do not edit\n")
            for c in clusters:
                out.write(f"# {c['name']}: centre ({c['mean'][0]:.2f}, {c['mean'][1]:.2f}) um\n")
                for n, (x, y, orient) in sorted(c["cells"].items()):
                    kind = n.rstrip("0123456789")
                    out.write(f"spare_cell {c['name']}_{n} {masters[kind]} {x:.3f} {y:.3f} {orient}\n")
                for t in sorted(set(c["ties"].values())):
                    out.write(f"spare_net {c['name']}_{t}_out {c['name']}_{t} "
                              f"{'H' if t.startswith('hi') else 'L'}\n")
                for (n, pin), t in sorted(c["ties"].items()):
                    out.write(f"spare_hook {c['name']}_{n} {pin} {c['name']}_{t}_out\n")
                for n, (net, dd, loads) in sorted(c["clocks"].items()):
                    out.write(f"spare_hook {c['name']}_{n} CLK {{{net}}}\n")

    lines = []
    lines.append(f"{args.level}: {len(clusters)} clusters of {len(cells)} cells "
                 f"({len(clusters) * len(cells)} cells, {len(clusters) * area:.0f} um2 of "
                 f"{sum((c[5] - c[3]) * (c[6] - c[4]) for c in covered):.0f} um2 of covered standard cells)")
    lines.append(f"covered cells {len(points)}; farthest from a cluster {dist[far]:.1f} um at "
                 f"({points[far][0]:.1f}, {points[far][1]:.1f}); 99th percentile {np.percentile(dist, 99):.1f} um")
    lines.append(f"{'cluster':<28} {'x':>8} {'y':>8} {'free':>6} {'window':>13}  clocks (net, um to it, loads after)")
    for c in clusters:
        clk = "; ".join(f"{n} {net} {dd:.1f} {loads}" for n, (net, dd, loads) in sorted(c["clocks"].items()))
        lines.append(f"{c['name']:<28} {c['mean'][0]:8.1f} {c['mean'][1]:8.1f} {c['free_fraction']:6.2f} "
                     f"{c['window'][0]:6.1f}x{c['window'][1]:<6.1f}  {clk}")
    text = "\n".join(lines) + "\n"
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
