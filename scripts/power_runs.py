#!/usr/bin/env python3
"""Steady window, activity mapping and power tables of the bench's power runs."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

FLOP_NAME = re.compile(r"^(.*)\$_[A-Z][A-Z0-9]*_[A-Z0-9]*_?$")
KIT_CELL = re.compile(r"^(RM_IHPSG13_\w+|sg13g2_\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]/\\()])", r"\\\1", name)


# RTL activity

def read_saif(path):
    """Nets of a SAIF file as {path: (t0, t1, tx, tc)}, with its duration in seconds."""
    text = Path(path).read_text()
    tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
    header = {}
    nets = {}
    scope = []
    opened = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                scope.append(unescape(tokens[position + 2]))
                opened.append("INSTANCE")
                position += 3
                continue
            if keyword in ("TIMESCALE", "DURATION"):
                values = []
                position += 2
                while tokens[position] != ")":
                    values.append(tokens[position])
                    position += 1
                header[keyword] = values
                position += 1
                continue
            if keyword in ("SAIFILE", "NET", "PORT"):
                opened.append(keyword)
                position += 2
                continue
            if opened and opened[-1] in ("NET", "PORT"):
                name = unescape(keyword)
                counts = {}
                position += 2
                while tokens[position] == "(":
                    counts[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                position += 1
                nets["/".join(scope + [name])] = (counts.get("T0", 0), counts.get("T1", 0),
                                                  counts.get("TX", 0), counts.get("TC", 0))
                continue
            depth = 0
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
            continue
        if token == ")":
            if opened and opened.pop() == "INSTANCE":
                scope.pop()
        position += 1

    if "TIMESCALE" not in header or "DURATION" not in header:
        sys.exit(f"{path}: no TIMESCALE or DURATION")
    scale = "".join(header["TIMESCALE"])
    found = re.fullmatch(r"(\d+)(fs|ps|ns|us)", scale)
    if not found:
        sys.exit(f"{path}: timescale {scale} not understood")
    unit = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[found.group(2)]
    tick = int(found.group(1)) * unit
    return nets, int(header["DURATION"][0]), tick, header["TIMESCALE"]


# Netlist

def read_netlist(path):
    """Module name, input port bits and leaf instances {name: (cell, pins)} of a flat netlist."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        sys.exit(f"{path}: no module")
    inputs = []
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.replace(" ", "").split(","):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in KEYWORDS:
            continue
        if name.startswith("\\"):
            name = name[1:]
        instances[name] = (cell, re.findall(r"\.(\w+)\s*\(", body))
    return module.group(1), inputs, instances


def rtl_cell_ports(files):
    """Kit cells that the RTL instantiates: {(cell, instance): [(module, {pin: signal})]}."""
    found = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            for cell, instance, ports in re.findall(r"\b(\w+)\s+(\w+)\s*\((\s*\..*?)\);", body, re.S):
                if not KIT_CELL.match(cell):
                    continue
                connections = {}
                for pin, signal in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
                    if re.fullmatch(r"[A-Za-z_]\w*", signal):
                        connections[pin] = signal
                found.setdefault((cell, instance), []).append((module, connections))
    return found


def signal_bits(nets, scope, signal):
    """(bit suffix, counts) of an RTL signal in a scope: '' for a scalar, '[i]' for each bit."""
    prefix = f"{scope}/{signal}" if scope else signal
    if prefix in nets:
        return [("", nets[prefix])]
    bits = []
    for bit in range(4096):
        key = f"{prefix}[{bit}]"
        if key not in nets:
            break
        bits.append((f"[{bit}]", nets[key]))
    return bits


