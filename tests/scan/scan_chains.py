#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from each scan_out back to scan_in."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\d+'[bh][\da-fA-F]+|" + NAME + r")?\s*\)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_module(path, top):
    text = open(path).read()
    found = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"{path}: no module {top}")
    body = found.group(1)

    found = re.search(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;", body, re.M)
    if not found:
        sys.exit(f"{path}: {top} has no scan_out bus")
    width = int(found.group(1)) + 1

    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if not net:
                continue
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net_name(net)
        instances[name] = (master, connections)

    # nets joined by assign statements are taken as one
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", body, re.M):
        aliases[net_name(left)] = net_name(right)
    return width, instances, aliases


def trace(path, top, blocks):
    """{index: (length, inverted, fault)} for every scan_out bit of module top.

    blocks maps the name of a black-box module to its own chains, so that a
    chain through one of its instances counts the flops inside.
    """
    width, instances, aliases = read_module(path, top)
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base in OUTPUT_PINS or (master in blocks and base == "scan_out"):
                drivers[net] = (name, pin)

    chains = {}
    for index in range(width):
        net = f"scan_out[{index}]"
        length = 0
        inverted = False
        fault = None
        for _ in range(100000):
            net = aliases.get(net, net)
            if net == f"scan_in[{index}]":
                break
            if re.fullmatch(r"scan_in\[\d+\]", net):
                fault = f"reaches {net}"
                break
            if net not in drivers:
                fault = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            master, connections = instances[name]
            if SCAN_FLOP.match(master):
                length += 1
                net = connections.get("SCD")
            elif BUFFER.match(master):
                net = connections.get("A")
            elif INVERTER.match(master):
                inverted = not inverted
                net = connections.get("A")
            elif master in blocks:
                bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner = blocks[master].get(bit)
                if inner is None or inner[2]:
                    fault = f"{name} chain {bit} is broken"
                    break
                length += inner[0]
                inverted ^= inner[1]
                net = connections.get(f"scan_in[{bit}]")
            else:
                fault = f"{net} is driven by {master} {name}.{pin}"
                break
            if net is None:
                fault = f"{name} has no scan input"
                break
        else:
            fault = "no end"
        chains[index] = (length, inverted, fault)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a module that the top instantiates, traced in its own netlist")
    parser.add_argument("--plusargs", help="write +scan_length_N=L for the testbench here")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        module, netlist = item.split("=", 1)
        blocks[module] = trace(netlist, module, {})

    chains = trace(args.netlist, args.top, blocks)
    broken = 0
    for index, (length, inverted, fault) in sorted(chains.items()):
        note = f"broken, {fault}" if fault else ("inverted" if inverted else "")
        print(f"chain {index:2d}: {length:5d} flops {note}".rstrip())
        broken += fault is not None
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write(f"+scan_chains={len(chains)}\n")
            for index, (length, inverted, fault) in sorted(chains.items()):
                out.write(f"+scan_length_{index}={0 if fault else length}\n")
                out.write(f"+scan_inverted_{index}={int(inverted)}\n")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
