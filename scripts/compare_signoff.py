#!/usr/bin/env python3
"""Port slack of the top's timing view held against the top's own sign-off."""
import argparse
import re
import sys
from pathlib import Path

CHECKS = (("setup", "max"), ("hold", "min"))

PORT_LABELS = {
    ("west", "in"): "``rxP_*`` in",
    ("west", "out"): "``rxP_ready``",
    ("east", "out"): "``txP_*`` out",
    ("east", "in"): "``txP_ready``",
    ("south", "in"): "``trg_*`` in",
    ("south", "out"): "``trg_busy``",
    ("north", "in"): "``reg_*`` in",
    ("north", "out"): "``reg_ack``, ``reg_rdata``",
}

PORT_LINE = re.compile(r"^(\S+) (in|out) (\{[^}]*\}|\S+) (\S+) (\S+)$")
SLACK_KINDS = {"setup", "hold", "output setup", "output hold", "recovery", "removal"}


def number(text):
    return None if text == "none" else float(text)


def signed(value):
    return "none" if value is None else f"{value:+.3f}"


def read_ports(path, faults):
    """Rows of one ports.txt of the comparison runs, in the file's order."""
    if not path.is_file():
        faults.append(f"{path} is missing")
        return []
    rows = []
    for index, line in enumerate(path.read_text().splitlines(), 1):
        match = PORT_LINE.match(line)
        try:
            if not match:
                raise ValueError
            edge, direction, port, setup, hold = match.groups()
            rows.append((edge, direction, port.strip("{}"), {"setup": number(setup), "hold": number(hold)}))
        except ValueError:
            faults.append(f"{path}:{index}: line not understood: {line!r}")
    if not rows and path.is_file():
        faults.append(f"{path} holds no port")
    return rows


def read_signoff(path, faults):
    """Worst sign-off slack of each check at each start and end point of the report.

    A slack line is: slack, max or min, kind, 1 where the endpoint is a port,
    slack in ns, endpoint, startpoint. The report gives one line (its worst
    path) for each endpoint and kind.
    """
    starts = {"max": {}, "min": {}}
    ends = {"max": {}, "min": {}}
    if not path.is_file():
        faults.append(f"sign-off report {path} is missing")
        return starts, ends
    last = ""
    count = 0
    with open(path) as stream:
        for index, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line:
                last = line
            if not line.startswith("slack"):
                continue
            fields = line.split("\t")
            try:
                if len(fields) != 7 or fields[0] != "slack":
                    raise ValueError
                _, side, kind, port_flag, value, endpoint, startpoint = fields
                if side not in starts or kind not in SLACK_KINDS or port_flag not in ("0", "1"):
                    raise ValueError
                if not endpoint or not startpoint:
                    raise ValueError
                slack = float(value)
            except ValueError:
                faults.append(f"{path}:{index}: slack line not understood: {line!r}")
                continue
            count += 1
            if slack < starts[side].get(startpoint, float("inf")):
                starts[side][startpoint] = slack
            if slack < ends[side].get(endpoint, float("inf")):
                ends[side][endpoint] = slack

    # A report cut short has no closing line
    if last != "end":
        faults.append(f"sign-off report {path} does not close with its end line")
    if not count:
        faults.append(f"sign-off report {path} holds no slack line")
    return starts, ends


