"""Netlist side of the functional ECO: compare two synthesized netlists and list the cones to copy.

cones.py normalize NETLIST LEFS OUT [MATCHES old|new]
    registers named by their output net, macro inputs and matched nets behind named buffers
cones.py cones OLD NEW LEFS UNPROVEN OUT [LIBERTY | - PROVEN]
    the cones of the new netlist that the ECO copies, as JSON; with LIBERTY also the candidate matches
    (OUT.candidates), with PROVEN the matches that a second equivalence run proved
"""
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?_\d|slgcp_\d|dllrq_\d)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")

# NETLIST READING


def lef_outputs(paths):
    outputs = defaultdict(set)
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(split_bits(part))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", text)
    if match:
        width = int(match.group(1))
        value = int(match.group(3), 16 if match.group(2) == "h" else 2)
        return ["1'b%d" % ((value >> (width - 1 - i)) & 1) for i in range(width)]
    return [text]


def normal(net):
    return net.strip()


def database_name(name):
    # The database keeps a netlist's escaped name with its brackets escaped
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Netlist:
    def __init__(self, path, outputs):
        self.text = open(path).read()
        self.outputs = outputs
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", self.text, re.M):
            for name in names.split(","):
                name = normal(name)
                if width:
                    high, low = [int(v) for v in width[1:-1].split(":")]
                    for bit in range(low, high + 1):
                        self.ports["%s[%d]" % (name, bit)] = kind
                else:
                    self.ports[name] = kind
        self.widths = {}
        for width, names in re.findall(r"^\s*(?:input|output|wire)\s+\[(\d+:\d+)\]\s*([^;]+);", self.text, re.M):
            high, low = [int(v) for v in width.split(":")]
            for name in names.split(","):
                self.widths[name.strip()] = (high, low)
        self.instances = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(self.text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                bits = []
                for bit in split_bits(net):
                    if bit.strip() in self.widths:
                        high, low = self.widths[bit.strip()]
                        step = -1 if high >= low else 1
                        bits.extend("%s[%d]" % (bit.strip(), i) for i in range(high, low + step, step))
                    else:
                        bits.append(bit)
                if len(bits) == 1:
                    pins[pin] = normal(bits[0])
                else:
                    for i, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - i)] = normal(bit)
            self.instances[normal(name)] = (master, pins)
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)

    def is_output(self, master, pin):
        return base_pin(pin) in self.outputs.get(master, ())

    def is_register(self, master):
        return bool(SEQUENTIAL.match(master))

    def is_macro(self, master):
        return not master.startswith("sg13g2_")

    def output_net(self, name):
        master, pins = self.instances[name]
        for pin, net in pins.items():
            if self.is_output(master, pin):
                return net
        return None


# NORMALIZED NETLIST
# Synthesis may keep either name of two merged registers, so each register is named by the net that it drives.
# Macro and block inputs get a named buffer each, so that the equivalence check compares them too.


def normalize(path, lefs, out_path, matches_path=None, side="old"):
    netlist = Netlist(path, lef_outputs(lefs.split(",")))
    matched = []
    if matches_path:
        for index, pair in enumerate(json.load(open(matches_path))):
            matched.append((pair[side], "\\eco1_match_%d" % index))
    lines = []
    header = netlist.text[:netlist.text.index(");") + 2]
    lines.append(header)
    for line in re.findall(r"^\s*(?:input|output|wire)\b[^;]*;", netlist.text, re.M):
        lines.append(line)
    extra_wires = []
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_register(master):
            name = "\\" + netlist.output_net(name).lstrip("\\") + "$reg"
        connections = []
        for pin, net in sorted(pins.items()):
            if netlist.is_macro(master) and not netlist.is_output(master, pin) and not net.startswith("1'b"):
                buffered = "\\%s.%s$in" % (name.lstrip("\\"), pin)
                extra_wires.append("  wire %s ;" % buffered)
                lines.append("  sg13g2_buf_1 %s$buf  (.A(%s), .X(%s ));" % (buffered, wire(net), buffered))
                net = buffered
            connections.append((pin, net))
        grouped = defaultdict(list)
        for pin, net in connections:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                grouped[match.group(1)].append((int(match.group(2)), net))
            else:
                grouped[pin] = net
        text = []
        for pin, value in grouped.items():
            if isinstance(value, list):
                value = "{" + ", ".join(wire(net) for bit, net in sorted(value, reverse=True)) + "}"
            else:
                value = wire(value)
            text.append(".%s(%s)" % (pin, value))
        lines.append("  %s %s  (%s);" % (master, name, ", ".join(text)))
    for net, name in matched:
        extra_wires.append("  wire %s ;" % name)
        lines.append("  sg13g2_buf_1 %s$buf  (.A(%s), .X(%s ));" % (name, wire(net), name))
    lines[1:1] = extra_wires
    lines.append("endmodule")
    open(out_path, "w").write("\n".join(lines) + "\n")


