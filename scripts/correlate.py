#!/usr/bin/env python3
"""Endpoint slacks of the router's timer against sign-off's, by path class.

The compare command takes the sign-off endpoints with the least slack and
fails when a judged source reads any of them better than sign-off by more
than the tolerance, or when a file is missing, short or not understood.
The nets command lists resistance and capacitance of nets from SPEF files.
"""
import argparse
import csv
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# mode, corner and the check kinds that count as one check
CHECKS = [
    ("func", "slow", "setup"),
    ("bist", "slow", "setup"),
    ("func", "fast", "hold"),
    ("bist", "fast", "hold"),
    ("shift", "fast", "hold"),
]
KINDS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}

CLASSES = ["hub wire", "SRAM read", "SRAM write", "register to register", "port"]
FLOW_KINDS = {"source", "odb", "sdc", "reference", "annotation", "macro", "slack", "paths"}


class Faults:
    def __init__(self):
        self.errors = []
        self.faults = []

    def error(self, text):
        self.errors.append(f"ERROR {text}")
        print(f"ERROR {text}", file=sys.stderr)


def worst_of(rows):
    """Least slack of each endpoint: {endpoint: (slack, startpoint)}."""
    worst = {}
    for endpoint, slack, startpoint in rows:
        if endpoint not in worst or slack < worst[endpoint][0]:
            worst[endpoint] = (slack, startpoint)
    return worst


def read_signoff(path, check, faults):
    """Sign-off's slacks of one check kind, and its reference registers."""
    side, kinds = KINDS[check]
    rows, references, ended = [], {}, False
    if not path.is_file():
        faults.error(f"missing sign-off table {path}")
        return None, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "reference" and len(fields) >= 3:
                references[fields[1]] = fields[2]
            elif fields[0] == "slack":
                try:
                    if len(fields) != 7:
                        raise ValueError
                    slack = float(fields[4])
                except ValueError:
                    faults.error(f"unparsed line {path}:{number}: {line.strip()}")
                    continue
                if fields[1] == side and fields[2] in kinds:
                    rows.append((fields[5], slack, fields[6]))
    if not ended:
        faults.error(f"sign-off table {path} has no end line, so it was cut short")
    if not rows:
        faults.error(f"no {check} slacks in {path}")
        return None, references
    return worst_of(rows), references


def read_flow(path, check, faults):
    """The router's slacks of one check kind, its reference registers and SRAM macros."""
    side, kinds = KINDS[check]
    rows, references, macros = [], {}, {}
    slack_lines, counted = 0, None
    if not path.is_file():
        faults.error(f"missing flow table {path}")
        return None, {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] not in FLOW_KINDS:
                    raise ValueError
                if fields[0] == "slack":
                    if len(fields) != 6:
                        raise ValueError
                    slack = float(fields[3])
                    slack_lines += 1
                    if fields[1] == side and fields[2] in kinds:
                        rows.append((fields[4], slack, fields[5]))
                elif fields[0] == "reference":
                    references[fields[1]] = fields[2]
                elif fields[0] == "macro":
                    macros[fields[1]] = fields[2]
                elif fields[0] == "paths":
                    counted = int(fields[1])
            except (ValueError, IndexError):
                faults.error(f"unparsed line {path}:{number}: {line.strip()}")
    if counted != slack_lines:
        faults.error(f"flow table {path} holds {slack_lines} paths, its last line says {counted}")
    if not rows:
        faults.error(f"no {check} slacks in {path}")
        return None, references, macros
    return worst_of(rows), references, macros


def classify(level, endpoint, startpoint, macros):
    """Path class from the names: ports have no hierarchy, macro pins sit on a listed instance."""
    def place(pin):
        if "/" not in pin:
            return "port"
        master = macros.get(pin.rsplit("/", 1)[0], "")
        if master == "evb_slice":
            return "slice"
        if master.startswith("RM_IHPSG13"):
            return "sram"
        return "cell"

    start, end = place(startpoint), place(endpoint)
    if start == "sram":
        return "SRAM read"
    if end == "sram":
        return "SRAM write"
    if level == "evb" and ("slice" in (start, end) or "port" in (start, end)):
        return "hub wire"
    if "port" in (start, end):
        return "port"
    return "register to register"


