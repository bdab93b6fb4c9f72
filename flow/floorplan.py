#!/usr/bin/env python3
"""Slice and die outline from the synthesized cell area, written as flow/outline.mk."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Standard-cell utilization of a slice's placeable area: the outline less
# its SRAMs and their keep-outs (the rows cut around them)
UTILIZATION = 0.62
MACRO_HALO_X = 2.0
MACRO_HALO_Y = 4.0
ASPECT = 1.3
DIE_AREA_MAX = 7.0e6

# die margins around the slices and the hub; north-south sizes are whole
# rows, so that the slices sit on the top's row grid
PERIPHERY_WE = 15.36
PERIPHERY_NS = 26.46
CHANNEL = 29.76
CHANNEL_NS = 28.35

# Floor of the hub's height. The hub takes whatever height the 1.3:1 die
# leaves; at this die width global routing overflowed by 6,135 tracks at
# the floor and by 1,904 at the 370.44 um that the die leaves.
HUB_HEIGHT_MIN = 340.2

# TopMetal1 straps run at one pitch over both slice columns and the central
# channel, so slice width plus channel must be a whole number of pitches
STRAP_PITCH = 57.12
STRAP_WIDTH = 10.0

# TopMetal1 bars in the north and south periphery: VDD outside, VSS inside
BAR_MARGIN = 1.0
BAR_WIDTH = 8.5
BAR_SPACING = 2.0

# macro plan inside a slice (see the physical specification)
CORRIDOR_MIN = 100.8
MACRO_GAP = 4.8
INGRESS_CHANNEL = 94.5
REASSEMBLY_CHANNEL = 132.3
STRIP_ROWS = 32
LOGIC_BAND_MIN = 150.0

MACROS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 4,
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 2,
}
HUB_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path, errors="replace"):
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_cell_area(path, areas, skip):
    """Standard-cell area of a netlist, every flop counted as its scan twin."""
    total = 0.0
    count = 0
    flops = 0
    masters = set(areas) | set(skip)
    for line in open(path):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\(", line)
        if not found or found.group(1) not in masters or found.group(1) in skip:
            continue
        master = found.group(1)
        if master in SCAN_TWIN:
            master = SCAN_TWIN[master]
            flops += 1
        total += areas[master]
        count += 1
    return total, count, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", help="synthesized evb_slice netlist")
    parser.add_argument("--slice-area", type=float, help="slice cell area in um2, instead of a netlist")
    parser.add_argument("--top-netlist", help="synthesized evb_top netlist, for the hub's share")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAM macros")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--sources", help="also write the supply feed points, as TOML for sign-off")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    for name in list(MACROS) + [HUB_MACRO]:
        if name not in sizes:
            sys.exit(f"no LEF for {name}")

    if args.slice_netlist:
        slice_cells, slice_count, slice_flops = netlist_cell_area(
            args.slice_netlist, areas, set(MACROS))
        source = os.path.basename(args.slice_netlist)
    elif args.slice_area:
        slice_cells, slice_count, slice_flops = args.slice_area, 0, 0
        source = "estimate"
    else:
        sys.exit("give --slice-netlist or --slice-area")

    macro_area = sum(sizes[name][0] * sizes[name][1] * count for name, count in MACROS.items())
    keepout_area = sum((sizes[name][0] + 2 * MACRO_HALO_X) * (sizes[name][1] + 2 * MACRO_HALO_Y) * count
                       for name, count in MACROS.items())
    slice_area = slice_cells / UTILIZATION + keepout_area

    big_width, strip_height = sizes["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    small_width = sizes["RM_IHPSG13_1P_256x32_c2_bm_bist"][0]
    strip_pitch = STRIP_ROWS * ROW_HEIGHT
    macro_band = 4 * strip_pitch + INGRESS_CHANNEL + REASSEMBLY_CHANNEL
    margin_x = 2 * PERIPHERY_WE + CHANNEL
    fixed_y = 2 * PERIPHERY_NS + 2 * CHANNEL_NS

    # Width: the fewest strap pitches (slice plus central channel) whose
    # corridors are wide enough and whose 1.3:1 die leaves the hub the
    # height that its routes need. The slice's height follows from its area
    # in whole rows, and the hub takes the rest of the die's height.
    pitches = math.ceil((big_width + small_width + MACRO_GAP + 2 * CORRIDOR_MIN + CHANNEL) / STRAP_PITCH)
    while True:
        slice_width = round(pitches * STRAP_PITCH - CHANNEL, 2)
        slice_height = round(round(slice_area / slice_width / ROW_HEIGHT) * ROW_HEIGHT, 2)
        if slice_height - 2 * 1.89 - macro_band < LOGIC_BAND_MIN:
            slice_height = snap_up(macro_band + LOGIC_BAND_MIN + 2 * 1.89, ROW_HEIGHT)
        die_width = round(2 * slice_width + margin_x, 2)
        rows = round(die_width / ASPECT / ROW_HEIGHT)
        die_height = round(rows * ROW_HEIGHT, 2)
        hub_height = round(die_height - 2 * slice_height - fixed_y, 2)
        if hub_height >= HUB_HEIGHT_MIN - 1e-6:
            break
        pitches += 1
    corridor = math.floor((slice_width - big_width - small_width - MACRO_GAP) / 2 / SITE_WIDTH) * SITE_WIDTH

    # centre line of the slice's first strap (VSS), so that a VDD strap runs
    # down the middle of the central channel and no strap straddles a slice edge
    vdd_in_channel = slice_width + CHANNEL / 2
    strap_phase = round((vdd_in_channel - STRAP_PITCH / 2) % STRAP_PITCH, 2)
    if strap_phase < STRAP_WIDTH / 2 + 1.64:
        sys.exit(f"first strap at {strap_phase} um would cross the slice's west edge")

    die_area = die_width * die_height
    placeable = slice_width * slice_height - keepout_area
    utilization = slice_cells / placeable
    gross = (slice_cells + macro_area) / (slice_width * slice_height)

    hub_cells = 0.0
    if args.top_netlist:
        hub_cells, _, _ = netlist_cell_area(args.top_netlist, areas, {HUB_MACRO, "evb_slice"})

    if die_area > DIE_AREA_MAX:
        print(f"warning: die {die_width} x {die_height} um is {die_area / 1e6:.2f} mm2, over 7 mm2",
              file=sys.stderr)

    lines = [
        "# Outline of both levels, generated by flow/floorplan.py; rerun it, do not edit",
        f"# slice cells {slice_cells:.0f} um2 ({slice_count} cells, {slice_flops} flops as scan flops)"
        f" from {source}",
        f"# slice macros {macro_area:.0f} um2, {keepout_area:.0f} um2 with their keep-outs",
        f"# slice standard-cell utilization {100 * utilization:.1f} % of {placeable:.0f} um2 placeable;"
        f" cells and macros fill {100 * gross:.1f} % of the outline",
        f"# die {die_area / 1e6:.3f} mm2, aspect {die_width / die_height:.3f}",
        f"# hub cells {hub_cells:.0f} um2",
        "",
        f"export SLICE_CELL_AREA = {slice_cells:.0f}",
        f"export SLICE_WIDTH = {slice_width:.2f}",
        f"export SLICE_HEIGHT = {slice_height:.2f}",
        f"export SLICE_UTILIZATION = {UTILIZATION}",
        f"export SLICE_CORRIDOR = {corridor:.2f}",
        f"export SLICE_INGRESS_CHANNEL = {INGRESS_CHANNEL}",
        f"export SLICE_REASSEMBLY_CHANNEL = {REASSEMBLY_CHANNEL}",
        f"export SLICE_STRIP_PITCH = {strip_pitch:.2f}",
        "",
        f"export STRAP_PITCH = {STRAP_PITCH}",
        f"export STRAP_WIDTH = {STRAP_WIDTH}",
        f"export STRAP_PHASE = {strap_phase}",
        "",
        f"export EVB_DIE_WIDTH = {die_width:.2f}",
        f"export EVB_DIE_HEIGHT = {die_height:.2f}",
        f"export EVB_PERIPHERY_WE = {PERIPHERY_WE}",
        f"export EVB_PERIPHERY_NS = {PERIPHERY_NS}",
        f"export EVB_CHANNEL = {CHANNEL}",
        f"export EVB_CHANNEL_NS = {CHANNEL_NS}",
        f"export EVB_HUB_HEIGHT = {hub_height:.2f}",
        f"export EVB_BAR_MARGIN = {BAR_MARGIN}",
        f"export EVB_BAR_WIDTH = {BAR_WIDTH}",
        f"export EVB_BAR_SPACING = {BAR_SPACING}",
        "",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines[:6]))

    # Taps land on the bars at W/6, W/2 and 5W/6 of both edges, VDD and VSS
    # side by side 12 um apart, each on the middle of its bar
    if args.sources:
        feeds = {"VDD": [], "VSS": []}
        outer = BAR_MARGIN + BAR_WIDTH / 2
        inner = outer + BAR_WIDTH + BAR_SPACING
        for fraction in (1 / 6, 1 / 2, 5 / 6):
            x = die_width * fraction
            for y_vdd, y_vss in ((outer, inner), (die_height - outer, die_height - inner)):
                feeds["VDD"].append((round(x - 6.0, 2), round(y_vdd, 2)))
                feeds["VSS"].append((round(x + 6.0, 2), round(y_vss, 2)))
        with open(args.sources, "w") as out:
            out.write("# Supply feed points of the top, generated by flow/floorplan.py\n")
            for net, points in feeds.items():
                listed = ", ".join(f'["TopMetal1", {x}, {y}]' for x, y in points)
                out.write(f"sources.{net} = [{listed}]\n")


if __name__ == "__main__":
    main()
