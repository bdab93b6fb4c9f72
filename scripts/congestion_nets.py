#!/usr/bin/env python3
"""Overflow of the top's global route by region and by net class."""

import argparse
import collections
import re
import sys

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "GCLK", "A_CLK", "A_BIST_CLK"}
RESET_PINS = {"RESET_B", "SET_B"}

# Classes in order of precedence, each with the instance, slice pin and
# port prefixes that name it
CLASSES = [
    ("clock and reset", ("u_core_reset", "u_reg_reset"), ("core_clk", "core_rst_n"),
     ("core_clk", "reg_clk", "core_rst_n", "reg_rst_n")),
    ("test and scan", ("u_bist_ctrl",), ("scan_", "test_mode", "bist_"),
     ("scan_", "test_mode", "bist_")),
    ("counters and their read path", ("u_monitor",), ("mon_", "sts_"), ()),
    ("shifter words and credits", ("u_shifter",), ("shf_", "credit_"), ()),
    ("rx/tx links", (), ("rx_", "tx_"), ("rx0_", "rx1_", "rx2_", "rx3_", "tx0_", "tx1_", "tx2_", "tx3_")),
    ("record lookups and context opens", ("u_trigger_record",), ("trq_", "trs_", "ctx_"), ("trg_",)),
    ("register port", ("u_reg_port",), ("cfg_",), ("reg_",)),
    ("slot sequence", ("u_slot_seq",), ("slot_",), ()),
]
OTHER = "other"

REGIONS = ["hub", "hub channels", "central channel south", "central channel north", "slices", "periphery"]
REGION_HEADS = ["hub", "hub ch", "centre S", "centre N", "slices", "edge"]


