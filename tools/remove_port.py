#!/usr/bin/env python3
"""Copy of a flat netlist with some outputs of its top turned into wires."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    raise SystemExit(f"no module {args.top} in {args.netlist}")

ports = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in ports]
if missing:
    raise SystemExit(f"{args.top} has no port {' '.join(missing)}")
kept = [name for name in ports if name not in args.port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# The driver of a removed output stays, on a wire of the same name
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")

open(args.output, "w").write(text)