def map_activity(args):
    nets, duration, tick, timescale = read_saif(args.saif)
    window = duration * tick
    if args.window_ns is not None and abs(window * 1e9 - args.window_ns) > 0.01:
        sys.exit(f"{args.saif}: activity covers {window * 1e9:.3f} ns, the window is {args.window_ns:.3f} ns")

    scope = args.scope.strip("/")
    local = {}
    for key, counts in nets.items():
        if key.startswith(scope + "/"):
            local[key[len(scope) + 1:]] = counts
    if not local:
        sys.exit(f"{args.saif}: nothing under {scope}")

    design, inputs, instances = read_netlist(args.netlist)
    kit_ports = rtl_cell_ports(args.rtl)

    annotated = {}
    missing = {"flop": [], "cell": [], "block": [], "input": []}
    counted = {"flop": 0, "cell": 0, "block": 0, "input": 0}

    for port in inputs:
        counted["input"] += 1
        if port in local:
            annotated.setdefault("", []).append((port, local[port]))
        else:
            missing["input"].append(port)

    for name, (cell, pins) in instances.items():
        flop = FLOP_NAME.match(name)
        if flop:
            counted["flop"] += 1
            # a one-bit vector loses its index in synthesis
            register = flop.group(1).replace(".", "/")
            counts = local.get(register, local.get(register + "[0]"))
            if counts is None:
                missing["flop"].append(name)
                continue
            t0, t1, tx, tc = counts
            entries = annotated.setdefault(name, [])
            if "Q" in pins:
                entries.append(("Q", counts))
            if "Q_N" in pins:
                entries.append(("Q_N", (t1, t0, tx, tc)))
            continue

        if cell in args.blocks:
            counted["block"] += 1
            block_scope = name.replace(".", "/")
            entries = []
            for pin in pins:
                for suffix, counts in signal_bits(local, block_scope, pin):
                    entries.append((pin + suffix, counts))
            if entries:
                annotated[name] = entries
            else:
                missing["block"].append(name)
            continue

        parent, _, leaf = name.rpartition(".")
        candidates = kit_ports.get((cell, leaf))
        if not candidates:
            continue
        counted["cell"] += 1
        parent_scope = parent.replace(".", "/")
        entries = []
        for _, connections in candidates:
            trial = []
            for pin, signal in connections.items():
                if pin not in pins:
                    continue
                for suffix, counts in signal_bits(local, parent_scope, signal):
                    trial.append((pin + suffix, counts))
            if len(trial) > len(entries):
                entries = trial
        if entries:
            annotated[name] = entries
        else:
            missing["cell"].append(name)

    # A register that the bench never saw, or a renamed one, would take the
    # default activity and hide in the total, so a poor match stops the run.
    flops_found = counted["flop"] - len(missing["flop"])
    share = flops_found / counted["flop"] if counted["flop"] else 1.0
    lines = [f"{design} under {scope}: {window * 1e9:.3f} ns of activity",
             f"  registers {flops_found} of {counted['flop']} ({100 * share:.2f}%)",
             f"  kit cells of the RTL {counted['cell'] - len(missing['cell'])} of {counted['cell']}",
             f"  blocks {counted['block'] - len(missing['block'])} of {counted['block']}",
             f"  inputs {counted['input'] - len(missing['input'])} of {counted['input']}",
             f"  pins annotated {sum(len(entries) for entries in annotated.values())}"]
    for kind, names in missing.items():
        if names:
            lines.append(f"  {kind} without activity: {len(names)}, first {names[0]}")
    print("\n".join(lines))
    Path(args.report).write_text("\n".join(lines) + "\n")
    if share < args.min_share or missing["cell"] or missing["block"]:
        sys.exit(f"{design}: activity found for too few registers, kit cells or blocks")

    out = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        f'(DESIGN "{design}")',
        '(PROGRAM_NAME "power_runs.py")',
        "(DIVIDER / )",
        f"(TIMESCALE {' '.join(timescale)})",
        f"(DURATION {duration})",
        f"(INSTANCE {design}",
    ]

    def net_block(entries):
        block = ["(NET"]
        for pin, (t0, t1, tx, tc) in entries:
            block.append(f"({escape(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
        block.append(")")
        return block

    if "" in annotated:
        out += net_block(annotated.pop(""))
    for name, entries in sorted(annotated.items()):
        if entries:
            out.append(f"(INSTANCE {escape(name)}")
            out += net_block(entries)
            out.append(")")
    out += [")", ")"]
    Path(args.output).write_text("\n".join(out) + "\n")


# Steady window of a bench log

def window(args):
    figures = {}
    passed = False
    for line in Path(args.log).read_text().splitlines():
        found = re.match(r"FIGURE (steady_start_ns|steady_end_ns) ([\d.]+)", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
        if line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        sys.exit(f"{args.log}: the bench did not pass")
    if len(figures) != 2 or figures["steady_end_ns"] <= figures["steady_start_ns"]:
        sys.exit(f"{args.log}: no steady window printed")
    start, end = figures["steady_start_ns"], figures["steady_end_ns"]
    print(f"{start:.3f} {end:.3f} {end - start:.3f}")


# Tables

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
KINDS = ("internal", "switching", "leakage", "total")


def read_level(folder, name):
    groups = json.loads((folder / f"{name}.groups.json").read_text())
    instances = json.loads((folder / f"{name}.instances.json").read_text())
    return groups, instances


def table(args):
    runs = {}
    for run in args.runs:
        folder = Path(args.dir) / run
        levels = {}
        for name in args.levels:
            levels[name] = read_level(folder, name)
        runs[run] = levels

    # per-instance CSV for the drop analysis
    for run, levels in runs.items():
        folder = Path(args.dir) / run
        with open(folder / "instances.csv", "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["level", "instance", "internal_w", "switching_w", "leakage_w", "total_w"])
            for level, (_, instances) in levels.items():
                for row in instances:
                    writer.writerow([level, row["name"], f"{row['internal']:.6e}", f"{row['switching']:.6e}",
                                     f"{row['leakage']:.6e}", f"{row['total']:.6e}"])

    lines = ["run        level      total mW  internal  switching  leakage   clock   macro"]
    summary = {}
    for run, levels in runs.items():
        sums = dict.fromkeys(("total", "internal", "switching", "leakage", "clock", "macro"), 0.0)
        for level, (groups, _) in levels.items():
            row = {kind: 1e3 * groups["Total"][kind] for kind in KINDS}
            row["clock"] = 1e3 * groups["Clock"]["total"]
            row["macro"] = 1e3 * groups["Macro"]["total"]
            for key in sums:
                sums[key] += row[key]
            summary.setdefault(run, {})[level] = row
            lines.append(f"{run:10} {level:10} {row['total']:8.2f} {row['internal']:9.2f} {row['switching']:10.2f}"
                         f" {row['leakage']:8.3f} {row['clock']:7.2f} {row['macro']:7.2f}")
        summary[run]["die"] = sums
        lines.append(f"{run:10} {'die':10} {sums['total']:8.2f} {sums['internal']:9.2f} {sums['switching']:10.2f}"
                     f" {sums['leakage']:8.3f} {sums['clock']:7.2f} {sums['macro']:7.2f}")
    print("\n".join(lines))
    Path(args.dir, f"{args.name}.txt").write_text("\n".join(lines) + "\n")
    Path(args.dir, f"{args.name}.json").write_text(json.dumps(summary, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("window", help="steady window that a bench log prints, in ns")
    step.add_argument("log")
    step.set_defaults(run=window)

    step = commands.add_parser("map", help="RTL activity onto a level's netlist, as SAIF")
    step.add_argument("--saif", required=True, help="activity of the RTL run")
    step.add_argument("--scope", required=True, help="the level's instance in that file, as a/b/c")
    step.add_argument("--netlist", required=True)
    step.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the kit cells they instantiate")
    step.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, annotated at their pins")
    step.add_argument("--window-ns", type=float)
    step.add_argument("--min-share", type=float, default=0.99)
    step.add_argument("--report", required=True)
    step.add_argument("-o", "--output", required=True)
    step.set_defaults(run=map_activity)

    step = commands.add_parser("table", help="power per run and level, and the per-instance CSV")
    step.add_argument("--dir", required=True)
    step.add_argument("--runs", nargs="+", required=True)
    step.add_argument("--levels", nargs="+", required=True)
    step.add_argument("--name", default="summary", help="name of the table's files in --dir")
    step.set_defaults(run=table)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