def fail(message):
    print(f"congestion_nets: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Outline

def read_outline(path, overrides):
    values = {}
    for line in read_text(path).splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    for item in overrides:
        name, _, value = item.partition("=")
        if not value:
            fail(f"not a make assignment: {item}")
        values[name] = value
    names = ["EVB_DIE_WIDTH", "EVB_DIE_HEIGHT", "EVB_PERIPHERY_WE", "EVB_PERIPHERY_NS", "EVB_CHANNEL",
             "EVB_CHANNEL_NS", "EVB_HUB_HEIGHT", "SLICE_WIDTH", "SLICE_HEIGHT"]
    outline = {}
    for name in names:
        if name not in values:
            fail(f"{path} does not set {name}")
        try:
            outline[name] = float(values[name])
        except ValueError:
            fail(f"{name} = {values[name]} is not a number")
    return outline


class Regions:
    def __init__(self, outline):
        self.west_end = outline["EVB_PERIPHERY_WE"]
        self.channel_west = self.west_end + outline["SLICE_WIDTH"]
        self.channel_east = self.channel_west + outline["EVB_CHANNEL"]
        self.east_end = self.channel_east + outline["SLICE_WIDTH"]
        self.south_end = outline["EVB_PERIPHERY_NS"]
        self.south_top = self.south_end + outline["SLICE_HEIGHT"]
        self.hub_bottom = self.south_top + outline["EVB_CHANNEL_NS"]
        self.hub_top = self.hub_bottom + outline["EVB_HUB_HEIGHT"]
        self.north_bottom = self.hub_top + outline["EVB_CHANNEL_NS"]
        self.north_end = self.north_bottom + outline["SLICE_HEIGHT"]
        self.die = (outline["EVB_DIE_WIDTH"], outline["EVB_DIE_HEIGHT"])

    def of(self, x_low, y_low, x_high, y_high):
        x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
        if self.hub_bottom <= y < self.hub_top:
            return "hub"
        if self.south_top <= y < self.hub_bottom or self.hub_top <= y < self.north_bottom:
            return "hub channels"
        if not (self.west_end <= x < self.east_end and self.south_end <= y < self.north_end):
            return "periphery"
        # A gcell across a slice's edge goes with the channel, because the
        # slice blocks its own part of the gcell
        if x_low < self.channel_east and x_high > self.channel_west:
            return "central channel south" if y < self.hub_bottom else "central channel north"
        return "slices"


# Congestion report

def read_report(path):
    lines = read_text(path).splitlines()
    gcells = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        block = lines[index:index + 4]
        number = index + 1
        index += 4
        if len(block) < 4:
            fail(f"{path}:{number}: report ends inside an entry")
        if not re.match(r"violation type: (Horizontal|Vertical) congestion$", block[0].strip()):
            fail(f"{path}:{number}: not a violation line: {block[0].strip()}")
        sources = re.match(r"\s*srcs:((?:\s+net:\S+)+)\s*$", block[1])
        usage = re.match(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*$", block[2])
        box = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+\s*$", block[3])
        for found, text, offset in ((sources, block[1], 1), (usage, block[2], 2), (box, block[3], 3)):
            if not found:
                fail(f"{path}:{number + offset}: cannot parse: {text.strip()}")
        nets = [unescape(item[4:]) for item in sources.group(1).split()]
        x_low, y_low, x_high, y_high = (float(value) for value in box.groups())
        gcells.append({
            "direction": block[0].split()[2],
            "overflow": int(usage.group(3)),
            "nets": nets,
            "box": (x_low, y_low, x_high, y_high),
        })
    return gcells


# Routed DEF

def def_section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    dbu = int(units.group(1))
    die_size = ((int(die.group(3)) - int(die.group(1))) / dbu, (int(die.group(4)) - int(die.group(2))) / dbu)

    masters = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", def_section(text, "COMPONENTS", path), re.M):
        masters[unescape(name)] = master

    nets = {}
    for statement in def_section(text, "NETS", path).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            if statement.strip():
                fail(f"{path}: cannot parse net statement: {statement.strip()[:80]}")
            continue
        body = found.group(2).split("+")[0]
        nets[unescape(found.group(1))] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return die_size, masters, nets


class Tracer:
    """Joins each net to the nets beyond its buffers and inverters and names the group's far ends."""

    def __init__(self, masters, nets):
        self.masters = masters
        self.nets = nets
        self.parent = {name: name for name in nets}
        cells = collections.defaultdict(list)
        for name, terminals in nets.items():
            for inst, _ in terminals:
                if PASS_THROUGH.match(masters.get(inst, "")):
                    cells[inst].append(name)
        for joined in cells.values():
            for name in joined[1:]:
                self.join(joined[0], name)
        self.members = collections.defaultdict(list)
        for name in nets:
            self.members[self.root(name)].append(name)
        self.classes = {}

    def root(self, name):
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.root(first)] = self.root(second)

    def net_class(self, name):
        if name not in self.nets:
            fail(f"net {name} of the report is not in the DEF")
        group = self.root(name)
        if group not in self.classes:
            self.classes[group] = self.classify(self.members[group])
        return self.classes[group]

    def classify(self, names):
        tags = set()
        scan_only = False
        for name in names:
            for inst, pin in self.nets[name]:
                master = self.masters.get(inst, "")
                if PASS_THROUGH.match(master):
                    continue
                if pin in CLOCK_PINS or pin in RESET_PINS:
                    tags.add(0)
                elif pin in SCAN_PINS:
                    scan_only = True
                elif inst == "PIN":
                    tags.add(self.tag(port=pin))
                elif master == "evb_slice":
                    tags.add(self.tag(slice_pin=pin))
                else:
                    tags.add(self.tag(inst=inst))
        tags.discard(None)
        if tags:
            return CLASSES[min(tags)][0]

        # Nothing named at the ends: scan chain hops, then names kept by synthesis
        if scan_only:
            return CLASSES[1][0]
        for name in names:
            tag = self.tag(inst=name)
            if tag is not None:
                return CLASSES[tag][0]
        return OTHER

    @staticmethod
    def tag(inst=None, slice_pin=None, port=None):
        for number, (_, modules, slice_pins, ports) in enumerate(CLASSES):
            if inst and any(inst.startswith(module + ".") for module in modules):
                return number
            if slice_pin and slice_pin.startswith(slice_pins):
                return number
            if port and port.startswith(ports):
                return number
        return None


# Tables

def print_table(title, heads, rows):
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    print(title)
    for row in [heads] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file", metavar="def", help="globally routed DEF of the top")
    parser.add_argument("assignments", nargs="*", metavar="NAME=VALUE", help="outline values that differ from the outline file")
    parser.add_argument("--outline", default="flow/outline.mk")
    args = parser.parse_args()

    regions = Regions(read_outline(args.outline, args.assignments))
    gcells = read_report(args.report)
    die_size, masters, nets = read_def(args.def_file)
    if any(abs(have - want) > 0.01 for have, want in zip(die_size, regions.die)):
        fail(f"die of {args.def_file} is {die_size[0]:.2f} x {die_size[1]:.2f} um, "
             f"the outline's {regions.die[0]:.2f} x {regions.die[1]:.2f} um")
    if abs(regions.north_end + regions.south_end - regions.die[1]) > 0.01:
        fail(f"outline rows and channels add up to {regions.north_end + regions.south_end:.2f} um, "
             f"not the die height {regions.die[1]:.2f} um")
    tracer = Tracer(masters, nets)

    # Each gcell's overflow shared among its nets
    share = collections.defaultdict(float)
    by_region = collections.Counter()
    by_direction = collections.Counter()
    for gcell in gcells:
        region = regions.of(*gcell["box"])
        by_region[region] += gcell["overflow"]
        by_direction[gcell["direction"]] += gcell["overflow"]
        for name in gcell["nets"]:
            share[(tracer.net_class(name), region)] += gcell["overflow"] / len(gcell["nets"])

    total = sum(by_region.values())
    print(f"{args.report}: {len(gcells)} gcells over capacity, {total} tracks "
          f"({by_direction['Horizontal']} horizontal, {by_direction['Vertical']} vertical)")
    print(f"hub {regions.hub_bottom:.2f} to {regions.hub_top:.2f} um, "
          f"central channel x {regions.channel_west:.2f} to {regions.channel_east:.2f} um")
    print()
    if not total:
        return

    def percent(value):
        return f"{100.0 * value / total:.1f}"

    heads = ["class (% of overflow)"] + REGION_HEADS + ["all"]
    rows = []
    names = [entry[0] for entry in CLASSES] + [OTHER]
    for name in sorted(names, key=lambda name: -sum(share[(name, region)] for region in REGIONS)):
        values = [share[(name, region)] for region in REGIONS]
        if sum(values):
            rows.append([name] + [percent(value) for value in values] + [percent(sum(values))])
    rows.append(["all"] + [percent(by_region[region]) for region in REGIONS] + ["100.0"])
    rows.append(["tracks"] + [by_region[region] for region in REGIONS] + [total])
    print_table("Overflow by net class and region", heads, rows)


if __name__ == "__main__":
    main()
