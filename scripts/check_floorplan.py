#!/usr/bin/env python3
"""Holds a placed level (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import re
import sys

# Standard-cell utilization of a slice's placeable area: the outline less
# its SRAMs and their row keep-outs
PLAN_UTIL = (0.61, 0.63)
PLACED_UTIL_MAX = 0.75
MACRO_HALO_X = 2.0
MACRO_HALO_Y = 4.0
DIE_AREA_MAX = 7.0e6
ASPECT = (1.25, 1.35)
CHANNEL_MAX = 30.0
PERIPHERY_NS_MIN = 25.0
PERIPHERY_WE_MIN = 15.0
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
CLOCK_GATE = "sg13g2_slgcp_1"

# DEF orientations of the slice's strips and the top's blocks
SLICE_MACROS = [
    # pattern on the instance name, orientation (FS turns the pins north)
    (r"ingress.*even", "FS"),
    (r"ingress.*check", "FS"),
    (r"ingress.*odd", "N"),
    (r"reassembly.*check", "FS"),
    (r"reassembly.*even", "FS"),
    (r"reassembly.*odd", "N"),
]
TOP_MACROS = [
    (r"^u_slice0$", "N"),
    (r"^u_slice1$", "FS"),
    (r"^u_slice2$", "N"),
    (r"^u_slice3$", "FS"),
    (r"trigger_record", "FS"),
]


def read_make_vars(paths):
    values = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found and "$(" not in found.group(2):
                values[found.group(1)] = found.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for name, master, status, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+(?:SOURCE|WEIGHT)\s+\w+)*\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                section):
            self.components[self.unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.unplaced = len(re.findall(r"^\s*-\s+\S+\s+\S+\s*(?:\+\s*SOURCE\s+\w+\s*)?;", section, re.M))
        self.pins = {}
        for block in self.section(text, "PINS").split(";")[:-1]:
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block)
            use = re.search(r"\+\s+USE\s+(\w+)", block)
            self.pins[self.unescape(name.group(1))] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for block in self.section(text, "NETS").split(";")[:-1]:
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            terms = [(self.unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)]
            self.nets[self.unescape(name.group(1))] = terms
        special = self.section(text, "SPECIALNETS")
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", special))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return found.group(1) if found else ""

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


class Checker:
    """Items print as floorplan.LEVEL.ITEM; a failure is listed by the row check_floorplan.LEVEL.ITEM."""

    def __init__(self, level, pending, pending_path):
        self.level = level
        self.pending = pending
        self.pending_path = pending_path
        self.failed = []
        self.listed = []

    def item(self, key, ok, detail):
        key = f"floorplan.{self.level}.{key}"
        row = f"check_{key}"
        if ok:
            print(f"pass  {key}: {detail}")
        elif row in self.pending:
            print(f"FAIL  {key}: {detail} (listed in {self.pending_path} as {row}: {self.pending[row]})")
            self.listed.append(row)
        else:
            print(f"FAIL  {key}: {detail}")
            self.failed.append(key)


def read_pending(path):
    """The project's own rows of the pending list: a key without a colon, then the figure and cause."""
    rows = {}
    try:
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                if ":" not in key and key.startswith("check_floorplan."):
                    rows[key] = reason.strip()
    except FileNotFoundError:
        pass
    return rows


def check_outline(check, design, width, height):
    die_w = design.die[2] - design.die[0]
    die_h = design.die[3] - design.die[1]
    check.item("outline", abs(die_w - width) < 0.01 and abs(die_h - height) < 0.01,
               f"die {die_w:.2f} x {die_h:.2f} um, settings {width:.2f} x {height:.2f} um")
    return die_w, die_h


def cell_areas(design, sizes):
    cells = macros = 0.0
    missing = set()
    for master, _, _, _ in design.components.values():
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master.startswith("sg13g2_"):
            cells += area
        else:
            macros += area
    return cells, macros, missing


def macro_keepouts(design, sizes):
    """Area of the SRAMs with their keep-outs, as the outline generator counts it."""
    total = 0.0
    for master, _, _, _ in design.components.values():
        if master in sizes and not master.startswith("sg13g2_"):
            width, height = sizes[master]
            total += (width + 2 * MACRO_HALO_X) * (height + 2 * MACRO_HALO_Y)
    return total


