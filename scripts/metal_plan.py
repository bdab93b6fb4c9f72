#!/usr/bin/env python3
"""Edit table of release 1.5's metal-only ECO: the TIMEOUT clamp and the
revision bit, wired from the hub's spare clusters of release 1.4.

The clamp's gates and the clusters that supply them are fixed below. Every
net that the gates read is found by query on release 1.4's routed top: the
nearest copy of each access_wdata bit, in the polarity that the gate needs,
with room under the fanout limit and no wiring on Via4 or Metal5, and the
data input of each TIMEOUT bit's hold multiplexer. The gate network is
compared with the clamp over all 65,536 values before the table is written.
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

MAX_FANOUT = 8

# Per cluster, the most that the fix may take of each kind, so that one
# spare of each kind is left (Physical specification, Release 1.5)
KINDS = ["inv_2", "nand2_1", "nor2_1", "a21oi_1", "o21ai_1", "mux2_1", "buf_4"]
BUDGET = {"inv_2": 3, "nand2_1": 3, "nor2_1": 3, "a21oi_1": 1, "o21ai_1": 1, "mux2_1": 1, "buf_4": 1}
SPARE_NAME = {"inv_2": "inv", "nand2_1": "nand", "nor2_1": "nor", "a21oi_1": "aoi", "o21ai_1": "oai",
              "mux2_1": "mux", "buf_4": "buf"}
OUTPUT = {"inv_2": "Y", "nand2_1": "Y", "nor2_1": "Y", "a21oi_1": "Y", "o21ai_1": "Y", "mux2_1": "X",
          "buf_4": "X"}

# Signals: w6 is access_wdata[6] from its nearest copy, ~w6 its complement,
# =NET the nearest copy of release net NET, anything else a new net
# metal_NAME. A pin left out stays on its tie.
def group(cluster, tag, bits):
    a, b, c, d, e = ("w%d" % bit for bit in bits)
    return [
        (cluster, "nor2_1", {"A": a, "B": b}, tag + "_zero_ab"),
        (cluster, "nor2_1", {"A": c, "B": d}, tag + "_zero_cd"),
        (cluster, "nand2_1", {"A": tag + "_zero_ab", "B": tag + "_zero_cd"}, tag + "_any_abcd"),
        (cluster, "a21oi_1", {"A1": tag + "_any_abcd", "A2": tag + "_any_abcd", "B1": e}, tag + "_zero"),
        (cluster, "buf_4", {"A": tag + "_zero"}, tag + "_zero_buf"),
        (cluster, "nand2_1", {"A": a, "B": b}, tag + "_ones_ab_n"),
        (cluster, "nand2_1", {"A": c, "B": d}, tag + "_ones_cd_n"),
        (cluster, "nor2_1", {"A": tag + "_ones_ab_n", "B": tag + "_ones_cd_n"}, tag + "_ones_abcd"),
        (cluster, "o21ai_1", {"A1": tag + "_ones_abcd", "A2": tag + "_ones_abcd", "B1": e}, tag + "_ones_n"),
        (cluster, "inv_2", {"A": tag + "_ones_n"}, tag + "_ones"),
    ]


GATES = (
    # bits 10 to 6 all zero, all one, in the north-east cluster
    group(10, "low", (6, 7, 8, 9, 10))
    # bits 15 to 11 all zero, all one, in the east cluster
    + group(9, "high", (11, 12, 13, 14, 15))
    + [
        # bits 5 and 4 not both set; the revision into own_read[8]
        (8, "nand2_1", {"A": "w4", "B": "w5"}, "not_both_54"),
        (8, "nor2_1", {"A": "=_00791_", "B": "=_01432_"}, "config_address"),
        (8, "nand2_1", {"A": "config_address", "B": "=u_reg_port.access_valid"}, "config_read_n"),
        (8, "mux2_1", {"S": "config_read_n", "A1": "=_06056_"}, "revision"),
        # combine, then each bit's data
        (7, "nand2_1", {"A": "low_zero_buf", "B": "high_zero_buf"}, "zero_n"),
        (7, "nand2_1", {"A": "low_ones", "B": "high_ones"}, "ones_n"),
        (7, "mux2_1", {"S": "not_both_54", "A0": "ones_n", "A1": "zero_n"}, "clear_n"),
        (7, "inv_2", {"A": "clear_n"}, "clear"),
        (7, "o21ai_1", {"A1": "~w5", "A2": "~w5", "B1": "zero_n"}, "timeout5"),
        # cluster 7 has one inverter and two NORs whose ties lack Metal5
        (8, "inv_2", {"A": "zero_n"}, "zero"),
        (8, "nor2_1", {"A": "w4", "B": "zero"}, "timeout4_n"),
        (7, "nand2_1", {"A": "w3", "B": "clear_n"}, "timeout3_n"),
        (7, "nor2_1", {"A": "~w2", "B": "clear"}, "timeout2"),
        (7, "nor2_1", {"A": "~w1", "B": "clear"}, "timeout1"),
        (7, "a21oi_1", {"A1": "~w0", "A2": "~w0", "B1": "clear"}, "timeout0"),
    ]
)

# Spares that a fix cannot take as they stand, from make metal-probe on
# release 1.4's top: outputs that the router cannot enter (shut), and
# spares with an input on a tie that has wiring above Metal4 (tie)
UNUSABLE = "eco/metal/unusable.txt"

# Release nets whose pins the router cannot enter again once their wiring
# is opened for a new branch (seen in the routing runs)
WALLED = {"_01490_"}

# Where the new data enters: bit, signal, polarity at the hold multiplexer
# (1: the pin takes the stored value, 0: its complement)
DATA_IN = [(0, "timeout0", 1), (1, "timeout1", 1), (2, "timeout2", 1), (3, "timeout3_n", 0),
           (4, "timeout4_n", 0), (5, "timeout5", 1)]

# own_read[8]: its data gate's B1 takes the revision, which is low while
# CONFIG is read. The release's own CONFIG strobe has wiring on Metal5, so
# the fix decodes the address again from the two nets that feed it, which
# must give access_addr == 0x001.
REVISION_SINK = ("_21532_", "B1", "_06056_")
CONFIG_ADDRESS = ("_00791_", "_01432_")

CELL_FUNCTIONS = {
    "inv": lambda p: 1 - p["A"], "buf": lambda p: p["A"],
    "nand2": lambda p: 1 - (p["A"] & p["B"]), "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "and2": lambda p: p["A"] & p["B"], "or2": lambda p: p["A"] | p["B"],
    "nand3": lambda p: 1 - (p["A"] & p["B"] & p["C"]), "nor3": lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "and3": lambda p: p["A"] & p["B"] & p["C"], "or3": lambda p: p["A"] | p["B"] | p["C"],
    "and4": lambda p: p["A"] & p["B"] & p["C"] & p["D"], "or4": lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "nand4": lambda p: 1 - (p["A"] & p["B"] & p["C"] & p["D"]),
    "nor4": lambda p: 1 - (p["A"] | p["B"] | p["C"] | p["D"]),
    "nand2b": lambda p: 1 - ((1 - p["A_N"]) & p["B"]), "nor2b": lambda p: 1 - (p["A"] | (1 - p["B_N"])),
    "nand3b": lambda p: 1 - ((1 - p["A_N"]) & p["B"] & p["C"]),
    "nor3b": lambda p: 1 - (p["A"] | p["B"] | (1 - p["C_N"])),
    "a21oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]), "o21ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
    "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "a22oi": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def kind(cell):
    return re.sub(r"_\d+$", "", cell.replace("sg13g2_", ""))


def read_netlist(path):
    text = open(path).read()
    insts = {}
    for m in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|evb_slice)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {p.group(1): p.group(2).strip() for p in
                re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", m.group(3))}
        insts[m.group(2).replace("\\", "")] = (m.group(1), {k: v.replace("\\", "") for k, v in pins.items()})
    driver, loads = {}, defaultdict(list)
    for name, (cell, pins) in insts.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return insts, driver, loads


def read_def(path):
    """Cell origins (um) and the layers of each net's wiring."""
    places, layers = {}, {}
    section, net = None, None
    for line in open(path):
        if line.startswith("COMPONENTS "):
            section = "c"
            continue
        if line.startswith("NETS "):
            section = "n"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "c":
            m = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if m:
                places[m.group(1).replace("\\", "")] = (int(m.group(3)) / 1000.0, int(m.group(4)) / 1000.0)
        elif section == "n":
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                layers[net] = set()
            if net:
                layers[net].update(re.findall(r"\b(Metal\d|Via\d)", text))
    return places, layers