def compare(arguments):
    faults = []
    gaps = []
    rows = []
    notes = []
    corners = []
    for text in arguments.corner:
        name, _, folder = text.partition("=")
        if not folder:
            sys.exit(f"--corner {text}: give CORNER=SIGNOFF_FOLDER")
        corners.append((name, folder))

    for corner, folder in corners:
        run = Path(arguments.runs) / f"{arguments.drivers}_{corner}"
        model = read_ports(run / "model" / "ports.txt", faults)
        flat = {port: slack for _, _, port, slack in read_ports(run / "flat" / "ports.txt", faults)}
        report = Path(arguments.signoff) / arguments.mode / folder / "sta.tsv"
        starts, ends = read_signoff(report, faults)

        for check, side in CHECKS:
            unnamed = {}
            for edge, direction, port, slack in model:
                figures = starts[side] if direction == "in" else ends[side]
                model_slack = slack[check]
                flat_slack = flat[port][check] if port in flat else None
                signoff_slack = figures.get(port)
                if port not in flat and flat:
                    faults.append(f"{port} is in the {corner} model run and not in the flat run")
                if model_slack is None and signoff_slack is not None:
                    faults.append(f"{check} {corner} at {port}: sign-off {signed(signoff_slack)}, and the model has no path")
                elif model_slack is not None and signoff_slack is None:
                    unnamed.setdefault((edge, direction), []).append(port)
                gap = None
                if model_slack is not None and signoff_slack is not None:
                    gap = model_slack - signoff_slack
                    if gap > arguments.tolerance:
                        gaps.append((gap, f"{check} {corner} at {port}: model {signed(model_slack)} reads {gap:.3f} ns "
                                          f"better than sign-off {signed(signoff_slack)}"))
                rows.append((corner, edge, direction, check, port, model_slack, flat_slack, signoff_slack, gap))

            # Sign-off's report names only the worst path of each endpoint,
            # so a whole bus can go unnamed where one port's path is worst at
            # every register it reaches. Such a port is held by its edge: the
            # edge's worst model slack against the edge's worst sign-off
            # slack. An edge with no sign-off figure at all fails.
            for (edge, direction), ports in unnamed.items():
                named = [row for row in rows if row[0] == corner and row[1] == edge and row[2] == direction
                         and row[3] == check and row[7] is not None]
                shown = ", ".join(ports[:4]) + (f" and {len(ports) - 4} more" if len(ports) > 4 else "")
                if not named:
                    faults.append(f"{check} {corner}: sign-off names no path at any {edge} {direction} port ({shown})")
                    continue
                model_worst = min(row[5] for row in rows if row[0] == corner and row[1] == edge
                                  and row[2] == direction and row[3] == check and row[5] is not None)
                signoff_worst = min(row[7] for row in named)
                notes.append(f"{check} {corner}: {len(ports)} {edge} {direction} ports have no sign-off path of their own "
                             f"({shown}), held by the edge: model {signed(model_worst)}, sign-off {signed(signoff_worst)}")
                if model_worst - signoff_worst > arguments.tolerance:
                    gaps.append((model_worst - signoff_worst,
                                 f"{check} {corner} at the {edge} {direction} edge: model {signed(model_worst)} reads "
                                 f"{model_worst - signoff_worst:.3f} ns better than sign-off {signed(signoff_worst)}"))

    # Port by port, for the table and for a later refresh of the notes
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "signoff_ports.tsv", "w") as stream:
        stream.write("corner\tedge\tdirection\tcheck\tport\tmodel\tflat\tsignoff\tgap\n")
        for corner, edge, direction, check, port, *figures in rows:
            stream.write("\t".join([corner, edge, direction, check, port] + [signed(value) for value in figures]) + "\n")

    # Worst first, and the print cut short where the ports are many
    faults += [text for _, text in sorted(gaps, key=lambda gap: -gap[0])]
    lines = [f"Model against sign-off ({arguments.mode}, {arguments.drivers} drivers), tolerance {arguments.tolerance:.3f} ns"]
    lines += summary(rows, arguments.tolerance)
    lines += [f"NOTE {note}" for note in notes]
    lines += [f"FAULT {fault}" for fault in faults]
    (out / "signoff.txt").write_text("\n".join(lines) + "\n")
    shown = len(lines) - len(faults) - len(notes) + arguments.print_faults
    print("\n".join(lines[:shown]))
    if len(lines) > shown:
        print(f"... and {len(lines) - shown} more faults in {out / 'signoff.txt'}")
    return 1 if faults else 0


def worst(rows, column):
    figures = [row for row in rows if row[column] is not None]
    if not figures:
        return None, ""
    row = min(figures, key=lambda row: row[column])
    return row[column], row[4]


def largest_gap(rows):
    gaps = [row for row in rows if row[8] is not None]
    if not gaps:
        return None, ""
    row = max(gaps, key=lambda row: row[8])
    return row[8], row[4]


