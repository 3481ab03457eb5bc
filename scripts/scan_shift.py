#!/usr/bin/env python3
"""Flush every scan chain of a final netlist in a gate-level simulation."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILE = re.compile(r"^asap7sc7p5t_\w+_RVT_\w+\.v$")
KIT_LIBERTY = "platforms/asap7/lib/NLDM"
LIBERTY_FILE = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_RVT_TT_nldm_\d+\.lib(\.gz)?$")
SCAN_FLOP = re.compile(r"^SDFH(x\d+)_ASAP7_75t_(R|L|SL)$")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")

# A flop's D and a clock gate's ENA are left undriven in the simulation. With
# scan_en high neither may matter, and any that does shows as x at scan_out.
SHIFT_DONT_CARE = {"D", "ENA"}


class NetlistError(Exception):
    pass


# parsing

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[^\s])
""", re.X | re.S)

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: cannot read text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:] if PLAIN_NAME.match(value[1:]) else value
            kind = "name"
        yield kind, value
    if position != len(text):
        raise NetlistError(f"{path}: cannot read text at offset {position}")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.ports[name] == direction for bit in self.bits(name)]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    KEYWORDS = {"wire", "reg", "logic", "signed", "unsigned", "tri", "supply0", "supply1", "var"}

    def __init__(self, path, header_only=False):
        self.path = path
        self.header_only = header_only
        with open(path, errors="replace") as handle:
            self.stream = tokens(handle.read(), path)
        self.peeked = None

    def peek(self):
        if self.peeked is None:
            self.peeked = next(self.stream, (None, None))
        return self.peeked

    def take(self, expected=None):
        token = self.peek()
        self.peeked = None
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        return token

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                self.skip_to("endprimitive")
        return found

    def skip_to(self, word):
        while self.take()[1] != word:
            pass

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                elif value in self.KEYWORDS or value == ",":
                    continue
                elif value == "[":
                    self.peeked = (kind, value)
                    bus = self.range()
                    name = self.take()[1]
                    self.declare_port(module, name, direction, bus)
                elif kind == "name":
                    self.declare_port(module, value, direction, None)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module, value)
            elif self.header_only:
                self.skip_statement()
            elif value in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def declare_port(self, module, name, direction, bus):
        if name not in module.ports:
            module.port_order.append(name)
        module.ports[name] = direction
        if bus is not None:
            module.ranges[name] = bus

    def skip_statement(self):
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                return
            self.take()
            if value == ";":
                return
            if value in ("endspecify", "end", "endtable"):
                return

    def skip_group(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()[1]
            depth += value == opening
            depth -= value == closing

    def declaration(self, module, direction):
        self.take()
        bus = None
        while True:
            kind, value = self.peek()
            if value == "[":
                bus = self.range()
            elif value in self.KEYWORDS:
                self.take()
            else:
                break
        while True:
            name = self.take()[1]
            if direction is not None:
                self.declare_port(module, name, direction, bus)
            elif bus is not None:
                module.ranges[name] = bus
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected '{separator}' after {name}")

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected '{separator}' in a concatenation")
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in an expression")
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        msb = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{value}[{msb}]"]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.append((left, right))

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                raise NetlistError(f"{self.path}: {cell} {name} has a connection by position")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def constant_bits(text):
    match = re.match(r"^(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", text.strip())
    if not match:
        return [f"1'b{bit}" for bit in format(int(text), "b")]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (digit * 4 if digit in "xz?" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [bit for digit in digits for bit in (digit * 3 if digit in "xz?" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    if width:
        width = int(width)
        fill = bits[0] if bits[0] in "xz" else "0"
        bits = ([fill] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def shown(name):
    return name[1:] if name.startswith("\\") else name


def is_constant(bit):
    return bit.startswith("1'b")


# connectivity

class Design:
    """One module with its drivers, the aliases of its assigns, and its cells' pin directions."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.driver = {}
        self.unknown = {}
        for bit in module.port_bits("input") + module.port_bits("inout"):
            self.drive(self.find(bit), ("port", bit))
        for index, instance in enumerate(module.instances):
            directions = library.pins(instance.cell)
            for pin, bits in instance.pins.items():
                for pin_bit, bit in zip(library.pin_bits(instance.cell, pin, len(bits)), bits):
                    direction = directions.get(pin) if directions else None
                    if direction == "output":
                        self.drive(self.find(bit), ("cell", index, pin_bit))
                    elif direction is None:
                        self.unknown.setdefault(self.find(bit), []).append(f"{shown(instance.name)}/{pin_bit}")

    def find(self, bit):
        parent = self.parent
        root = bit
        while root in parent and parent[root] != root:
            root = parent[root]
        while bit in parent and parent[bit] != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        if is_constant(b) or (not is_constant(a) and b in self.module.ports):
            a, b = b, a
        self.parent[b] = a
        self.parent.setdefault(a, a)

    def drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers, {describe(self, self.driver[net])} and {describe(self, source)}")
        self.driver[net] = source

    def source_of(self, bit):
        net = self.find(bit)
        if is_constant(net):
            return ("constant", net)
        if net in self.driver:
            return self.driver[net]
        if net in self.unknown:
            raise NetlistError(f"{self.module.name}: net {net} is driven by no cell of known pins (it reaches {', '.join(self.unknown[net][:3])})")
        return ("undriven", net)

    def input_bits(self, instance, pin_bit):
        pin = pin_bit.partition("[")[0]
        bits = instance.pins.get(pin, [])
        pin_bits = self.library.pin_bits(instance.cell, pin, len(bits))
        for name, bit in zip(pin_bits, bits):
            if name == pin_bit:
                return bit
        return None


def describe(design, source):
    if source[0] == "cell":
        instance = design.module.instances[source[1]]
        return f"{shown(instance.name)}/{source[2]} ({instance.cell})"
    return f"{source[0]} {source[1]}"


class Library:
    """Pin directions of kit cells, hardened blocks and macro models."""

    def __init__(self):
        self.modules = {}
        self.blocks = {}

    def add(self, modules, block=False):
        for name, module in modules.items():
            self.modules[name] = module
            if block:
                self.blocks[name] = module

    def kit_name(self, cell):
        if cell in self.modules:
            return cell
        match = re.match(r"^(.*_ASAP7_75t_)(L|SL)$", cell)
        if match and match.group(1) + "R" in self.modules:
            return match.group(1) + "R"
        return None

    def pins(self, cell):
        name = self.kit_name(cell)
        return self.modules[name].ports if name else None

    def pin_bits(self, cell, pin, width):
        name = self.kit_name(cell)
        if name and pin in self.modules[name].ranges:
            bits = self.modules[name].bits(pin)
            if len(bits) != width:
                raise NetlistError(f"{cell}.{pin} has {len(bits)} bits and is given {width}")
            return bits
        if width > 1 and name:
            raise NetlistError(f"{cell}.{pin} is given {width} bits")
        if width > 1:
            return [f"{pin}[{width - 1 - position}]" for position in range(width)]
        return [pin]


# chain tracing

class Segment:
    __slots__ = ("flops", "inverters", "start", "instances")

    def __init__(self):
        self.flops = 0
        self.inverters = 0
        self.start = None
        self.instances = []


class Tracer:
    def __init__(self, designs, library):
        self.designs = designs
        self.library = library
        self.cache = {}
        self.on_chain = {name: set() for name in designs}

    def trace(self, module_name, bit):
        key = (module_name, bit)
        if key in self.cache:
            return self.cache[key]
        design = self.designs[module_name]
        segment = Segment()
        seen = set()
        current = bit
        reader = bit
        while True:
            source = design.source_of(current)
            if source[0] == "port":
                segment.start = source[1]
                break
            if source[0] == "constant":
                raise NetlistError(f"{module_name}: {reader} is tied to {source[1]}")
            if source[0] != "cell":
                raise NetlistError(f"{module_name}: {reader} reads net {source[1]}, which has no driver")
            index, pin = source[1], source[2]
            if index in seen:
                raise NetlistError(f"{module_name}: the chain to {bit} runs in a loop through {reader}")
            seen.add(index)
            instance = design.module.instances[index]
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == "QN":
                segment.flops += 1
                segment.inverters += 1
                self.on_chain[module_name].add(index)
                reader = f"{shown(instance.name)}/SI"
                current = self.pin_net(design, instance, "SI")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                segment.inverters += bool(INVERTER.match(cell))
                reader = f"{shown(instance.name)}/A"
                current = self.pin_net(design, instance, "A")
            elif cell in self.library.blocks:
                inner = self.trace(cell, pin)
                segment.flops += inner.flops
                segment.inverters += inner.inverters
                segment.instances.append((instance.name, cell, pin))
                reader = f"{shown(instance.name)}/{inner.start}"
                current = design.input_bits(instance, inner.start)
                if current is None:
                    raise NetlistError(f"{module_name}: {reader} is not connected")
            else:
                raise NetlistError(f"{module_name}: {reader} is driven by {shown(instance.name)}/{pin} ({cell}),"
                                   " which is no scan flop, buffer or inverter")
        self.cache[key] = segment
        return segment

    def pin_net(self, design, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            raise NetlistError(f"{design.module.name}: {shown(instance.name)}/{pin} is not connected")
        return bits[0]


# cone of the shift

def needed_pins(library, instance, block_inputs):
    cell = instance.cell
    if cell in library.blocks:
        return block_inputs.get(cell) or set(library.blocks[cell].port_bits("input"))
    directions = library.pins(cell) or {}
    skip = SHIFT_DONT_CARE if (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)) else set()
    return {pin for pin, direction in directions.items() if direction == "input" and pin not in skip}


def cone(design, library, start, block_inputs, requested):
    kept = set()
    inputs = set()
    seen = set()
    work = list(start)
    while work:
        net = design.find(work.pop())
        if net in seen:
            continue
        seen.add(net)
        source = design.source_of(net)
        if source[0] == "port":
            inputs.add(source[1])
            continue
        if source[0] != "cell":
            continue
        index = source[1]
        instance = design.module.instances[index]
        if instance.cell in library.blocks:
            requested.setdefault(instance.cell, set()).add(source[2])
        if index in kept:
            continue
        kept.add(index)
        pins = needed_pins(library, instance, block_inputs)
        for pin, bits in instance.pins.items():
            if instance.cell in library.blocks:
                names = library.pin_bits(instance.cell, pin, len(bits))
                work.extend(bit for name, bit in zip(names, bits) if name in pins)
            elif pin in pins:
                work.extend(bits)
    return kept, inputs


# simulation netlist

def verilog_name(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


class Writer:
    def __init__(self, library, full):
        self.library = library
        self.full = full
        self.cells = set()

    def module(self, design, kept, inputs, outputs, block_inputs, block=False):
        module = design.module
        names = {}

        def net(bit):
            root = design.find(bit)
            if is_constant(root):
                return root
            if root not in names:
                names[root] = f"n{len(names)}"
            return names[root]

        body = []
        for index in sorted(kept):
            instance = module.instances[index]
            cell = instance.cell
            directions = self.library.pins(cell) or {}
            if cell in self.library.blocks:
                # a block's ports are written bit by bit
                pins = block_inputs[cell] | set(self.library.blocks[cell].port_bits("output"))
                connections = []
                for pin, bits in instance.pins.items():
                    for name, bit in zip(self.library.pin_bits(cell, pin, len(bits)), bits):
                        if name in pins:
                            connections.append(f".{port_name(name)}({net(bit)})")
                body.append(f"  {verilog_name(cell)} i{index} ({', '.join(connections)});")
                continue
            if self.full:
                pins = None
            else:
                pins = needed_pins(self.library, instance, block_inputs) | {p for p, d in directions.items() if d == "output"}
            connections = []
            for pin, bits in instance.pins.items():
                if pins is not None and pin not in pins:
                    continue
                if not bits:
                    connections.append(f".{pin}()")
                    continue
                parts = [net(bit) for bit in bits]
                connections.append(f".{pin}({parts[0] if len(parts) == 1 else '{' + ', '.join(parts) + '}'})")
            body.append(f"  {self.cell_name(cell)} i{index} ({', '.join(connections)});")

        ports = []
        wiring = []
        for bit in sorted(inputs):
            ports.append(("input", bit))
            wiring.append(f"  assign {net(bit)} = {port_name(bit)};")
        for bit in outputs:
            ports.append(("output", bit))
            wiring.append(f"  assign {port_name(bit)} = {net(bit)};")
        declarations = [f"  wire {name};" for name in names.values()]
        header = [f"module {verilog_name(module.name)} ({', '.join(port_name(bit) for _, bit in ports)});"]
        header += [f"  {direction} {port_name(bit)};" for direction, bit in ports]
        if block:
            # one class for every copy of the block, which keeps the build short
            header.append("  /* verilator no_inline_module */")
        return "\n".join(header + declarations + wiring + body + ["endmodule", ""])

    def cell_name(self, cell):
        if cell in self.library.blocks:
            return verilog_name(cell)
        self.cells.add(cell)
        if SCAN_FLOP.match(cell) or OTHER_SEQUENTIAL.match(cell):
            return cell + "_shift"
        return cell

    def wrappers(self, delay):
        text = ["`timescale 1ns/1ps"]
        for cell in sorted(self.cells):
            kit = self.library.kit_name(cell)
            if kit is None:
                raise NetlistError(f"no model for cell {cell}")
            sequential = SCAN_FLOP.match(cell) or OTHER_SEQUENTIAL.match(cell)
            if kit == cell and not sequential:
                continue
            module = self.library.modules[kit]
            name = cell + "_shift" if sequential else cell
            ports = module.port_order
            text.append(f"module {name} ({', '.join(ports)});")
            for port in ports:
                text.append(f"  {module.ports[port]} {port};")
            if sequential:
                outputs = [port for port in ports if module.ports[port] == "output"]
                text += [f"  wire {port}_model;" for port in outputs]
                text += [f"  assign {delay}{port} = {port}_model;" for port in outputs]
                connections = [f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port in ports]
            else:
                connections = [f".{port}({port})" for port in ports]
            text.append(f"  {kit} model ({', '.join(connections)});")
            text.append("endmodule")
        return "\n".join(text) + "\n"


def port_name(bit):
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", bit)
    if match:
        return f"{match.group(1)}_{match.group(2)}"
    return verilog_name(bit)


# the run

def bus_bits(module, name):
    if name not in module.ports:
        raise NetlistError(f"{module.name} has no port {name}")
    return module.bits(name)


def read_order(path):
    order = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if not fields[0].isdigit() or int(fields[0]) in order:
                raise NetlistError(f"{path}:{number}: unread line: {line.strip()}")
            order[int(fields[0])] = fields[1:]
    if not order:
        raise NetlistError(f"{path} lists no chain")
    return order


def index_of(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the design")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the design instantiates")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro, read in --full runs")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="icarus with the kit's Verilog models, or verilator with models from the kit's Liberty")
    parser.add_argument("--cells", default=os.path.join(flow_home, KIT_MODELS), help="folder of the kit's Verilog models")
    parser.add_argument("--liberty", default=os.path.join(flow_home, KIT_LIBERTY), help="folder of the kit's Liberty files")
    parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)), help="threads for the Verilator build")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", help="clock port, driven in phase with the others (default: inputs named *clk)")
    parser.add_argument("--margin", type=int, default=100, help="cycles shifted beyond the longest chain")
    parser.add_argument("--order", help="file of lines 'CHAIN INSTANCE ...', the blocks that each chain passes"
                        " from its scan input to its scan output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift's cone")
    parser.add_argument("--work", default="build/scripts/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    started = time.time()
    top_name = None
    try:
        ok, top_name = run(args)
    except NetlistError as error:
        print(f"error: {error}")
        ok = False
    except (OSError, subprocess.SubprocessError) as error:
        print(f"error: {error}")
        ok = False
    verdict = "PASS" if ok else "FAIL"
    print(f"SCAN SHIFT {verdict} {top_name or args.netlist} ({time.time() - started:.0f} s)")
    return 0 if ok else 1


def run(args):
    library = Library()
    for path in sorted(os.listdir(args.cells)):
        if KIT_FILE.match(path):
            library.add(Parser(os.path.join(args.cells, path), header_only=True).modules())
    if not library.modules:
        raise NetlistError(f"no cell models in {args.cells}")
    model_cells = []
    for path in args.model:
        models = Parser(path, header_only=True).modules()
        library.add(models)
        model_cells += list(models)
    for path in args.block:
        library.add(Parser(path).modules(), block=True)
    modules = Parser(args.netlist).modules()
    if not modules:
        raise NetlistError(f"{args.netlist} holds no module")
    for name in modules:
        if name in library.blocks:
            raise NetlistError(f"{name} is in both {args.netlist} and a block netlist")

    used = {instance.cell for module in modules.values() for instance in module.instances}
    top_name = args.top or next((name for name in modules if name not in used), None)
    if top_name not in modules:
        raise NetlistError(f"no top module {top_name} in {args.netlist}")
    top = modules[top_name]
    library.add({name: module for name, module in modules.items() if name != top_name}, block=True)

    designs = {top_name: Design(top, library)}
    for name, module in library.blocks.items():
        designs[name] = Design(module, library)

    # chains
    scan_in = bus_bits(top, args.scan_in)
    scan_out = bus_bits(top, args.scan_out)
    if len(scan_in) != len(scan_out):
        raise NetlistError(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
    tracer = Tracer(designs, library)
    chains = {}
    errors = []
    for bit in scan_out:
        chain = index_of(bit)
        try:
            segment = tracer.trace(top_name, bit)
            if segment.start != f"{args.scan_in}[{chain}]" and segment.start != args.scan_in:
                raise NetlistError(f"{bit} is reached from {segment.start}, not from {args.scan_in}[{chain}]")
            chains[chain] = segment
        except NetlistError as error:
            errors.append((chain, str(error)))

    # block order against the documented one
    if args.order:
        expected = read_order(args.order)
        for chain in sorted(set(expected) | set(chains)):
            if chain not in chains:
                continue
            passed = [shown(instance) for instance, _, _ in reversed(chains[chain].instances)]
            if chain not in expected:
                errors.append((chain, f"chain {chain} is not in {args.order}"))
            elif passed != expected[chain]:
                errors.append((chain, f"chain {chain} passes {' '.join(passed) or 'no block'},"
                                      f" where {args.order} gives {' '.join(expected[chain]) or 'no block'}"))

    # every scan flop on a chain, every block chain in the top's
    instantiated = {instance.cell for instance in top.instances if instance.cell in library.blocks}
    for name in sorted(instantiated):
        module = library.blocks[name]
        for bit in module.bits(args.scan_out) if args.scan_out in module.ports else []:
            try:
                tracer.trace(name, bit)
            except NetlistError as error:
                errors.append((None, str(error)))
    for name in [top_name] + sorted(instantiated):
        module = designs[name].module
        flops = [index for index, instance in enumerate(module.instances) if SCAN_FLOP.match(instance.cell)]
        missing = [shown(module.instances[index].name) for index in flops if index not in tracer.on_chain[name]]
        if missing:
            errors.append((None, f"{name}: {len(missing)} scan flops are on no chain, first {missing[0]}"))
        plain = [shown(instance.name) for instance in module.instances if OTHER_SEQUENTIAL.match(instance.cell)]
        if plain:
            errors.append((None, f"{name}: {len(plain)} flops or latches have no scan, first {plain[0]}"))
    used_outputs = {}
    for segment in chains.values():
        for instance, cell, pin in segment.instances:
            used_outputs.setdefault(instance, set()).add(pin)
    for instance in top.instances:
        if instance.cell not in instantiated:
            continue
        block = library.blocks[instance.cell]
        outputs = block.bits(args.scan_out) if args.scan_out in block.ports else []
        loaded = [bit for bit in outputs if (instance.cell, bit) in tracer.cache and tracer.cache[(instance.cell, bit)].flops]
        left = [bit for bit in loaded if bit not in used_outputs.get(instance.name, set())]
        if left:
            errors.append((None, f"{shown(instance.name)} ({instance.cell}): {', '.join(left)} {'is' if len(left) == 1 else 'are'}"
                                 f" on no chain of {top_name}"))
    total_flops = sum(1 for instance in top.instances if SCAN_FLOP.match(instance.cell))
    for instance in top.instances:
        if instance.cell in instantiated:
            total_flops += sum(1 for inner in library.blocks[instance.cell].instances if SCAN_FLOP.match(inner.cell))

    # simulation netlist
    # A block's cone starts at its scan outputs and grows by any other output
    # that the top's cone reaches.
    block_inputs = {}
    block_kept = {}
    block_outputs = {name: set() for name in instantiated}
    while True:
        for name in instantiated:
            module = library.blocks[name]
            if args.full:
                block_kept[name] = {index for index, instance in enumerate(module.instances) if instance.pins}
                block_inputs[name] = set(module.port_bits("input"))
                continue
            start = sorted(block_outputs[name]) + (module.bits(args.scan_out) if args.scan_out in module.ports else [])
            block_kept[name], block_inputs[name] = cone(designs[name], library, start, block_inputs, {})
        if args.full:
            kept = {index for index, instance in enumerate(top.instances) if instance.pins}
            top_inputs = set(top.port_bits("input"))
            break
        requested = {}
        kept, top_inputs = cone(designs[top_name], library, scan_out, block_inputs, requested)
        grown = False
        for name, pins in requested.items():
            if not pins <= block_outputs[name]:
                block_outputs[name] |= pins
                grown = True
        if not grown:
            break

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    writer = Writer(library, args.full)
    text = ["`timescale 1ns/1ps"]
    for name in sorted(instantiated):
        outputs = library.blocks[name].port_bits("output")
        text.append(writer.module(designs[name], block_kept[name], block_inputs[name], outputs, block_inputs, block=True))
    text.append(writer.module(designs[top_name], kept, top_inputs, scan_out, block_inputs))
    with open(os.path.join(args.work, "netlist.v"), "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(args.work, "cells.v"), "w") as handle:
        # In Icarus every flop's output is delayed by 1 ns, so that no flop
        # sees its neighbour's new value through a deeper branch of the
        # zero-delay clock tree. Verilator settles the clocks before any flop.
        handle.write(writer.wrappers("#1 " if args.simulator == "icarus" else ""))

    clocks = args.clock or sorted({bit for bit in top_inputs if re.search(r"clk$", bit)})
    for clock in clocks:
        if clock not in top.ports:
            raise NetlistError(f"{top_name} has no clock port {clock}")
    enables = set(bus_bits(top, args.scan_enable))
    unknown = sorted(bit for bit in top_inputs if bit not in clocks and bit not in enables and bit not in scan_in)
    cell_count = len(kept) + sum(len(block_kept[instance.cell]) for instance in (top.instances[index] for index in kept)
                                 if instance.cell in library.blocks)
    print(f"{top_name}: {len(scan_out)} chains, {total_flops} scan flops, {cell_count} cells simulated"
          f" ({'every cell' if args.full else 'the shift cone'}), clocks {' '.join(clocks) or 'none'}")
    if unknown:
        print(f"inputs left at x: {' '.join(unknown[:8])}{' ...' if len(unknown) > 8 else ''}")

    # stimulus and expected response
    longest = max((segment.flops for segment in chains.values()), default=0)
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    width = len(scan_in)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles + 1)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[width - 1 - position]) for position in range(width)) + "\n")

    bench = testbench(top_name, top_inputs, scan_in, scan_out, clocks, enables, cycles)
    with open(os.path.join(args.work, "scan_shift_tb.v"), "w") as handle:
        handle.write(bench)

    samples_path = os.path.join(args.work, "scan_out.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    if args.simulator == "icarus":
        simulate_icarus(args)
    else:
        simulate_verilator(args, writer.cells, library, model_cells)
    samples = [line.strip() for line in open(samples_path)]
    if len(samples) != cycles + 1 or any(len(line) != width for line in samples):
        raise NetlistError(f"{samples_path} holds {len(samples)} samples, not {cycles + 1}")

    # compare
    ok = not errors
    failed_chains = {chain for chain, _ in errors if chain is not None}
    for chain, message in errors:
        print(f"error: {message}")
    for position, bit in sorted(enumerate(scan_out), key=lambda item: index_of(item[1])):
        chain = index_of(bit)
        if chain not in chains:
            print(f"chain {chain:3d}  not traced, see the error above  FAIL")
            continue
        segment = chains[chain]
        length = segment.flops
        parity = segment.inverters % 2
        mismatches = []
        source = width - 1 - scan_in.index(segment.start)
        for cycle in range(length, cycles + 1):
            expected = str(pattern[cycle - length][source] ^ parity)
            seen = samples[cycle][position]
            if seen != expected:
                mismatches.append((cycle, expected, seen))
        checked = cycles + 1 - length
        kind = "inverting" if parity else "in phase"
        if mismatches:
            ok = False
            cycle, expected, seen = mismatches[0]
            print(f"chain {chain:3d}  {length:6d} flops  {kind:9s}  {len(mismatches)} of {checked} bits wrong,"
                  f" first at cycle {cycle} ({seen} for {expected})  FAIL")
        else:
            print(f"chain {chain:3d}  {length:6d} flops  {kind:9s}  {checked} bits checked  PASS")
    if failed_chains:
        ok = False
    return ok, top_name


def run_logged(command, log_path, work, timeout=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{command[0]} ran out of time after {timeout} s, see {log_path}")
    if result.returncode:
        raise NetlistError(f"{os.path.basename(command[0])} failed with status {result.returncode}, see {log_path}")
    return open(log_path, errors="replace").read()


def simulate_icarus(args):
    work = args.work
    models = sorted(os.path.join(args.cells, path) for path in os.listdir(args.cells) if KIT_FILE.match(path))
    run_logged(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v", "netlist.v", "cells.v"]
               + models + [os.path.abspath(path) for path in args.model if args.full],
               os.path.join(work, "iverilog.log"), work)
    log = run_logged(["vvp", "-n", "scan_shift.vvp"], os.path.join(work, "vvp.log"), work, args.timeout)
    if "SHIFT DONE" not in log:
        raise NetlistError(f"the simulation did not finish, see {work}/vvp.log")


# Liberty leaves the clock gate without a function, so its model is written
# here: a latch open while CLK is low, as in the kit's own model.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def simulate_verilator(args, cells, library, model_cells):
    work = args.work
    kit_cells = sorted({library.kit_name(cell) for cell in cells} - set(model_cells))
    gates = [cell for cell in kit_cells if CLOCK_GATE.match(cell)]
    others = [cell for cell in kit_cells if cell not in gates]
    libraries = sorted(os.path.join(args.liberty, path) for path in os.listdir(args.liberty) if LIBERTY_FILE.match(path))
    if not libraries:
        raise NetlistError(f"no Liberty files in {args.liberty}")
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [f"select {' '.join(others)}", "write_verilog -noattr -selected liberty_cells.v"]
    with open(os.path.join(work, "liberty_cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run_logged(["yosys", "-q", "-s", "liberty_cells.ys"], os.path.join(work, "yosys.log"), work)
    written = set(re.findall(r"^module (\S+)\(", open(os.path.join(work, "liberty_cells.v")).read(), re.M))
    if set(others) - written:
        raise NetlistError(f"no Liberty function for {', '.join(sorted(set(others) - written))}")
    with open(os.path.join(work, "clock_gates.v"), "w") as handle:
        handle.write("".join(CLOCK_GATE_MODEL.format(name=name) for name in gates))
    # The DFG passes took 440 s of the top's 610 s of conversion and are left
    # out. The simulation itself takes seconds, so the C++ is not optimized.
    run_logged(["verilator", "--binary", "--timing", "-O3", "-fno-dfg", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "--top-module", "scan_shift_tb", "-j", str(args.jobs),
                "--Mdir", "verilator", "-o", "scan_shift", "scan_shift_tb.v", "netlist.v", "cells.v",
                "liberty_cells.v", "clock_gates.v", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
               + [os.path.abspath(path) for path in args.model if args.full],
               os.path.join(work, "verilator.log"), work)
    log = run_logged([os.path.join(work, "verilator", "scan_shift")], os.path.join(work, "simulation.log"), work, args.timeout)
    if "SHIFT DONE" not in log:
        raise NetlistError(f"the simulation did not finish, see {work}/simulation.log")


def testbench(top_name, inputs, scan_in, scan_out, clocks, enables, cycles):
    width = len(scan_in)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{width - 1}:0] scan_in = {width}'b0;", f"  wire [{width - 1}:0] scan_out;",
             f"  reg [{width - 1}:0] pattern [0:{cycles}];", "  integer cycle;", "  integer samples;"]
    connections = []
    for bit in sorted(inputs):
        if bit in clocks:
            value = "clock"
        elif bit in enables:
            value = "1'b1"
        elif bit in scan_in:
            value = f"scan_in[{width - 1 - scan_in.index(bit)}]"
        else:
            value = "1'bx"
        connections.append(f".{port_name(bit)}({value})")
    for position, bit in enumerate(scan_out):
        connections.append(f".{port_name(bit)}(scan_out[{width - 1 - position}])")
    lines.append(f"  {verilog_name(top_name)} dut ({', '.join(connections)});")
    # scan_in changes 1 ns after the falling edge, scan_out is sampled 1 ns
    # before the rising edge, and the flops' outputs settle 1 ns after it
    lines += [
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    samples = $fopen(\"scan_out.txt\", \"w\");",
        f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      #1 scan_in = pattern[cycle];",
        "      #3 $fwrite(samples, \"%b\\n\", scan_out);",
        "      #1 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        "    $fclose(samples);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