def check_plan(check, settings, sizes):
    """The outline as planned, from flow/outline.mk and the SRAMs' sizes alone."""
    width = float(settings["SLICE_WIDTH"])
    height = float(settings["SLICE_HEIGHT"])
    planned = float(settings["SLICE_CELL_AREA"])
    counts = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 4, "RM_IHPSG13_1P_256x32_c2_bm_bist": 2}
    missing = [name for name in counts if name not in sizes]
    check.item("views", not missing, f"{len(missing)} SRAMs without a LEF size")
    if missing:
        return
    macros = sum(sizes[n][0] * sizes[n][1] * c for n, c in counts.items())
    keepouts = sum((sizes[n][0] + 2 * MACRO_HALO_X) * (sizes[n][1] + 2 * MACRO_HALO_Y) * c
                   for n, c in counts.items())
    placeable = width * height - keepouts
    plan_util = planned / placeable
    check.item("utilization_plan", PLAN_UTIL[0] <= plan_util <= PLAN_UTIL[1],
               f"synthesized cells fill {100 * plan_util:.1f} % of the {placeable:.0f} um2 placeable,"
               f" want {100 * PLAN_UTIL[0]:.0f} to {100 * PLAN_UTIL[1]:.0f} %")
    print(f"info  floorplan.plan.outline_fill: synthesized cells and SRAMs fill "
          f"{100 * (planned + macros) / (width * height):.1f} % of the slice outline")
    pitch = float(settings["STRAP_PITCH"])
    pitches = (width + float(settings["EVB_CHANNEL"])) / pitch
    check.item("strap_pitches", abs(pitches - round(pitches)) < 1e-3,
               f"slice plus central channel is {pitches:.3f} strap pitches")
    die_w = float(settings["EVB_DIE_WIDTH"])
    die_h = float(settings["EVB_DIE_HEIGHT"])
    check.item("die_area", die_w * die_h <= DIE_AREA_MAX, f"{die_w * die_h / 1e6:.3f} mm2, at most 7")
    check.item("aspect", ASPECT[0] <= die_w / die_h <= ASPECT[1], f"{die_w / die_h:.3f}, want 1.3")
    hub = float(settings["EVB_HUB_HEIGHT"])
    stack = (2 * height + hub + 2 * float(settings["EVB_CHANNEL_NS"]) + 2 * float(settings["EVB_PERIPHERY_NS"]))
    check.item("die_height", abs(stack - die_h) < 0.01,
               f"slices, hub, channels and periphery stack to {stack:.2f} um of {die_h:.2f}")


def macro_boxes(design, sizes, names):
    boxes = {}
    for name in names:
        master, x, y, orient = design.components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_macros(check, design, sizes, plan):
    found = {}
    for pattern, orient in plan:
        names = [n for n, c in design.components.items()
                 if re.search(pattern, n) and not c[0].startswith("sg13g2_")]
        ok = len(names) == 1 and design.components[names[0]][3] == orient
        got = ", ".join(f"{n} {design.components[n][3]}" for n in names) or "none"
        check.item(f"macro_orientation.{pattern.strip('^$').replace('.*', '_')}", ok,
                   f"want one macro in {orient}, found {got}")
        found.update({n: None for n in names})
    boxes = macro_boxes(design, sizes, found)
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    outside = [n for n, box in boxes.items() if box[0] < design.die[0] - 1e-6 or box[1] < design.die[1] - 1e-6
               or box[2] > design.die[2] + 1e-6 or box[3] > design.die[3] + 1e-6]
    check.item("macro_overlap", not overlaps and not outside,
               f"{len(overlaps)} overlapping pairs, {len(outside)} outside the die")
    return boxes


def check_keepouts(check, design, sizes, boxes, core):
    inside = 0
    outside_core = 0
    for name, (master, x, y, orient) in design.components.items():
        if not master.startswith("sg13g2_") or master not in sizes:
            continue
        width, height = sizes[master]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside_core += 1
        for box in boxes.values():
            if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height:
                inside += 1
                break
    check.item("keepout_macros", inside == 0, f"{inside} standard cells over a macro")
    check.item("keepout_core", outside_core == 0, f"{outside_core} standard cells outside the core")