def wire(net):
    return net + " " if net.startswith("\\") else net


# CONES
# Structural signatures find the nets of the new netlist that the old one already has, down to registers
# (by their output net), macros, ports and constants. Buffers are transparent, since synthesis places them
# by fanout. Everything else in a changed cone is copied.
table = {}


def intern(key):
    if key not in table:
        table[key] = len(table)
    return table[key]


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net not in self.netlist.drivers:
            return ("port", net)
        name, pin = self.netlist.drivers[net]
        master, pins = self.netlist.instances[name]
        if self.netlist.is_register(master):
            return ("register", net)
        if self.netlist.is_macro(master):
            return ("macro", name, pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf:
                self.memo[current] = intern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if not self.netlist.is_output(master, p)]
            waiting = [n for p, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            if BUFFER.match(master):
                self.memo[current] = self.memo[pins["A"]]
            else:
                self.memo[current] = intern((master, pin, tuple((p, self.memo[n]) for p, n in inputs)))
            stack.pop()
        return self.memo[net]


# RANDOM SIMULATION
# Every net of both netlists on the same random patterns, with registers (by output net), ports and macro
# outputs as inputs. Equal patterns propose a net of the old netlist for one of the new; only the equivalence
# check decides.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def liberty_functions(path):
    functions = {}
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            if text == "0":
                text = "0"
            elif text == "1":
                text = "MASK"
            functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


class Simulation:
    def __init__(self, netlist, functions, inputs):
        self.netlist = netlist
        self.functions = functions
        self.inputs = inputs
        self.values = {}

    def source(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net not in self.netlist.drivers:
            key = ("port", net)
        else:
            name, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[name]
            if self.netlist.is_register(master):
                key = ("register", net)
            elif self.netlist.is_macro(master):
                key = ("macro", name, pin)
            else:
                return None
        if key not in self.inputs:
            self.inputs[key] = random.getrandbits(PATTERNS)
        return self.inputs[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.source(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if not self.netlist.is_output(master, p)}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(self.functions[master][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def cones(old_path, new_path, lefs, unproven_path, out_path, liberty=None, proven_path=None):
    outputs = lef_outputs(lefs.split(","))
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)

    # REGISTERS BY OUTPUT NET
    old_registers = {old.output_net(n): n for n, (m, p) in old.instances.items() if old.is_register(m)}
    new_registers = {new.output_net(n): n for n, (m, p) in new.instances.items() if new.is_register(m)}
    added = sorted(net for net in new_registers if net not in old_registers)
    gone = sorted(net for net in old_registers if net not in new_registers)

    # CHANGED ROOTS
    # The unproven points of the equivalence check, by the names that normalize gave them
    roots = []
    for line in open(unproven_path):
        match = re.search(r"Unproven \$equiv \S+: \\(\S+)_gold ", line)
        if not match:
            continue
        point = match.group(1)
        register = re.fullmatch(r"(.*)\$reg\.(\w+)", point)
        macro = re.fullmatch(r"(.*)\.(\w+(?:\[\d+\])?)\$in", point)
        if register:
            net, pin = register.groups()
            if "\\" + net in new_registers:
                net = "\\" + net
            if pin in ("CLK", "Q", "Q_N", "GCLK"):
                continue
            roots.append(("register", net, pin))
        elif macro:
            roots.append(("macro",) + macro.groups())
        elif point in new.ports and new.ports[point] == "output":
            roots.append(("port", point, ""))
        elif point in new_registers or point in old_registers:
            continue
        else:
            sys.exit("cones: unproven point %s is no register input, macro input or output port" % point)
    for net in added:
        master, pins = new.instances[new_registers[net]]
        for pin in pins:
            if not new.is_output(master, pin) and pin != "CLK":
                roots.append(("register", net, pin))
    roots = sorted(set(roots))

    reusable = {}
    for net in old.drivers:
        reusable.setdefault(old_signatures.of(net), net)

    # Matches proven by a second equivalence run, named eco1_match_N in both normalized netlists
    matches = {}
    if proven_path:
        unproven = set(re.findall(r"\\eco1_match_(\d+)_gold", open(proven_path).read()))
        for index, pair in enumerate(json.load(open(out_path + ".candidates"))):
            if str(index) not in unproven:
                matches.setdefault(pair["new"], []).append(pair["old"])

    cells = {}
    nets = {}
    candidates = []
    simulated = None
    if liberty and liberty != "-" and not proven_path:
        random.seed(1)
        functions = liberty_functions(liberty)
        shared = {}
        old_simulation = Simulation(old, functions, shared)
        new_simulation = Simulation(new, functions, shared)
        simulated = defaultdict(list)
        for net in old.drivers:
            value = old_simulation.of(net)
            if 0 < bin(value).count("1") < PATTERNS and len(simulated[value]) < 8:
                simulated[value].append(net)

    # Named nets that both netlists have were proven equal by the equivalence check, all but the unproven
    # points, so a cone stops there too.
    proven = {net for net in new.drivers if not net.startswith("_") and net in old.drivers}

    # An old net is taken at its driver, through buffers, and a tie cell's net as its constant. Names are the
    # database's.
    def old_reference(source):
        while source in old.drivers:
            name, pin = old.drivers[source]
            master, pins = old.instances[name]
            if master == "sg13g2_tiehi":
                return {"constant": 1}
            if master == "sg13g2_tielo":
                return {"constant": 0}
            if not BUFFER.match(master):
                return {"driver": [database_name(name), pin]}
            source = pins["A"]
        return {"port": source}

    def reference(net):
        # Every proven old net goes along, so that the patch can take the copy nearest the new cell
        if net in matches:
            references = [old_reference(source) for source in matches[net]]
            drivers = [reference["driver"] for reference in references if "driver" in reference]
            if len(drivers) == len(references):
                return {"drivers": drivers}
            return references[0]
        if simulated is not None and net in new.drivers and not new_signatures.leaf(net):
            for source in simulated.get(new_simulation.of(net), []):
                if {"new": net, "old": source} not in candidates:
                    candidates.append({"new": net, "old": source})
        if net in proven and not new_signatures.leaf(net):
            return old_reference(net)
        signature = new_signatures.of(net)
        if signature in reusable:
            return old_reference(reusable[signature])
        leaf = new_signatures.leaf(net)
        if leaf and leaf[0] == "constant":
            return {"constant": int(net[-1])}
        if leaf and leaf[0] == "port":
            return {"port": net}
        if leaf and leaf[0] == "register":
            if net in old_registers:
                return {"driver": [database_name(old_registers[net]), new.drivers[net][1]]}
            return {"register": database_name(new_registers[net])}
        if leaf and leaf[0] == "macro":
            name, pin = new.drivers[net]
            return {"driver": [database_name(name), pin]}
        if net in nets:
            return {"new": nets[net]}
        name, pin = new.drivers[net]
        master, pins = new.instances[name]
        if BUFFER.match(master):
            return reference(pins["A"])
        nets[net] = "eco1_net_%d" % len(nets)
        connections = {}
        for input_pin, input_net in sorted(pins.items()):
            if not new.is_output(master, input_pin):
                connections[input_pin] = reference(input_net)
        connections[pin] = {"new": nets[net]}
        cells["eco1_cell_%d" % len(cells)] = {"master": master, "source": name, "pins": connections}
        return {"new": nets[net]}

    connections = []
    for kind, name, pin in roots:
        if kind == "register":
            register = new_registers[name]
            net = new.instances[register][1][pin]
            instance = database_name(old_registers.get(name, register))
        elif kind == "macro":
            register = name
            net = new.instances[name][1][pin]
            instance = database_name(name)
        else:
            net = name
            instance = "port"
        connections.append({"instance": instance, "pin": pin or name, "ref": reference(net)})

    created = []
    for net in added:
        name = new_registers[net]
        master, pins = new.instances[name]
        clock = pins.get("CLK")
        clock_driver = new.drivers.get(clock, ("port", clock))
        created.append({"name": database_name(name), "master": master,
                        "clock": [database_name(clock_driver[0]), clock_driver[1]]})

    result = {"roots": [list(root) for root in roots], "added": created,
              "gone": [database_name(old_registers[n]) for n in gone],
              "cells": cells, "connections": connections}
    if simulated is not None:
        json.dump(candidates, open(out_path + ".candidates", "w"), indent=1)
        print("cones: %d candidate matches for the equivalence check" % len(candidates))
    json.dump(result, open(out_path, "w"), indent=1)
    print("cones: %d roots to reconnect, %d new registers, %d registers gone, %d cells to copy"
          % (len(roots), len(added), len(gone), len(cells)))
    for root in roots:
        print("cones: root %s %s %s" % root)


def prune(matches_path, status_path):
    unproven = set(re.findall(r"\\eco1_match_(\d+)_gold", open(status_path).read()))
    matches = json.load(open(matches_path))
    kept = [pair for index, pair in enumerate(matches) if str(index) not in unproven]
    json.dump(kept, open(matches_path, "w"), indent=1)
    print("cones: %d of %d proposed matches kept" % (len(kept), len(matches)))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    if sys.argv[1] == "normalize":
        normalize(*sys.argv[2:7])
    elif sys.argv[1] == "cones":
        cones(*sys.argv[2:9])
    elif sys.argv[1] == "prune":
        prune(*sys.argv[2:4])
    else:
        sys.exit(__doc__)