def groups(rows):
    """Rows of each (corner, edge, direction, check), by corner, edge and then check."""
    grouped = {}
    for row in rows:
        grouped.setdefault(tuple(row[:4]), []).append(row)
    corners = list(dict.fromkeys(key[0] for key in grouped))
    edges = list(dict.fromkeys(key[1:3] for key in grouped))
    order = {(corner, *edge, check): (corners.index(corner), edges.index(edge), check != "setup")
             for corner in corners for edge in edges for check, _ in CHECKS}
    return dict(sorted(grouped.items(), key=lambda item: order[item[0]]))


def summary(rows, tolerance):
    lines = [f"{'corner':6} {'edge':5} {'dir':3} {'check':5} {'model':>8} {'flat':>8} {'sign-off':>8}   "
             f"{'worst sign-off at':18} {'model - sign-off':>16}   {'largest at':18} {'over':>5} {'unnamed':>7}"]
    for (corner, edge, direction, check), members in groups(rows).items():
        model, _ = worst(members, 5)
        flat, _ = worst(members, 6)
        signoff, port = worst(members, 7)
        gap, gap_port = largest_gap(members)
        over = sum(1 for row in members if row[8] is not None and row[8] > tolerance)
        unnamed = sum(1 for row in members if row[5] is not None and row[7] is None)
        lines.append(f"{corner:6} {edge:5} {direction:3} {check:5} {signed(model):>8} {signed(flat):>8} {signed(signoff):>8}   "
                     f"{port:18} {signed(gap):>16}   {gap_port:18} {over:5} {unnamed:7}")
    return lines


def read_rows(path):
    rows = []
    with open(path) as stream:
        next(stream)
        for line in stream:
            corner, edge, direction, check, port, *figures = line.rstrip("\n").split("\t")
            rows.append((corner, edge, direction, check, port, *[number(value) for value in figures]))
    return rows


def rst(arguments):
    grouped = groups(read_rows(arguments.ports))
    edges = list(dict.fromkeys((edge, direction) for _, edge, direction, _ in grouped))
    print(f".. Generated by scripts/compare_signoff.py rst from the {Path(arguments.ports).name} of make views-compare")
    print()
    print(f".. list-table:: View, flat timing and sign-off, worst slack of each edge, {arguments.run} (ns)")
    print("   :header-rows: 1")
    print()
    print("   * - edge")
    print("     - ports")
    print(f"     - setup, {arguments.setup_corner}, view / flat / sign-off")
    print(f"     - hold, {arguments.hold_corner}, view / flat / sign-off")
    print("     - largest view minus sign-off, setup / hold")
    for edge, direction in edges:
        cells = []
        for check, corner in (("setup", arguments.setup_corner), ("hold", arguments.hold_corner)):
            members = grouped.get((corner, edge, direction, check), [])
            cells.append(" / ".join(signed(worst(members, column)[0]) for column in (5, 6, 7)))
        gaps = []
        for check in ("setup", "hold"):
            members = [row for key, group in grouped.items() if key[1:] == (edge, direction, check) for row in group]
            gaps.append(signed(largest_gap(members)[0]))
        print(f"   * - {edge}")
        print(f"     - {PORT_LABELS.get((edge, direction), f'{edge} {direction}')}")
        print(f"     - {cells[0]}")
        print(f"     - {cells[1]}")
        print(f"     - {' / '.join(gaps)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare and fail on a view that reads better than sign-off")
    check.add_argument("--runs", required=True, help="folder of the view comparison runs")
    check.add_argument("--drivers", default="budget", help="input drivers of the runs that are read")
    check.add_argument("--signoff", required=True, help="sign-off timing folder of the top")
    check.add_argument("--mode", default="func")
    check.add_argument("--corner", action="append", required=True, help="CORNER=SIGNOFF_FOLDER, once a corner")
    check.add_argument("--tolerance", type=float, required=True, help="ns")
    check.add_argument("--out", required=True)
    check.add_argument("--print-faults", type=int, default=20, help="faults to print, all are written")

    table = commands.add_parser("rst", help="print the notes' table from signoff_ports.tsv")
    table.add_argument("ports")
    table.add_argument("--run", required=True, help="the run that the figures come from, for the title")
    table.add_argument("--setup-corner", default="slow")
    table.add_argument("--hold-corner", default="fast")

    arguments = parser.parse_args()
    sys.exit(compare(arguments) if arguments.command == "check" else rst(arguments))


if __name__ == "__main__":
    main()