def check_routing_layers(check, design, config):
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    check.item("routing_layers", (low, high) == ("Metal2", "Metal5"),
               f"flow routes signals on {low} to {high}")
    bad_pins = sorted(n for n, p in design.pins.items()
                      if p["use"] == "SIGNAL" and p["layer"] not in SIGNAL_LAYERS)
    check.item("pin_layers", not bad_pins,
               f"{len(bad_pins)} signal pins off Metal2 to Metal5" + (f" ({bad_pins[0]})" if bad_pins else ""))
    extra = design.supply_layers - SUPPLY_LAYERS
    check.item("supply_layers", not extra and "TopMetal1" in design.supply_layers,
               f"grid on {', '.join(sorted(design.supply_layers)) or 'nothing'}")


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    if x is None:
        return "unplaced"
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins_by_rule(check, design, rules):
    for key, patterns, wanted in rules:
        names = [n for n in design.pins if any(re.fullmatch(p, n) for p in patterns)]
        wrong = [n for n in names if not wanted(design.pins[n])]
        check.item(f"pin_side.{key}", names and not wrong,
                   f"{len(names)} pins, {len(wrong)} misplaced" + (f" ({wrong[0]})" if wrong else ""))


def net_drivers(design):
    """Driver of each net, and the net on each pin."""
    driver = {}
    net_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif pin in ("Q", "Q_N", "X", "Y"):
                driver[net] = (inst, pin)
    return driver, net_of


