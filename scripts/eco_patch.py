#!/usr/bin/env python3
"""Functional patch of a routed level from two synthesized netlists.

The registers whose next-state logic differs between the released and the
patched synthesis are found by simulating both. Each changed input cone of
the patched netlist is then built in the routed netlist: a net whose
function the routed netlist already computes is taken as it is, and the
rest becomes new cells. Old gates that are left without loads are removed.
The result is a Tcl script of database edits and a summary.
"""

import argparse
import collections
import copy
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

# Cells that end a cone
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|dllrq|slgcp|lgcp|dfrbp)_\d+$")
ANTENNA = re.compile(r"^sg13g2_antenna")
SCAN_PINS = {"SCD", "SCE"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


class Netlist:
    """A flat structural Verilog netlist: ports, instances and their pins."""

    TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){},.;:\[\]]|\S")

    def __init__(self, path, directions):
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.directions = directions
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = self.split(text)
        for words in statements:
            self.statement(words)
        self.index()

    @staticmethod
    def clean(token):
        return token[1:] if token.startswith("\\") else token

    def split(self, text):
        statements = []
        current = []
        for token in self.TOKEN.findall(text):
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        return statements

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("module", "endmodule", "wire"):
            return
        if head in ("input", "output", "inout"):
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = self.clean(token)
                if width:
                    high, low = width
                    self.buses[name] = width
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if head == "input" else self.outputs).extend(bits)
            return
        master = head
        name = self.clean(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                position += 3
                nets = []
                while True:
                    token = words[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(self.expand(token))
                    position += 1
                flat = [net for group in nets for net in group]
                if len(flat) == 1:
                    pins[pin] = flat[0]
                elif flat:
                    width = len(flat)
                    for offset, net in enumerate(flat):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
            position += 1
        self.instances[name] = (master, pins)

    def expand(self, token):
        name = self.clean(token)
        if name in self.buses and not token.startswith("\\"):
            high, low = self.buses[name]
            return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
        return [name]

    def direction(self, master, pin):
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"no LEF for cell {master}")
        bare = pin.split("[")[0]
        if pin in table:
            return table[pin]
        if bare in table:
            return table[bare]
        raise SystemExit(f"no direction for pin {master}/{pin}")

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


class Simulator:
    """Bit-parallel simulation of a netlist's logic on random words.

    Every cone start (input port, register, macro or block output) gets the
    same random word in every netlist, taken from its name, so two nets with
    the same word compute the same function of the cone starts, however the
    logic is built.
    """

    # Words of 512 bits at five biases each, so that wide ANDs and ORs,
    # which random words leave at a constant, are also exercised
    SEGMENT = 512
    BIASES = ((1, "any"), (3, "or"), (3, "and"), (5, "or"), (5, "and"))
    WIDTH = SEGMENT * len(BIASES)

    def __init__(self, netlist, functions, salt=""):
        self.netlist = netlist
        self.functions = functions
        self.salt = salt
        self.memo = {}
        self.mask = (1 << self.WIDTH) - 1

    def random(self, key, index):
        digest = b"".join(hashlib.sha256(f"{self.salt}{key!r}{index}.{block}".encode()).digest()
                          for block in range(self.SEGMENT // 256))
        return int.from_bytes(digest, "big")

    def word(self, key):
        result = 0
        for segment, (count, kind) in enumerate(self.BIASES):
            bits = self.random(key, (segment, 0))
            for index in range(1, count):
                other = self.random(key, (segment, index))
                bits = bits | other if kind == "or" else bits & other
            result |= bits << (segment * self.SEGMENT)
        return result & self.mask

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = self.word(("loop", net))
        driver = self.netlist.driver.get(net)
        if driver is None:
            result = self.word(("open", net))
        elif driver[0] == "port":
            result = self.word(("port", net))
        else:
            name, pin = driver
            master, pins = self.netlist.instances[name]
            function = self.functions.get((master, pin))
            if SEQUENTIAL.match(master) or function is None:
                result = self.word(("cell", base_name(name), pin))
            else:
                inputs = {sub_pin: self.value(sub) for sub_pin, sub in pins.items()
                          if self.netlist.direction(master, sub_pin) != "OUTPUT"}
                result = function(inputs) & self.mask
        self.memo[net] = result
        return result


def read_functions(path):
    """Output functions of the library's combinational cells."""
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1)
                if re.search(r"IQ|int_|CLK", expression):
                    continue
                python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                python = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"inputs['\1']", python)
                python = re.sub(r"\b0\b", "0", python)
                python = re.sub(r"^\s*1\s*$", "-1", python)
                functions[(cell, pin)] = eval(f"lambda inputs: {python}")
    return functions


def registers(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if SEQUENTIAL.match(master) and "slgcp" not in master and "lgcp" not in master:
            found[base_name(name)] = name
    return found


def register_inputs(netlist, name):
    master, pins = netlist.instances[name]
    return {pin: net for pin, net in pins.items()
            if pin not in SCAN_PINS and pin != "CLK"
            and netlist.direction(master, pin) != "OUTPUT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="routed netlist of the released level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--expect", help="netlist that the self-check holds the result to; "
                        "default the patched one (another one is the check's faulty case)")
    parser.add_argument("--prefix", default="eco12", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="database edits written here")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    functions = read_functions(args.liberty)
    released_sig = Simulator(released, functions)
    patched_sig = Simulator(patched, functions)

    # Registers whose inputs changed, and sinks other than registers
    released_regs = registers(released)
    patched_regs = registers(patched)
    changed = []
    added = []
    removed = sorted(set(released_regs) - set(patched_regs))
    for base, name in sorted(patched_regs.items()):
        if base not in released_regs:
            added.append(base)
            continue
        old = register_inputs(released, released_regs[base])
        new = register_inputs(patched, name)
        if set(old) != set(new) or any(
                released_sig.value(old[pin]) != patched_sig.value(new[pin]) for pin in new):
            changed.append(base)

    other_sinks = []
    for name, (master, pins) in patched.instances.items():
        if SEQUENTIAL.match(master) or master.startswith("sg13g2_"):
            continue
        old = released.instances.get(name)
        for pin, net in pins.items():
            if patched.direction(master, pin) == "OUTPUT":
                continue
            old_net = old[1].get(pin) if old else None
            if old_net is None or released_sig.value(old_net) != patched_sig.value(net):
                other_sinks.append((name, pin))
    for port in patched.outputs:
        if released_sig.value(port) != patched_sig.value(port):
            other_sinks.append(("port", port))
    if removed or other_sinks:
        raise SystemExit(f"the patch removes registers {removed} or changes other sinks {other_sinks[:20]}: "
                         "this script carries register inputs only")

    # Layout nets by the function that they compute
    layout_sig = Simulator(layout, functions)
    layout_regs = registers(layout)
    by_description = collections.defaultdict(list)
    for net in list(layout.driver):
        by_description[layout_sig.value(net)].append(net)

    edits = Edits(args.prefix, layout)
    built = {}

    def sibling_nets(pin_name):
        nets = collections.Counter()
        for base in changed:
            pins = layout.instances[layout_regs[base]][1]
            if pin_name in pins:
                nets[pins[pin_name]] += 1
        return [net for net, _ in nets.most_common()]

    def pick(candidates, prefer):
        for net in prefer:
            if net in candidates:
                return net
        near = [net for net in candidates if any(
            load[0].startswith("u_bist_ctrl") for load in layout.loads.get(net, []))]
        return sorted(near or candidates)[0]

    def build(net, prefer=()):
        if net in built:
            return built[net]
        key = patched_sig.value(net)
        if key in by_description:
            result = pick(by_description[key], prefer)
            built[net] = result
            return result

        # The inverse of a net that the layout holds costs one inverter
        inverse = key ^ patched_sig.mask
        driver = patched.driver.get(net)
        if inverse in by_description and driver and driver[0] != "port" and \
                not SEQUENTIAL.match(patched.instances[driver[0]][0]):
            result = edits.new_net()
            built[net] = result
            edits.new_cell("sg13g2_inv_1", {"A": pick(by_description[inverse], prefer)}, {"Y": result})
            return result
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} of the patched netlist has no counterpart in the layout")
        name, out_pin = driver
        master, pins = patched.instances[name]
        if SEQUENTIAL.match(master):
            base = base_name(name)
            if base not in added:
                raise SystemExit(f"register {name} of the patched netlist is not in the layout")
            result = edits.new_register_output(base, out_pin)
            built[net] = result
            return result
        result = edits.new_net()
        built[net] = result
        inputs = {pin: build(sub) for pin, sub in pins.items() if patched.direction(master, pin) != "OUTPUT"}
        edits.new_cell(master, inputs, {out_pin: result})
        return result

    # New registers, each beside the changed ones, on their clock, reset
    # and scan enable, spliced into the scan chain ahead of the first
    # changed register
    # Clock leaves keep the library's fanout limit of 8
    clock = [net for net in sibling_nets("CLK") if len(layout.loads.get(net, [])) < 8]
    if len(clock) < 1:
        raise SystemExit("no clock leaf of the changed registers has room for a new register")
    scan_enable = sibling_nets("SCE")
    anchor = layout_regs[changed[0]] if changed else None
    for base in added:
        name = patched_regs[base]
        master, pins = patched.instances[name]
        edits.declare_register(base, name, scan_twin(master))
    for base in added:
        name = patched_regs[base]
        master, pins = patched.instances[name]
        connections = {pin: build(net, sibling_nets(pin)) for pin, net in register_inputs(patched, name).items()}
        leaf = next((net for net in clock if len(layout.loads[net]) < 8), None)
        if leaf is None:
            raise SystemExit(f"no clock leaf has room for {name}")
        layout.loads[leaf].append((name, "CLK"))
        connections["CLK"] = leaf
        connections["SCE"] = scan_enable[0]
        edits.place_register(base, connections)
    if added:
        edits.splice_chain(anchor, added)

    # Changed registers take their new inputs
    for base in changed:
        name = layout_regs[base]
        master, pins = layout.instances[name]
        for pin, net in register_inputs(patched, patched_regs[base]).items():
            current = pins.get(pin)
            if current is not None and layout_sig.value(current) == patched_sig.value(net):
                continue
            target = build(net, [current])
            if current != target:
                edits.reconnect(name, pin, target, pins.get(pin))

    edits.sweep()

    # Self-check on fresh words: every register of the patched layout takes
    # the patched synthesis's inputs. Equivalence proves it after layout.
    result = edits.patched_layout()
    expected = Netlist(args.expect, directions) if args.expect else patched
    check_layout = Simulator(result, functions, salt="check")
    check_expected = Simulator(expected, functions, salt="check")
    result_regs = registers(result)
    wrong = []
    for base, name in sorted(registers(expected).items()):
        if base not in result_regs:
            wrong.append(f"{base} missing")
            continue
        ours = register_inputs(result, result_regs[base])
        for pin, net in register_inputs(expected, name).items():
            if pin not in ours or check_layout.value(ours[pin]) != check_expected.value(net):
                wrong.append(f"{base}/{pin}")
    if wrong:
        raise SystemExit(f"the patched layout differs from the patched synthesis at {len(wrong)} register inputs: "
                         f"{' '.join(wrong[:20])}")
    edits.write(args.tcl)
    with open(args.summary, "w") as handle:
        handle.write(f"changed registers {len(changed)}: {' '.join(changed)}\n")
        handle.write(f"new registers {len(added)}: {' '.join(added)}\n")
        handle.write(f"new cells {len(edits.cells)}\n")
        for cell, master in edits.cells:
            handle.write(f"  new {master} {cell}\n")
        handle.write(f"removed cells {len(edits.removed)}\n")
        for cell in sorted(edits.removed):
            handle.write(f"  removed {layout.instances[cell][0]} {cell}\n")
        handle.write(f"reused nets {sum(1 for net in built.values() if not net.startswith(args.prefix))}\n")
        handle.write(f"reconnected pins {len(edits.reconnected)}\n")
        for name, pin, net, old in edits.reconnected:
            handle.write(f"  {name}/{pin}: {old} -> {net}\n")
    print(open(args.summary).read().split("\n  ")[0])


def scan_twin(master):
    match = re.match(r"^sg13g2_dfrbp(q?)_(\d+)$", master)
    if not match:
        raise SystemExit(f"no scan twin for {master}")
    return f"sg13g2_sdfrbp{match.group(1)}_{match.group(2)}"


class Edits:
    """Database edits, written as Tcl on the odb API."""

    def __init__(self, prefix, layout):
        self.prefix = prefix
        self.layout = layout
        self.lines = []
        self.cells = []
        self.nets = 0
        self.count = 0
        self.registers = {}
        self.removed = set()
        self.reconnected = []
        self.detached = collections.Counter()
        self.new_loads = set()
        self.made = {}
        self.hooks = []

    def new_net(self):
        self.nets += 1
        name = f"{self.prefix}_net_{self.nets}"
        self.lines.append(f"make_net_named {{{name}}}")
        return name

    def new_cell(self, master, inputs, outputs, name=None):
        if name is None:
            self.count += 1
            name = f"{self.prefix}_{self.count}"
        self.cells.append((name, master))
        self.made[name] = (master, {})
        self.lines.append(f"make_cell {{{name}}} {master}")
        for pin, net in {**inputs, **outputs}.items():
            self.lines.append(f"hook {{{name}}} {pin} {{{net}}}")
            self.hooks.append((name, pin, net))
        self.new_loads.update(inputs.values())
        return name

    def declare_register(self, base, name, master):
        output = self.new_net()
        self.registers[base] = (name, master, output)

    def new_register_output(self, base, pin):
        if pin != "Q":
            raise SystemExit(f"register {base}: output {pin} is not carried")
        return self.registers[base][2]

    def place_register(self, base, connections):
        name, master, output = self.registers[base]
        self.new_cell(master, connections, {"Q": output}, name=name)

    def splice_chain(self, anchor, added):
        pins = self.layout.instances[anchor][1]
        previous = pins["SCD"]
        for base in added:
            name, master, output = self.registers[base]
            self.lines.append(f"hook {{{name}}} SCD {{{previous}}}")
            self.hooks.append((name, "SCD", previous))
            self.new_loads.add(previous)
            previous = output
        self.lines.append(f"hook {{{anchor}}} SCD {{{previous}}}")
        self.hooks.append((anchor, "SCD", previous))
        self.reconnected.append((anchor, "SCD", previous, pins["SCD"]))

    def reconnect(self, name, pin, net, old):
        self.lines.append(f"hook {{{name}}} {pin} {{{net}}}")
        self.hooks.append((name, pin, net))
        self.new_loads.add(net)
        self.reconnected.append((name, pin, net, old))
        self.detached[(old, name, pin)] += 1

    def sweep(self):
        """Removes cells of the layout whose outputs are left without loads."""
        layout = self.layout
        loads = {net: set(sinks) for net, sinks in layout.loads.items()}
        for old, name, pin in self.detached:
            loads.get(old, set()).discard((name, pin))
        queue = [old for old, _, _ in self.detached]
        while queue:
            net = queue.pop()
            real = [load for load in loads.get(net, ()) if load[0] == "port" or
                    load[0] in self.removed or not ANTENNA.match(layout.instances[load[0]][0])]
            real = [load for load in real if load[0] not in self.removed]
            if real or net in self.new_loads:
                continue
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            name = driver[0]
            master, pins = layout.instances[name]
            if name in self.removed or SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
                continue
            outputs = [sub for pin, sub in pins.items() if layout.direction(master, pin) == "OUTPUT"]
            if any(self.live(sub, loads) or sub in self.new_loads for sub in outputs):
                continue
            self.removed.add(name)
            for sub in outputs:
                for load in loads.get(sub, ()):
                    if load[0] != "port" and ANTENNA.match(layout.instances[load[0]][0]):
                        self.removed.add(load[0])
            for pin, sub in pins.items():
                if layout.direction(master, pin) != "OUTPUT":
                    loads.get(sub, set()).discard((name, pin))
                    queue.append(sub)
        for name in sorted(self.removed):
            self.lines.append(f"remove_cell {{{name}}}")

    def live(self, net, loads):
        return any(load[0] == "port" or (load[0] not in self.removed and
                   not ANTENNA.match(self.layout.instances[load[0]][0])) for load in loads.get(net, ()))

    def patched_layout(self):
        """The layout netlist as the edits leave it."""
        result = copy.copy(self.layout)
        instances = {name: (master, dict(pins)) for name, (master, pins) in self.layout.instances.items()
                     if name not in self.removed}
        for name, (master, pins) in self.made.items():
            instances[name] = (master, {})
        for name, pin, net in self.hooks:
            instances[name][1][pin] = net
        result.instances = instances
        result.index()
        return result

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("# Generated by scripts/eco_patch.py: database edits of the functional ECO\n")
            handle.write("\n".join(self.lines) + "\n")


if __name__ == "__main__":
    main()
