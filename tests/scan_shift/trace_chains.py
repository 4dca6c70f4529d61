import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def parse_connection(tokens):
    if tokens[0] == "{":
        return [net_name(token) for token in tokens[1:-1] if token != ","]
    return [net_name(tokens[0])]


def parse(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        words = statement.split()
        if words[0] == "module":
            module = Module(words[1].split("(")[0])
            modules[module.name] = module
            continue
        if module is None:
            continue

        # DECLARATIONS
        if words[0] in ("input", "output", "inout"):
            width = RANGE.search(statement)
            names = RANGE.sub("", statement).split(None, 1)[1]
            for name in names.split(","):
                name = net_name(name.strip())
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = range(min(high, low), max(high, low) + 1)
                    module.ports[name] = (words[0], [f"{name}[{bit}]" for bit in bits])
                else:
                    module.ports[name] = (words[0], [name])
            continue
        if words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if words[0] == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            module.assigns.append((net_name(target.strip()), net_name(source.strip())))
            continue

        # INSTANCES
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"cannot read statement in {module.name}: {statement[:80]}")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    if tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                if end > start:
                    pins[pin] = parse_connection(tokens[start:end])
                index = end + 1
            else:
                index += 1
        module.instances.append((tokens[0], net_name(tokens[1]), pins))
    return modules


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.results = {}

    def trace(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]

        # CONNECTIVITY
        loads = {}
        flops = 0
        for master, instance, pins in module.instances:
            bits = {}
            for pin, nets in pins.items():
                if master in self.modules and pin in self.modules[master].ports:
                    port_bits = self.modules[master].ports[pin][1]
                    if len(nets) == 1 and len(port_bits) > 1:
                        nets = [f"{nets[0]}[{bit.split('[')[1]}" for bit in port_bits]
                    for bit, net in zip(reversed(port_bits), nets):
                        bits[bit] = net
                elif len(nets) == 1:
                    bits[pin] = nets[0]
            if SCAN_FLOP.match(master):
                flops += 1
                if "SCD" in bits:
                    loads.setdefault(bits["SCD"], []).append(("flop", instance, bits.get("Q")))
            elif BUFFER.match(master) and "A" in bits and "X" in bits:
                loads.setdefault(bits["A"], []).append(("buffer", instance, bits["X"]))
            elif INVERTER.match(master) and "A" in bits and "Y" in bits:
                loads.setdefault(bits["A"], []).append(("inverter", instance, bits["Y"]))
            elif master in self.modules:
                inner = self.trace(master)
                for entry, (length, exit_bit, inverted) in inner["chains"].items():
                    if entry in bits and exit_bit in bits:
                        loads.setdefault(bits[entry], []).append(
                            ("module", instance, (bits[exit_bit], length, inverted)))
        for target, source in module.assigns:
            loads.setdefault(source, []).append(("buffer", "assign", target))
        outputs = {}
        for port, (direction, bits) in module.ports.items():
            if port == "scan_out":
                for bit in bits:
                    outputs[bit] = bit

        # NEXT STEP OF A CHAIN
        def next_steps(net):
            found = []
            stack = [(net, False)]
            seen = set()
            while stack:
                current, inverted = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    found.append(("port", current, inverted))
                for kind, instance, target in loads.get(current, []):
                    if kind == "buffer":
                        stack.append((target, inverted))
                    elif kind == "inverter":
                        stack.append((target, not inverted))
                    else:
                        found.append((kind, instance, target, inverted))
            return found

        chains = {}
        chained = 0
        report = []
        entries = module.ports.get("scan_in", ("input", []))[1]
        if not entries:
            raise ValueError(f"{name} has no scan_in port")
        for entry in entries:
            net = entry
            length = 0
            local = 0
            inverted = False
            visited = set()
            problem = None
            exit_bit = None
            while problem is None and exit_bit is None:
                steps = next_steps(net)
                if len(steps) != 1:
                    problem = "stops" if not steps else f"forks {len(steps)} ways"
                    problem += f" after {length} flops at net {net}"
                    break
                step = steps[0]
                if step[0] == "port":
                    exit_bit = step[1]
                    inverted ^= step[2]
                    break
                kind, instance, target, step_inverted = step
                inverted ^= step_inverted
                if instance in visited:
                    problem = f"loops at {instance}"
                    break
                visited.add(instance)
                if kind == "flop":
                    length += 1
                    local += 1
                    net = target
                    if net is None:
                        problem = f"ends at {instance}, Q open"
                else:
                    next_net, inner_length, inner_inverted = target
                    if inner_length < 0:
                        problem = f"broken inside {instance}"
                        break
                    length += inner_length
                    inverted ^= inner_inverted
                    net = next_net
            chained += local
            # A chain that stops, forks or loops gets length -1, which the testbench fails.
            if problem is None:
                chains[entry] = (length, exit_bit, inverted)
                report.append(f"{name} {entry} to {exit_bit}: {length} scan flops ({local} own)"
                              + (", inverted" if inverted else ""))
            else:
                chains[entry] = (-1, entry.replace("scan_in", "scan_out"), False)
                report.append(f"{name} {entry}: chain {problem}")
        result = {"chains": chains, "flops": flops, "chained": chained, "report": report}
        self.results[name] = result
        return result


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: trace_chains.py TOP INCLUDE NETLIST...")
    top, include, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
    modules = {}
    for netlist in netlists:
        with open(netlist) as handle:
            modules.update(parse(handle.read()))
    if top not in modules:
        sys.exit(f"trace_chains: no module {top} in {' '.join(netlists)}")

    chains = Chains(modules)
    result = chains.trace(top)
    unchained = 0
    for name, level in chains.results.items():
        print("\n".join(level["report"]))
        print(f"{name}: {level['flops']} scan flops, {level['chained']} on chains")
        unchained += level["flops"] - level["chained"]
    if sum(level["flops"] for level in chains.results.values()) == 0:
        sys.exit(f"trace_chains: no scan flops in {top}")

    # TESTBENCH INCLUDE
    entries = list(result["chains"])
    def bit(name):
        return int(name.split("[")[1].rstrip("]"))
    lines = [
        f"// Written by tests/scan_shift/trace_chains.py from {' '.join(netlists)}",
        f"localparam int CHAIN_COUNT = {len(entries)};",
        f"localparam int SCAN_WIDTH = {max(bit(entry) for entry in entries) + 1};",
        f"localparam int UNCHAINED = {unchained};",
        "int chain_in [CHAIN_COUNT] = '{"
        + ", ".join(str(bit(entry)) for entry in entries) + "};",
        "int chain_out [CHAIN_COUNT] = '{"
        + ", ".join(str(bit(result["chains"][entry][1])) for entry in entries) + "};",
        "int chain_expected [CHAIN_COUNT] = '{"
        + ", ".join(str(result["chains"][entry][0]) for entry in entries) + "};",
        "bit chain_inverted [CHAIN_COUNT] = '{"
        + ", ".join(str(int(result["chains"][entry][2])) for entry in entries) + "};",
    ]
    with open(include, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
