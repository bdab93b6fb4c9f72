#!/usr/bin/env python3
"""Hand-off set of one routed level: copies, checks and the manifest."""
import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

import klayout.db as kdb


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_masters(path, design):
    """Masters that the design's module instantiates."""
    masters = set()
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == design
            continue
        if inside:
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                masters.add(match.group(1))
    return masters


def check_gds(path, design, masters):
    """Faults of a GDS that should hold the design merged with every cell it places."""
    layout = kdb.Layout()
    layout.read(str(path))
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if design not in tops:
        return [f"no top cell {design}, only {tops}"]
    if len(tops) > 1:
        faults.append(f"cells {sorted(set(tops) - {design})} lie outside {design}")
    top = layout.cell(design)
    placed = {layout.cell(inst.cell_index) for inst in top.each_inst()}
    for cell in list(placed):
        placed |= {layout.cell(inst.cell_index) for inst in cell.each_inst()}
    for cell in sorted(placed, key=lambda cell: cell.name):
        if cell.is_ghost_cell():
            faults.append(f"{cell.name} is referenced but not defined")
        elif cell.bbox().empty():
            faults.append(f"{cell.name} holds no geometry")
    names = {cell.name for cell in placed}
    faults += [f"{master} of the netlist has no cell" for master in sorted(masters - names)]
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="final stage folder of the level")
    parser.add_argument("--views", required=True, help="folder of the hand-off set")
    parser.add_argument("--work", required=True, help="folder of the runs' logs and checks")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--factors", nargs="+", required=True, help="CORNER=FACTOR of the extraction rules")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--blocks", default="", help="timing views of placed blocks, as read for each corner")
    args = parser.parse_args()

    source = Path(args.source)
    views = Path(args.views)
    design = args.design
    factors = dict(item.split("=") for item in args.factors)
    odb = source / f"{design}.odb"

    how = {}
    for name in (f"{design}.gds", f"{design}.lef"):
        how[name] = f"copied from {source / name}"
    how[f"{design}.gds"] += ", the final stage's GDS merged with every cell it places"
    how[f"{design}.lef"] += ", the abstract of the final stage"
    how[f"{design}.v"] = (f"written from {odb} by scripts/extract_corner.tcl (write_verilog without fill cells, "
                          "antenna diodes kept, as the parasitics name them)")
    for corner in args.corners:
        factor = factors[corner]
        rules = f"{args.rules}, capacitance times {factor} (scripts/scale_rules.py)" if factor != "1" else args.rules
        how[f"{design}_{corner}.spef"] = (f"extracted from {odb} by scripts/extract_corner.tcl "
                                          f"with {rules}, one run for each corner")
        how[f"{design}_{corner}.lib"] = (f"written by scripts/write_model.tcl from {odb}, "
                                         f"constraints/{args.level}_views.sdc and {design}_{corner}.spef, "
                                         f"with only the {corner} corner's libraries loaded")
        if args.blocks:
            how[f"{design}_{corner}.lib"] += f" ({args.blocks.replace('CORNER', corner)} for the blocks)"
    for mode in args.modes:
        name = f"{design}_{mode}.sdc"
        how[name] = f"constraints/{args.level}_{mode}.sdc with every file it sources inlined, by scripts/resolve_sdc.tcl"
        sdc = views / name
        if sdc.exists():
            pins = re.findall(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]", sdc.read_text())
            how[name] += "; budgets from " + ", ".join(f"{clock} at {pin}" for clock, pin in pins)
        check = Path(args.work) / f"{args.level}_{mode}.check"
        if not check.exists():
            print(f"FAULT {args.level}: {name} was not checked against its source")
            sys.exit(1)
        how[name] += "; checked at the slow corner: " + check.read_text().strip()

    # Copies from the final stage, then every file of the set
    faults = []
    for name in (f"{design}.gds", f"{design}.lef"):
        (views / name).unlink(missing_ok=True)
        if (source / name).is_file():
            shutil.copyfile(source / name, views / name)
    for name in how:
        path = views / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
    if not odb.is_file():
        faults.append(f"{odb} is missing")
    if faults:
        for fault in faults:
            print(f"FAULT {args.level}: {fault}")
        sys.exit(1)

    masters = netlist_masters(views / f"{design}.v", design)
    if not masters:
        faults.append(f"{design}.v has no instances in module {design}")
    faults += [f"{design}.gds: {fault}" for fault in check_gds(views / f"{design}.gds", design, masters)]
    if faults:
        for fault in faults:
            print(f"FAULT {args.level}: {fault}")
        sys.exit(1)
    how[f"{design}.gds"] += f"; every one of its {len(masters)} masters in the netlist has a cell with geometry"

    manifest = views / "manifest.txt"
    manifest.unlink(missing_ok=True)
    with open(manifest, "w") as out:
        out.write(f"# Hand-off views of {design}, generated by scripts/collect_views.py (make views); do not edit\n")
        out.write(f"# layout: {odb}, sha256 {sha256(odb)}\n\n")
        for name in how:
            path = views / name
            out.write(f"{name}\n  sha256 {sha256(path)}, {path.stat().st_size} bytes\n  {how[name]}\n")
    print(f"{args.level}: {len(how)} views in {views}, listed in {manifest}")


if __name__ == "__main__":
    main()