def trace_chains(design):
    """Scan chains as lists of flops, keyed by the scan_in index that starts them."""
    driver, net_of = net_drivers(design)

    def source(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return inst, pin
            master = design.components.get(inst, ("",))[0]
            if SCAN_FLOP.match(master):
                return inst, pin
            if PASS_THROUGH.match(master) and (inst, "A") in net_of:
                net = net_of[(inst, "A")]
                continue
            return inst, pin
        return None, None

    flops = [n for n, c in design.components.items() if SCAN_FLOP.match(c[0])]
    previous = {}
    for flop in flops:
        net = net_of.get((flop, "SCD"))
        previous[flop] = source(net) if net else (None, None)
    following = {}
    heads = {}
    for flop, (inst, pin) in previous.items():
        if inst == "PIN":
            found = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if found:
                heads[int(found.group(1))] = flop
        elif inst is not None:
            following[inst] = flop
    ends = {}
    for name, pin in design.pins.items():
        found = re.fullmatch(r"scan_out\[(\d+)\]", name)
        if found:
            net = next((n for n, t in design.nets.items() if ("PIN", name) in t), None)
            ends[int(found.group(1))] = source(net)[0] if net else None
    chains = {}
    for index, flop in heads.items():
        chain = [flop]
        while chain[-1] in following and len(chain) <= len(flops):
            chain.append(following[chain[-1]])
        chains[index] = chain
    return flops, chains, ends


def check_gate_enables(check, design):
    """Every clock gate's test enable must come from scan_en, through buffers only."""
    driver, net_of = net_drivers(design)
    gates = [n for n, c in design.components.items() if c[0] == CLOCK_GATE]
    wrong = []
    for gate in gates:
        net = net_of.get((gate, "SCE"))
        inverted = False
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                break
            master = design.components.get(inst, ("",))[0]
            if not PASS_THROUGH.match(master) or (inst, "A") not in net_of:
                break
            inverted ^= master.startswith("sg13g2_inv")
            net = net_of[(inst, "A")]
        if net is None or (inst, pin) != ("PIN", "scan_en") or inverted:
            wrong.append(gate)
    check.item("scan_gate_enables", not wrong,
               f"{len(gates)} clock gates, {len(wrong)} with SCE off scan_en" + (f" ({wrong[0]})" if wrong else ""))


def scan_plan(config):
    """Chains of each clock from SCAN_PLAN, such as 'core_clk {16 17 18} reg_clk {19}'."""
    return {clock: [int(i) for i in chains.split()]
            for clock, chains in re.findall(r"(\w+)\s*\{([\d\s]*)\}", config.get("SCAN_PLAN", ""))}


def check_scan(check, design, plan):
    expected = [i for chains in plan.values() for i in chains]
    plain = [n for n, c in design.components.items() if PLAIN_FLOP.match(c[0])]
    check.item("scan_swap", not plain, f"{len(plain)} flops without scan" + (f" ({plain[0]})" if plain else ""))
    flops, chains, ends = trace_chains(design)
    on_chain = collections.Counter(f for chain in chains.values() for f in chain)
    check.item("scan_chains", expected and sorted(chains) == sorted(expected),
               f"chains {sorted(chains)}, want {sorted(expected)}")
    broken = [i for i in expected if i in chains and ends.get(i) != chains[i][-1]]
    check.item("scan_chain_ends", not broken and all(i in chains for i in expected),
               f"{len(broken)} chains whose end does not reach scan_out" + (f" (chain {broken[0]})" if broken else ""))
    missed = len(flops) - len(on_chain)
    twice = [f for f, count in on_chain.items() if count > 1]
    check.item("scan_coverage", missed == 0 and not twice,
               f"{len(flops)} scan flops, {missed} on no chain, {len(twice)} on two")
    check_gate_enables(check, design)
    sync_ends = [i for i, chain in chains.items() if "sync_stage1" in chain[-1]]
    check.item("scan_sync_end", not sync_ends, f"{len(sync_ends)} chains end on a synchronizer's first stage")
    for clock, indices in plan.items():
        lengths = [len(chains[i]) for i in indices if i in chains]
        if lengths:
            spread = (max(lengths) - min(lengths)) / max(1, min(lengths))
            check.item(f"scan_balance.{clock}", spread <= 0.02, f"chain lengths {min(lengths)} to {max(lengths)}")


def check_slice(args, check, design, settings, config, sizes):
    width = float(settings["SLICE_WIDTH"])
    height = float(settings["SLICE_HEIGHT"])
    check_outline(check, design, width, height)

    planned = float(settings["SLICE_CELL_AREA"])
    cells, macros, missing = cell_areas(design, sizes)
    check.item("views", not missing, f"{len(missing)} masters without a LEF size")
    keepouts = macro_keepouts(design, sizes)
    placeable = width * height - keepouts
    plan_util = planned / placeable
    check.item("utilization_plan", PLAN_UTIL[0] <= plan_util <= PLAN_UTIL[1],
               f"synthesized cells fill {100 * plan_util:.1f} % of the {placeable:.0f} um2 placeable")
    util = cells / placeable
    check.item("utilization_placed", util <= PLACED_UTIL_MAX,
               f"placed cells fill {100 * util:.1f} %, at most {100 * PLACED_UTIL_MAX:.0f} %")
    print(f"info  floorplan.slice.outline_fill: synthesized cells and SRAMs fill "
          f"{100 * (planned + macros) / (width * height):.1f} % of the outline, placed ones "
          f"{100 * (cells + macros) / (width * height):.1f} %")
    if args.routed_def:
        routed = Design(args.routed_def)
        routed_cells, _, routed_missing = cell_areas(routed, sizes)
        check.item("utilization_routed", not routed_missing,
                   f"routed cells fill {100 * routed_cells / placeable:.1f} % of the placeable area,"
                   f" with the SRAMs {100 * (routed_cells + macros) / (width * height):.1f} % of the outline"
                   f" ({args.routed_def})")

    boxes = check_macros(check, design, sizes, SLICE_MACROS)
    check_keepouts(check, design, sizes, boxes, design.die)

    # every strip's pin edge faces a channel at least as tall as planned
    strip_pitch = float(settings["SLICE_STRIP_PITCH"])
    channels = [float(settings["SLICE_INGRESS_CHANNEL"]), float(settings["SLICE_REASSEMBLY_CHANNEL"])]
    rows = sorted({round(b[1], 2) for b in boxes.values()})
    gaps = [rows[i + 1] - rows[i] - strip_pitch for i in range(len(rows) - 1)]
    facing = [g for g in gaps if g > 1.0]
    check.item("escape_channels", len(rows) == 4 and len(facing) == 2
               and all(f >= c - 0.01 for f, c in zip(facing, channels)),
               f"strips at {rows} um, channels {[round(f, 2) for f in facing]} um")

    third = width / 3
    check_pins_by_rule(check, design, [
        ("north", [r".*"], lambda p: p["use"] != "SIGNAL" or edge_of(p, design.die) == "north"),
        ("rx_west", [r"rx_.*"], lambda p: p["x"] is not None and p["x"] < third),
        ("tx_east", [r"tx_.*"], lambda p: p["x"] is not None and p["x"] > 2 * third),
        ("middle", [r"shf_.*", r"core_clk", r"slot_.*"],
         lambda p: p["x"] is not None and third <= p["x"] <= 2 * third),
    ])
    check_routing_layers(check, design, config)
    check_scan(check, design, scan_plan(config))


def check_top(args, check, design, settings, config, sizes):
    width = float(settings["EVB_DIE_WIDTH"])
    height = float(settings["EVB_DIE_HEIGHT"])
    die_w, die_h = check_outline(check, design, width, height)
    check.item("die_area", die_w * die_h <= DIE_AREA_MAX, f"{die_w * die_h / 1e6:.3f} mm2, at most 7")
    check.item("aspect", ASPECT[0] <= die_w / die_h <= ASPECT[1], f"{die_w / die_h:.3f}, want 1.3")

    cells, macros, missing = cell_areas(design, sizes)
    check.item("views", not missing, f"{len(missing)} masters without a LEF size")
    boxes = check_macros(check, design, sizes, TOP_MACROS)
    slices = {n: b for n, b in boxes.items() if n.startswith("u_slice")}
    if len(slices) == 4:
        west, north_west, east = slices["u_slice0"], slices["u_slice1"], slices["u_slice2"]
        channel_we = east[0] - west[2]
        hub = north_west[1] - west[3]
        hub_height = float(settings["EVB_HUB_HEIGHT"])
        channel_ns = (hub - hub_height) / 2
        check.item("channels", 0 < channel_we <= CHANNEL_MAX and 0 < channel_ns <= CHANNEL_MAX,
                   f"central channel {channel_we:.2f} um, hub channels {channel_ns:.2f} um")
        periphery = (west[0] - design.die[0], west[1] - design.die[1],
                     design.die[2] - east[2], design.die[3] - north_west[3])
        check.item("periphery", min(periphery[0], periphery[2]) >= PERIPHERY_WE_MIN
                   and min(periphery[1], periphery[3]) >= PERIPHERY_NS_MIN,
                   "west, south, east, north " + ", ".join(f"{p:.2f}" for p in periphery) + " um")
    core = [design.die[0] + float(settings["EVB_PERIPHERY_WE"]), design.die[1] + float(settings["EVB_PERIPHERY_NS"]),
            design.die[2] - float(settings["EVB_PERIPHERY_WE"]), design.die[3] - float(settings["EVB_PERIPHERY_NS"])]
    check_keepouts(check, design, sizes, boxes, core)

    corner = 60.0
    check_pins_by_rule(check, design, [
        ("rx_west", [r"rx\d_.*"], lambda p: edge_of(p, design.die) == "west"),
        ("tx_east", [r"tx\d_.*"], lambda p: edge_of(p, design.die) == "east"),
        ("trg_south", [r"trg_.*"], lambda p: edge_of(p, design.die) == "south"),
        ("reg_north", [r"reg_.*"], lambda p: edge_of(p, design.die) == "north"),
        ("test_north_ends", [r"scan_en", r"test_mode", r"bist_.*", r"scan_(in|out)\[\d+\]"],
         lambda p: edge_of(p, design.die) == "north"
         and min(p["x"] - design.die[0], design.die[2] - p["x"]) <= corner),
        ("clock_south_west", [r"core_clk", r"core_rst_n"],
         lambda p: p["x"] is not None and p["x"] - design.die[0] <= corner and p["y"] - design.die[1] <= corner),
    ])
    check_routing_layers(check, design, config)
    check_scan(check, design, scan_plan(config))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["plan", "slice", "evb"], required=True)
    parser.add_argument("--def", dest="def_file", help="placed DEF of the level")
    parser.add_argument("--routed-def", help="routed DEF of the slice, for its density")
    parser.add_argument("--outline", required=True, help="flow/outline.mk")
    parser.add_argument("--config", help="the level's flow/LEVEL/config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    settings = read_make_vars([args.outline])
    sizes = read_lef_sizes(args.lef)
    check = Checker(args.level, read_pending(args.pending), args.pending)
    if args.level == "plan":
        check_plan(check, settings, sizes)
    else:
        if not args.def_file or not args.config:
            sys.exit("a placed level needs --def and --config")
        config = read_make_vars([args.config])
        design = Design(args.def_file)
        check.item("placed", design.unplaced == 0 and design.components,
                   f"{len(design.components)} placed components, {design.unplaced} unplaced")
        if args.level == "slice":
            check_slice(args, check, design, settings, config, sizes)
        else:
            check_top(args, check, design, settings, config, sizes)

    stale = [k for k in check.pending if k.startswith(f"check_floorplan.{args.level}.") and k not in check.listed]
    for row in stale:
        print(f"FAIL  {row}: listed in {args.pending} but passes; remove the row")
    print(f"{len(check.failed) + len(stale)} failed, {len(check.listed)} failed as listed in {args.pending}")
    sys.exit(1 if check.failed or stale else 0)


if __name__ == "__main__":
    main()