def evaluate(net, values, insts, driver, memo):
    if net in values:
        return values[net]
    if net not in memo:
        name, _ = driver[net]
        cell, pins = insts[name]
        function = CELL_FUNCTIONS.get(kind(cell))
        if function is None:
            raise SystemExit("cannot evaluate %s (%s) driving %s" % (name, cell, net))
        memo[net] = function({p: evaluate(n, values, insts, driver, memo)
                              for p, n in pins.items() if p not in OUTPUT_PINS})
    return memo[net]


def clamp(value):
    return 48 if value < 48 else 0xFFF0 if value > 0xFFF0 else value


def check_network():
    """The gates against the clamp, for every 16-bit value."""
    for value in range(1 << 16):
        v = {}
        for bit in range(16):
            v["w%d" % bit] = (value >> bit) & 1
            v["~w%d" % bit] = 1 - v["w%d" % bit]
        for _, cell, pins, out in GATES:
            if out in ("config_address", "config_read_n", "revision"):
                continue
            p = {pin: v[sig] for pin, sig in pins.items()}
            k = kind(cell)
            if k == "a21oi":
                p.setdefault("B1", 0)
            v[out] = CELL_FUNCTIONS[k](p)
        expect = clamp(value)
        for bit, sig, polarity in DATA_IN:
            got = v[sig] if polarity else 1 - v[sig]
            if got != (expect >> bit) & 1:
                raise SystemExit("gate network differs from the clamp at %#06x, bit %d" % (value, bit))
        for bit in range(6, 16):
            if (expect >> bit) & 1 != (value >> bit) & 1:
                raise SystemExit("clamp changes bit %d at %#06x" % (bit, value))