def summary(differences):
    if not differences:
        return None
    return (len(differences), statistics.median(differences), max(differences), min(differences))


def compare(args):
    faults = Faults()
    flow_root = Path(args.flow)
    judged = set(args.judged)
    rows, notes = [], {}

    checks = [entry for entry in CHECKS if f"{entry[0]}_{entry[1]}" in args.checks]
    for level in args.levels:
        for mode, corner, check in checks:
            signoff_table = Path(args.signoff + level) / "timing" / mode / CORNERS[corner] / "sta.tsv"
            signoff, signoff_references = read_signoff(signoff_table, check, faults)
            if signoff is None:
                continue
            chosen = sorted(signoff.items(), key=lambda item: (item[1][0], item[0]))[: args.count]
            for source in args.sources:
                flow_table = flow_root / level / source / f"{mode}_{corner}.tsv"
                flow, flow_references, macros = read_flow(flow_table, check, faults)
                if flow is None:
                    continue
                for clock, pin in sorted(signoff_references.items()):
                    if flow_references.get(clock) != pin:
                        key = (level, source, clock, flow_references.get(clock, "no register"), pin)
                        notes.setdefault(key, []).append(f"{mode}_{corner}")
                missing = [endpoint for endpoint, _ in chosen if endpoint not in flow]
                for endpoint in missing:
                    faults.error(f"{level} {source} {mode} {corner} {check}: sign-off endpoint {endpoint} "
                                 f"is missing in {flow_table}")
                for endpoint, (signoff_slack, startpoint) in chosen:
                    if endpoint not in flow:
                        continue
                    flow_slack, flow_startpoint = flow[endpoint]
                    difference = flow_slack - signoff_slack
                    path_class = classify(level, endpoint, startpoint, macros)
                    rows.append({
                        "level": level, "source": source, "mode": mode, "corner": corner, "check": check,
                        "class": path_class, "endpoint": endpoint, "startpoint": startpoint,
                        "flow_startpoint": flow_startpoint, "signoff_slack": f"{signoff_slack:.6f}",
                        "flow_slack": f"{flow_slack:.6f}", "difference": f"{difference:.6f}",
                    })
                    if source in judged and difference > args.tolerance:
                        faults.faults.append(
                            f"FAULT {level} {source} {mode} {corner} {check} {endpoint} from {startpoint}: "
                            f"flow {flow_slack:.3f} ns, sign-off {signoff_slack:.3f} ns, "
                            f"{difference:+.3f} ns over the tolerance of {args.tolerance:.3f} ns")

    write_csv(args.csv, rows)
    text = table_text(args, rows, notes, faults)
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text(text)
    print(text, end="")
    return 1 if faults.errors or faults.faults else 0


def write_csv(path, rows):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    columns = ["level", "source", "mode", "corner", "check", "class", "endpoint", "startpoint", "flow_startpoint",
               "signoff_slack", "flow_slack", "difference"]
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)


