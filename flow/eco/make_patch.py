#!/usr/bin/env python3
"""Write the Tcl patch that carries a level's new synthesized netlist into its routed database."""

import argparse
import glob
import gzip
import random
import re
import sys

# cells that end a cone: flops, latches and clock gates
BOUNDARY_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
# yosys names a register after its RTL signal and its cell type
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "core_clk", "fabric_clk"}


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    # a constant output drives every lane
                    expression = {"1": "-1", "0": "0"}.get(expression.strip(), expression)
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"make_patch: no module {module} in {path}")
    end = text.index("\nendmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"\(\*.*?\*\)", " ", body, flags=re.S)
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    widths = {}
    for high, low, name in re.findall(r"^\s*(?:input|output|wire)\s+\[(\d+):(\d+)\]\s*(\\\S+|[\w$]+)\s*;", body, re.M):
        widths[clean(name)] = (int(high), int(low))
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        for bit, source in zip(expand(left, widths), expand(right, widths)):
            aliases[bit] = source
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if not net:
                continue
            bits = expand(net, widths)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        cells[clean(name)] = (master, connections)
    return inputs, outputs, aliases, cells


def expand(expression, widths):
    """Bits of a connection, most significant first, each as NAME[INDEX] or a scalar name."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [bit for part in parts for bit in expand(part, widths)]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        count, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'h{(value >> index) & 1}" for index in range(count - 1, -1, -1)]
    if expression.startswith("\\"):
        return [clean(expression)]
    ranged = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(r"[\w$]+\s*\[\d+\]", expression):
        return [expression.replace(" ", "")]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [clean(expression)]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def odb_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Netlist:
    def __init__(self, path, module, directions):
        self.inputs, self.outputs, self.aliases, self.cells = read_netlist(path, module)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.by_base = {}
        for name, (master, _) in self.cells.items():
            if self.boundary(master):
                self.by_base.setdefault(register_base(name), []).append(name)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            sys.exit(f"make_patch: no LEF for {master}")
        if pin not in pins:
            sys.exit(f"make_patch: {master} has no pin {pin}")
        return pins[pin]

    def boundary(self, master):
        return bool(BOUNDARY_CELL.match(master)) or not master.endswith(("_R", "_L", "_SL"))

    def endpoints(self):
        points = []
        for name, (master, pins) in self.cells.items():
            if not self.boundary(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "OUTPUT" and pin not in CLOCK_PINS:
                    points.append(("pin", name, pin))
        for port in self.outputs:
            points.append(("port", port, None))
        return points

    def endpoint_net(self, point):
        kind, name, pin = point
        if kind == "pin":
            return self.resolve(self.cells[name][1][pin])
        return self.resolve(port_net(self, name))

    def leaf(self, net):
        constant = re.fullmatch(r"1'h([01])|1'b([01])", net)
        if constant:
            return "const " + (constant.group(1) or constant.group(2))
        if net in self.inputs:
            return "port " + net
        if net not in self.driver:
            return "undriven " + net
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if self.boundary(master):
            return "cell " + register_base(name) + " " + pin
        return None


def port_net(netlist, port):
    return port


def leaf_values(width, seed, directed):
    """Random leaf values, with lanes biased toward mostly 0 and mostly 1 so that decodes hit.

    In the upper half of the lanes, the input ports named in directed hold the given values.
    """
    generator = random.Random(seed)
    cache = {}
    half = width // 2
    upper = ((1 << (width - half)) - 1) << half

    def value(key):
        if key not in cache and key.startswith("port "):
            match = re.fullmatch(r"port ([\w$.]+?)(?:\[(\d+)\])?", key)
            if match and match.group(1) in directed:
                bit = (directed[match.group(1)] >> int(match.group(2) or 0)) & 1
                value(key + " random")
                cache[key] = (cache[key + " random"] & ~upper) | (upper if bit else 0)
        if key not in cache:
            lane = width // 6
            bits = 0
            for part, (depth, ones) in enumerate(((1, False), (3, False), (3, True), (5, False), (5, True), (8, False))):
                word = generator.getrandbits(lane)
                for _ in range(depth - 1):
                    other = generator.getrandbits(lane)
                    word = (word | other) if ones else (word & other)
                bits |= word << (part * lane)
            cache[key] = bits
        return cache[key]
    return value


def simulate(netlist, functions, value, nets):
    mask = None
    values = {}
    for net in nets:
        stack = [(netlist.resolve(net), False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                kind = leaf.split()[0]
                if kind == "const":
                    values[current] = -1 if leaf.endswith("1") else 0
                else:
                    values[current] = value(leaf)
                continue
            name, out_pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = {p: netlist.resolve(n) for p, n in pins.items() if netlist.direction(master, p) != "OUTPUT"}
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs.values() if n not in values)
                continue
            function = functions.get(master, {}).get(out_pin)
            if function is None:
                sys.exit(f"make_patch: no Liberty function for {master}/{out_pin}")
            values[current] = eval(function, {}, {p: values[n] for p, n in inputs.items()})
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True,
                        help="changed registers and clock gates, as NAME or NAME:PIN, where * matches any text")
    parser.add_argument("--vectors", type=int, default=6144)
    parser.add_argument("--directed", nargs="*", default=[],
                        help="PORT=VALUE, held in half of the vectors, where a change needs a narrow decode")
    parser.add_argument("--tcl", required=True, help="patch to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    directions = lef_directions(lefs)
    old = Netlist(args.old, args.module, directions)
    new = Netlist(args.new, args.module, directions)

    # changed endpoints, as listed, checked by random simulation of both netlists
    old_points = {}
    for point in old.endpoints():
        kind, name, pin = point
        key = (kind, register_base(name) if kind == "pin" else name, pin)
        old_points[key] = point
    new_points = {}
    for point in new.endpoints():
        kind, name, pin = point
        key = (kind, register_base(name) if kind == "pin" else name, pin)
        if key not in old_points:
            sys.exit(f"make_patch: {kind} {name} {pin or ''} is not in the released netlist; "
                     "a new register or port needs more than a patch")
        new_points[key] = point
    for key in old_points:
        if key not in new_points:
            sys.exit(f"make_patch: {key[0]} {key[1]} is not in the changed netlist; "
                     "a removed register or port needs more than a patch")

    def listed(key):
        kind, base, pin = key
        for pattern in args.changed:
            name_pattern, _, pin_pattern = pattern.partition(":")
            if re.fullmatch(re.escape(name_pattern).replace(r"\*", ".*"), base) and (not pin_pattern or pin_pattern == pin):
                return True
        return False

    functions = liberty_functions([path for pattern in args.liberty for path in glob.glob(pattern)])
    directed = {}
    for entry in args.directed:
        name, _, number = entry.partition("=")
        directed[name] = int(number, 0)
    value = leaf_values(args.vectors, 1, directed)
    keys = sorted(new_points)
    old_values = simulate(old, functions, value, [old.endpoint_net(old_points[key]) for key in keys])
    new_values = simulate(new, functions, value, [new.endpoint_net(new_points[key]) for key in keys])
    mask = (1 << args.vectors) - 1
    differing = set()
    for key in keys:
        before = old_values[old.resolve(old.endpoint_net(old_points[key]))] & mask
        after = new_values[new.resolve(new.endpoint_net(new_points[key]))] & mask
        if before != after:
            differing.add(key)
    unlisted = sorted(key for key in differing if not listed(key))
    if unlisted:
        for kind, base, pin in unlisted:
            print(f"make_patch: {kind} {base} {pin or ''} differs in simulation but is not listed as changed")
        sys.exit("make_patch: the list of changed registers is incomplete")
    changed = [(new_points[key], old_points[key]) for key in keys if listed(key)]
    if not changed:
        sys.exit("make_patch: no listed register matches")
    quiet = [key for key in keys if listed(key) and key not in differing]

    # cone copies
    lines = []
    made = {}
    count = [0]
    copied = []

    def copy_net(net):
        net = new.resolve(net)
        if net in made:
            return made[net]
        order = []
        visited = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in made or current in visited:
                continue
            visited.add(current)
            stack.append((current, True))
            if new.leaf(current) is None:
                name, _ = new.driver[current]
                master, pins = new.cells[name]
                for pin, input_net in pins.items():
                    if new.direction(master, pin) != "OUTPUT":
                        stack.append((new.resolve(input_net), False))
        for current in order:
            if current in made:
                continue
            leaf = new.leaf(current)
            if leaf is not None:
                made[current] = leaf_expression(current, leaf)
                continue
            name, out_pin = new.driver[current]
            master, pins = new.cells[name]
            count[0] += 1
            # cells that the RTL instantiates, such as tie cells, keep their RTL names
            instance = f"eco_{count[0]}" if re.match(r"[_$]", name) else "eco_" + odb_name(name)
            output = f"eco_net_{count[0]}"
            copied.append((instance, master, name))
            lines.append(f"eco_add_cell {{{instance}}} {master} {{{name}}}")
            lines.append(f"eco_add_net {output}")
            lines.append(f"eco_connect {{{instance}}} {out_pin} {output}")
            for pin, input_net in sorted(pins.items()):
                if new.direction(master, pin) == "OUTPUT":
                    continue
                lines.append(f"eco_connect {{{instance}}} {pin} {made[new.resolve(input_net)]}")
            made[current] = output
        return made[net]

    def leaf_expression(net, leaf):
        kind = leaf.split()[0]
        if kind == "const":
            return "[eco_constant " + leaf.split()[1] + "]"
        if kind == "port":
            return "[eco_port_net {" + net + "}]"
        if kind == "cell":
            name, pin = new.driver[net]
            base = register_base(name)
            if base not in old.by_base or len(old.by_base[base]) != 1:
                sys.exit(f"make_patch: {name} has no single match in the released netlist")
            return "[eco_pin_net {" + odb_name(old.by_base[base][0]) + "} " + pin + "]"
        sys.exit(f"make_patch: {net} is undriven in the changed netlist")

    header = [f"# generated by flow/eco/make_patch.py from {args.new}", ""]
    for (kind, name, pin), (_, old_name, _) in changed:
        net = new.endpoint_net((kind, name, pin))
        source = copy_net(net)
        if kind == "pin":
            lines.append(f"eco_rewire {{{odb_name(old_name)}}} {pin} {source}")
        else:
            lines.append(f"eco_rewire_port {{{name}}} {source}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(header + lines) + "\n")
    with open(args.report, "w") as out:
        out.write(f"changed endpoints: {len(changed)}, of which {len(differing)} differ in "
                  f"{args.vectors} random vectors\n")
        for (kind, name, pin), _ in changed:
            key = (kind, register_base(name) if kind == "pin" else name, pin)
            note = "" if key in differing else " (listed, no difference seen)"
            out.write(f"  {kind} {name} {pin or ''}{note}\n")
        out.write(f"copied cells: {len(copied)}\n")
        for instance, master, name in copied:
            out.write(f"  {instance} {master} from {name}\n")
    print(f"make_patch: {len(changed)} changed endpoints, {len(copied)} cells copied, patch in {args.tcl}")


if __name__ == "__main__":
    main()