def copies(root, insts, driver, loads, depth=None):
    """Nets equal to a register output or its complement through buffers and
    inverters, and the stages between each and the register."""
    found, todo = {}, [(root, 0, 0)]
    while todo:
        net, inverted, stages = todo.pop()
        found[net] = inverted
        if depth is not None:
            depth[net] = stages
        for name, pin in loads.get(net, []):
            cell = insts[name][0]
            if kind(cell) in ("buf", "inv") and not name.startswith("spare_"):
                out = insts[name][1].get("X") or insts[name][1].get("Y")
                todo.append((out, inverted ^ (kind(cell) == "inv"), stages + 1))
    return found


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--netlist", required=True, help="release 1.4's routed top, Verilog")
    ap.add_argument("--def", dest="def_path", required=True, help="release 1.4's routed top, DEF")
    ap.add_argument("--edits", required=True, help="edit table to write")
    ap.add_argument("--budget", required=True, help="gate budget by cluster to write")
    ap.add_argument("--summary", help="taps and distances")
    ap.add_argument("--unusable", default=UNUSABLE, help="spares a fix cannot take (make metal-probe)")
    args = ap.parse_args()

    check_network()
    unusable = {}
    for line in open(args.unusable):
        if line.strip() and not line.startswith("#"):
            cell, pin, why = line.split()
            unusable[cell] = why
    insts, driver, loads = read_netlist(args.netlist)
    places, layers = read_def(args.def_path)
    held = lambda net: bool(layers.get(net, set()) & {"Metal5", "Via4"})
    summary = []

    # cluster centres and the spares left in each
    members = defaultdict(list)
    for name in insts:
        m = re.match(r"spare_hub_(\d+)_", name)
        if m:
            members[int(m.group(1))].append(name)
    centre = {k: (sum(places[n][0] for n in v) / len(v), sum(places[n][1] for n in v) / len(v))
              for k, v in members.items()}
    # the CONFIG address and the own_read[8] gate, by evaluation and structure
    for address in range(1 << 12):
        values = {"u_reg_port.access_addr[%d]" % b: (address >> b) & 1 for b in range(12)}
        memo = {}
        if all(evaluate(net, values, insts, driver, memo) == 0 for net in CONFIG_ADDRESS) != (address == 1):
            raise SystemExit("%s do not decode CONFIG (address %#x)" % (" and ".join(CONFIG_ADDRESS), address))
    gate, pin, before = REVISION_SINK
    own = driver["u_reg_port.own_read[8]"][0]
    if insts[own][1]["D"] != driver_output(insts, gate) or insts[gate][1][pin] != before:
        raise SystemExit("own_read[8]'s data gate is not %s with %s on %s" % (gate, before, pin))

    # hold multiplexer data inputs of TIMEOUT[5:0]
    wdata = {}
    for bit in range(16):
        wdata[bit] = copies("u_reg_port.access_wdata[%d]" % bit, insts, driver, loads)
    sinks = {}
    for bit, sig, polarity in DATA_IN:
        flop = driver["u_reg_port.cfg_timeout[%d]" % bit][0]
        found = []
        frontier = [insts[flop][1]["D"]]
        for _ in range(2):
            nxt = []
            for net in frontier:
                name, _ = driver[net]
                for p, n in insts[name][1].items():
                    if p in OUTPUT_PINS:
                        continue
                    if n in wdata[bit]:
                        found.append((name, p, n, wdata[bit][n]))
                    elif n in driver and kind(insts[driver[n][0]][0]) not in ("sdfrbpq",):
                        nxt.append(n)
            frontier = nxt
        if len(found) != 1:
            raise SystemExit("TIMEOUT[%d]: %d data inputs found" % (bit, len(found)))
        name, p, n, inverted = found[0]
        # the stored value follows the pin when the path to D has even inversions
        if (1 - inverted) != polarity:
            raise SystemExit("TIMEOUT[%d]: data input %s/%s takes the %s" %
                             (bit, name, p, "complement" if polarity else "value"))
        sinks[sig] = (name, p, n)
        summary.append("TIMEOUT[%d] data input %s/%s, was %s" % (bit, name, p, n))

    # taps: the nearest copy with room, its pins' nearest to the cluster
    fanout = Counter({net: len(loads.get(net, [])) for net in driver})
    # The nearest copy. A copy deeper in the register's buffer tree arrives
    # later, which make metal-paths judges after routing.
    def tap(signal, cluster):
        inverted = signal.startswith("~")
        root = signal.lstrip("~")
        depth = {}
        if root.startswith("="):
            found = copies(root[1:], insts, driver, loads, depth)
        else:
            found = copies("u_reg_port.access_wdata[%d]" % int(root[1:]), insts, driver, loads, depth)
        cx, cy = centre[cluster]
        best = None
        for net, pol in found.items():
            if pol != inverted or held(net) or fanout[net] + 1 > MAX_FANOUT or net in WALLED:
                continue
            points = [places[driver[net][0]]] + [places[n] for n, _ in loads.get(net, []) if n in places]
            distance = min(abs(x - cx) + abs(y - cy) for x, y in points)
            if best is None or distance < best[0]:
                best = (distance, distance, depth[net], net)
        if best is None:
            raise SystemExit("no copy of %s with room near cluster %d" % (signal, cluster))
        return best[1:]

    rows = []
    used = defaultdict(Counter)
    taken = defaultdict(list)
    chosen = {}
    for cluster, cell, pins, out in GATES:
        used[cluster][cell] += 1
        if used[cluster][cell] > BUDGET[cell]:
            raise SystemExit("cluster %d: more than %d %s" % (cluster, BUDGET[cell], cell))
        prefix = "spare_hub_%d_%s" % (cluster, SPARE_NAME[cell])
        candidates = [n for n in sorted(members[cluster]) if re.fullmatch(re.escape(prefix) + r"\d+", n)
                      and n not in taken[cluster] and n not in unusable]
        # a spare input's tie is routed again, so it must have nothing above Metal4
        clear = [n for n in candidates if not any(held(insts[n][1][pin]) for pin in pins)]
        if not clear:
            raise SystemExit("cluster %d: no %s left whose ties lack Metal5" % (cluster, cell))
        spare = clear[0]
        taken[cluster].append(spare)
        chosen[out] = spare
        for pin, sig in pins.items():
            if sig.lstrip("~")[0] in "w=":
                key = (sig, cluster)
                if key not in chosen:
                    distance, stages, net = tap(sig, cluster)
                    chosen[key] = net
                    summary.append("%s at cluster %d: %s, %d stages behind the register, %.0f um" %
                                   (sig, cluster, net, stages, distance))
                net = chosen[key]
                fanout[net] += 1
            else:
                net = "metal_" + sig
            rows.append((spare, pin, insts[spare][1][pin], net))
        rows.append((spare, OUTPUT[cell], "", "metal_" + out))

    # Every cluster keeps a spare of each kind (the budget); say where the
    # one kept is a spare that the router cannot enter
    for cluster in sorted(taken):
        for cell in KINDS:
            kind_name = re.escape("spare_hub_%d_%s" % (cluster, SPARE_NAME[cell])) + r"\d+"
            left = [n for n in members[cluster] if re.fullmatch(kind_name, n) and n not in taken[cluster]]
            if not left:
                raise SystemExit("cluster %d keeps no %s" % (cluster, cell))
            if all(unusable.get(n) == "shut" for n in left):
                summary.append("cluster %d keeps only %s that the router cannot enter: %s" %
                               (cluster, cell, " ".join(left)))

    for sig, (name, pin, before) in sinks.items():
        rows.append((name, pin, before, "metal_" + sig))
    gate, pin, before = REVISION_SINK
    rows.append((gate, pin, before, "metal_revision"))

    # Every net of the table is routed again on Metal2 to Metal4, but for a
    # release net that only loses pins and has wiring on Via4 or Metal5:
    # that one is trimmed and keeps the rest of its wiring
    gaining = {r[3] for r in rows}
    losing = {r[2] for r in rows if r[2]} - gaining
    for net in sorted(gaining):
        if held(net):
            raise SystemExit("%s gains a pin and has wiring on Via4 or Metal5" % net)
    for net in sorted(losing):
        if held(net):
            if net.startswith("spare_"):
                raise SystemExit("tie %s has wiring on Via4 or Metal5" % net)
            summary.append("%s loses pins and keeps its wiring on Via4 and Metal5" % net)
    for net, count in fanout.items():
        if count > MAX_FANOUT and net in {r[3] for r in rows}:
            raise SystemExit("%s would drive %d inputs" % (net, count))

    with open(args.edits, "w", newline="") as f:
        f.write("# Release 1.5's edit table, generated by scripts/metal_plan.py from release 1.4's routed top\n")
        w = csv.writer(f, lineterminator="\n")
        w.writerow(["cell", "pin", "net_before", "net_after"])
        w.writerows(rows)
    with open(args.budget, "w", newline="") as f:
        f.write("# Spares taken by cluster, generated by scripts/metal_plan.py; the row max is the budget\n")
        w = csv.writer(f, lineterminator="\n")
        w.writerow(["cluster"] + KINDS)
        w.writerow(["max"] + [BUDGET[k] for k in KINDS])
        for cluster in sorted(used):
            w.writerow([cluster] + [used[cluster][k] for k in KINDS])
    if args.summary:
        with open(args.summary, "w") as f:
            for cluster in sorted(used):
                f.write("cluster %d at (%.0f, %.0f): %s\n" % (cluster, *centre[cluster], " ".join(
                    "%s %d" % (k, used[cluster][k]) for k in KINDS if used[cluster][k])))
            f.write("\n".join(summary) + "\n")
    touched = {r[2] for r in rows if r[2]} | {r[3] for r in rows}
    print("metal plan: %d rows, %d nets touched, %d spares in %d clusters, gate network equals the clamp"
          % (len(rows), len(touched), sum(len(v) for v in taken.values()), len(taken)))


def driver_output(insts, name):
    pins = insts[name][1]
    return pins.get("Y") or pins.get("X")


if __name__ == "__main__":
    main()