def table_text(args, rows, notes, faults):
    lines = [f"Flow minus sign-off slack in ns over the {args.count} worst sign-off endpoints of each check "
             f"(positive: the flow is optimistic); judged: {' '.join(args.judged) or 'none'}, "
             f"tolerance {args.tolerance:.3f} ns", ""]
    header = f"{'level':<6} {'source':<10} {'group':<22} {'count':>5} {'median':>8} {'optimistic':>10} {'pessimistic':>11}"
    for title, key, groups in (("By path class, all checks", "class", ["all"] + CLASSES),
                               ("By check, all classes", "check",
                                [f"{mode} {corner} {check}" for mode, corner, check in CHECKS
                                 if f"{mode}_{corner}" in args.checks])):
        lines += [title, header]
        for level in args.levels:
            for source in args.sources:
                picked = [row for row in rows if row["level"] == level and row["source"] == source]
                for group in groups:
                    if key == "class":
                        members = picked if group == "all" else [row for row in picked if row["class"] == group]
                    else:
                        members = [row for row in picked if f"{row['mode']} {row['corner']} {row['check']}" == group]
                    found = summary([float(row["difference"]) for row in members])
                    if found is None:
                        continue
                    count, median, optimistic, pessimistic = found
                    lines.append(f"{level:<6} {source:<10} {group:<22} {count:>5} {median:>+8.3f} "
                                 f"{optimistic:>+10.3f} {pessimistic:>+11.3f}")
        lines.append("")

    lines.append("Most optimistic endpoint of each level and source")
    for level in args.levels:
        for source in args.sources:
            picked = [row for row in rows if row["level"] == level and row["source"] == source]
            if not picked:
                continue
            row = max(picked, key=lambda row: float(row["difference"]))
            lines.append(f"{level} {source}: {row['mode']} {row['corner']} {row['check']} {row['endpoint']} "
                         f"from {row['startpoint']}: flow {float(row['flow_slack']):.3f}, "
                         f"sign-off {float(row['signoff_slack']):.3f}, {float(row['difference']):+.3f}")
    lines.append("")
    for (level, source, clock, flow_pin, signoff_pin), runs in sorted(notes.items()):
        lines.append(f"{level} {source} ({' '.join(runs)}): port budgets of {clock} count from {flow_pin}, "
                     f"sign-off's from {signoff_pin}")
    lines += faults.faults + faults.errors
    verdict = "FAILED" if faults.errors or faults.faults else "PASSED"
    lines.append(f"correlation {verdict}: {len(faults.faults)} endpoints over the tolerance, "
                 f"{len(faults.errors)} errors")
    return "\n".join(lines) + "\n"


def read_nets(path, wanted):
    """{net: (ohms, farads)} of the wanted nets in one SPEF file."""
    names, found = {}, {}
    cap_unit, res_unit = 1e-12, 1.0
    units = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                cap_unit = float(fields[1]) * units[fields[2].upper()]
            elif head == "*R_UNIT":
                res_unit = float(fields[1]) * units[fields[2].upper()]
            elif head.startswith("*") and head[1:].isdigit() and len(fields) == 2 and net is None:
                names[head] = fields[1].replace("\\", "")
            elif head == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    found[net] = [0.0, float(fields[2]) * cap_unit]
                section = None
            elif head == "*END":
                net = None
            elif net and head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif net and section == "*RES" and len(fields) == 4:
                found[net][0] += float(fields[3]) * res_unit
    return found


def nets(args):
    wanted = set(args.net)
    print(f"{'net':<40} " + " ".join(f"{label:>22}" for label in args.label))
    tables = [read_nets(path, wanted) for path in args.spef]
    missing = 0
    for net in args.net:
        cells = []
        for table in tables:
            if net in table:
                ohms, farads = table[net]
                cells.append(f"{ohms:>9.0f} ohm {farads * 1e15:>7.1f} fF")
            else:
                cells.append(f"{'missing':>22}")
                missing += 1
        print(f"{net:<40} " + " ".join(cells))
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--signoff", required=True,
                                help="start of sign-off's folder of a level, which the level's name ends, holding timing/MODE/CORNER/sta.tsv")
    compare_parser.add_argument("--flow", required=True, help="folder with LEVEL/SOURCE/MODE_CORNER.tsv")
    compare_parser.add_argument("--levels", nargs="+", required=True)
    compare_parser.add_argument("--sources", nargs="+", required=True)
    compare_parser.add_argument("--judged", nargs="*", default=[])
    compare_parser.add_argument("--tolerance", type=float, required=True)
    compare_parser.add_argument("--count", type=int, default=200)
    compare_parser.add_argument("--checks", nargs="+", default=[f"{mode}_{corner}" for mode, corner, _ in CHECKS],
                                choices=[f"{mode}_{corner}" for mode, corner, _ in CHECKS])
    compare_parser.add_argument("--csv", required=True)
    compare_parser.add_argument("--table", required=True)

    nets_parser = commands.add_parser("nets")
    nets_parser.add_argument("--spef", nargs="+", required=True)
    nets_parser.add_argument("--label", nargs="+", required=True)
    nets_parser.add_argument("--net", nargs="+", required=True)

    args = parser.parse_args()
    if args.command == "nets":
        if len(args.label) != len(args.spef):
            parser.error("give one label for each SPEF file")
        return nets(args)
    unknown = set(args.judged) - set(args.sources)
    if unknown:
        parser.error(f"judged sources {' '.join(sorted(unknown))} are not compared")
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
