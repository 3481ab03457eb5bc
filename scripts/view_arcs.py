#!/usr/bin/env python3
"""A block's Liberty view against flat timing of the block, arc by arc at its ports:

    python3 scripts/view_arcs.py --view srq_top_WC.lib --flat SS_func_arcs.log

The log is that of a port-arcs session of scripts/flat_timing.tcl. Exits with 1
when the view reads an arc better than flat timing by more than the tolerance,
or has an arc that flat timing lacks or the reverse, and with 2 when a file is
missing or cannot be read in full.
"""
import argparse
import math
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
AXES = {
    "related_pin_transition": "clock_slew",
    "constrained_pin_transition": "data_slew",
    "input_net_transition": "clock_slew",
    "total_output_net_capacitance": "load",
}
TIME_SCALE = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1000.0}


class ReadError(Exception):
    pass


class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.groups = []

    def argument(self):
        return self.arguments[0] if self.arguments else ""

    def walk(self, name):
        for group in self.groups:
            if group.name == name:
                yield group
            yield from group.walk(name)


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ReadError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
            return
        line += text.count("\n", position, match.end())
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield "string", quoted[1:-1], line
        elif mark is not None:
            yield "mark", mark, line
        else:
            yield "word", word, line


def parse(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    stream = list(tokens(text, path))
    position = 0

    def expect(mark):
        nonlocal position
        if position >= len(stream) or stream[position][:2] != ("mark", mark):
            line = stream[min(position, len(stream) - 1)][2] if stream else 0
            raise ReadError(f"{path}:{line}: '{mark}' expected")
        position += 1

    def body(group):
        nonlocal position
        while position < len(stream) and stream[position][:2] != ("mark", "}"):
            kind, name, line = stream[position]
            if kind == "mark":
                raise ReadError(f"{path}:{line}: unexpected '{name}'")
            position += 1
            if stream[position][:2] == ("mark", ":"):
                position += 1
                values = []
                while stream[position][:2] != ("mark", ";"):
                    values.append(stream[position][1])
                    position += 1
                position += 1
                group.simple[name] = " ".join(values)
                continue
            expect("(")
            arguments = []
            while stream[position][:2] != ("mark", ")"):
                if stream[position][0] != "mark":
                    arguments.append(stream[position][1])
                position += 1
            position += 1
            if position < len(stream) and stream[position][:2] == ("mark", "{"):
                position += 1
                child = Group(name, arguments)
                body(child)
                expect("}")
                group.groups.append(child)
            else:
                if position < len(stream) and stream[position][:2] == ("mark", ";"):
                    position += 1
                group.complex.setdefault(name, []).append(arguments)

    top = Group("", [])
    try:
        body(top)
    except IndexError:
        raise ReadError(f"{path}: ends inside a group")
    if position != len(stream):
        raise ReadError(f"{path}:{stream[position][2]}: unexpected '{stream[position][1]}'")
    libraries = [group for group in top.groups if group.name == "library"]
    if len(libraries) != 1:
        raise ReadError(f"{path}: {len(libraries)} library groups where one was expected")
    return libraries[0]


def numbers(arguments, path, what):
    try:
        return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]
    except ValueError:
        raise ReadError(f"{path}: {what} holds a value that is not a number")


class Table:
    def __init__(self, group, templates, time_scale, capacitance_scale, path):
        template = templates.get(group.argument())
        if template is None:
            raise ReadError(f"{path}: table {group.name} uses the unknown template {group.argument()!r}")
        self.axes = []
        for index in (1, 2):
            variable = template.simple.get(f"variable_{index}")
            if variable is None:
                continue
            if variable not in AXES:
                raise ReadError(f"{path}: template {group.argument()} varies {variable}, which the check cannot look up")
            source = group.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
            if not source:
                raise ReadError(f"{path}: table {group.name} has no index_{index}")
            scale = capacitance_scale if AXES[variable] == "load" else time_scale
            self.axes.append((AXES[variable], [value * scale for value in numbers(source[0], path, f"index_{index}")]))
        values = numbers(group.complex.get("values", [[]])[0], path, "values")
        size = math.prod(len(axis) for _, axis in self.axes)
        if len(values) != size:
            raise ReadError(f"{path}: table {group.name} has {len(values)} values for {size} points")
        self.values = [value * time_scale for value in values]

    def lookup(self, point):
        """OpenSTA's lookup: linear between the nearest points of each axis, and beyond the ends."""
        weights = [(0, 1.0)]
        stride = len(self.values)
        for variable, axis in self.axes:
            stride //= len(axis)
            if variable not in point:
                raise ReadError(f"no {variable} given for a lookup")
            value = point[variable]
            if len(axis) == 1:
                steps = [(0, 1.0)]
            else:
                lower = max(0, min(len(axis) - 2, sum(1 for x in axis if x <= value) - 1))
                fraction = (value - axis[lower]) / (axis[lower + 1] - axis[lower])
                steps = [(lower, 1.0 - fraction), (lower + 1, fraction)]
            weights = [(offset + index * stride, weight * factor) for offset, weight in weights for index, factor in steps]
        return sum(self.values[offset] * weight for offset, weight in weights)


def read_view(path):
    """The view's arcs, {(pin, clock pin, kind, rf): [tables]}, kind setup, hold or delay."""
    library = parse(path)
    time_unit = library.simple.get("time_unit", "1ns").lower()
    if time_unit not in TIME_SCALE:
        raise ReadError(f"{path}: time unit {time_unit} is not read")
    capacitance = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    if len(capacitance) != 2 or capacitance[1].lower() not in CAPACITANCE_SCALE:
        raise ReadError(f"{path}: capacitive load unit {capacitance} is not read")
    time_scale = TIME_SCALE[time_unit]
    capacitance_scale = float(capacitance[0]) * CAPACITANCE_SCALE[capacitance[1].lower()]
    templates = {group.argument(): group for group in library.groups if group.name == "lu_table_template"}
    cells = [group for group in library.groups if group.name == "cell"]
    if len(cells) != 1:
        raise ReadError(f"{path}: {len(cells)} cells where one was expected")
    arcs = {}
    for pin in cells[0].walk("pin"):
        for timing in pin.groups:
            if timing.name != "timing":
                continue
            kind = timing.simple.get("timing_type", "combinational")
            related = timing.simple.get("related_pin")
            if kind in CHECKS:
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in ("min_clock_tree_path", "max_clock_tree_path", "min_pulse_width"):
                continue
            else:
                raise ReadError(f"{path}: pin {pin.argument()} has a {kind} arc, which the check does not read")
            if not related:
                raise ReadError(f"{path}: an arc of pin {pin.argument()} has no related pin")
            for rf, name in tables.items():
                for group in timing.groups:
                    if group.name == name:
                        key = (pin.argument(), related, CHECKS.get(kind, "delay"), rf)
                        arcs.setdefault(key, []).append(Table(group, templates, time_scale, capacitance_scale, path))
    return arcs


def read_flat(path):
    """Flat timing's arcs, [(pin, clock pin, kind, rf, point, value)], kind setup, hold, max or min."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    if not re.search(r"^flat_timing port_arcs_done$", text, re.M):
        raise ReadError(f"{path}: the port-arcs session did not finish")
    measured = []
    for line in text.splitlines():
        if not line.startswith("flat_timing port_"):
            continue
        fields = line.split()
        if fields[1] == "port_arcs_done":
            continue
        if fields[1] not in ("port_check", "port_output") or len(fields) != 9:
            raise ReadError(f"{path}: cannot read {line!r}")
        _, kind_of_line, pin, clock, kind, rf, clock_slew, second, value = fields
        try:
            clock_slew, second, value = float(clock_slew), float(second), float(value)
        except ValueError:
            raise ReadError(f"{path}: cannot read {line!r}")
        if kind_of_line == "port_check" and kind in ("setup", "hold") and rf in ("rise", "fall"):
            point = {"clock_slew": clock_slew, "data_slew": second}
        elif kind_of_line == "port_output" and kind in ("max", "min") and rf in ("rise", "fall"):
            point = {"clock_slew": clock_slew, "load": second}
        else:
            raise ReadError(f"{path}: cannot read {line!r}")
        measured.append((pin, clock, kind, rf, point, value))
    if not measured:
        raise ReadError(f"{path}: no port arc measured")
    return measured


def compare(arcs, measured, tolerance):
    """Rows (views better by, pin, clock, kind, rf, point, view, flat), the worst first, and the problems."""
    rows = []
    problems = []
    missing = set()
    seen = set()
    for pin, clock, kind, rf, point, flat in measured:
        view_kind = "delay" if kind in ("max", "min") else kind
        tables = arcs.get((pin, clock, view_kind, rf))
        seen.add((pin, clock, view_kind, rf))
        if not tables:
            missing.add(f"{pin} {kind} {rf} of {clock}")
            rows.append((math.inf, pin, clock, kind, rf, point, None, flat))
            continue
        values = [table.lookup(point) for table in tables]
        # OpenSTA takes the worst of the arcs that it may use: the latest for
        # setup, hold and max, the earliest for min.
        view = min(values) if kind == "min" else max(values)
        better = view - flat if kind == "min" else flat - view
        rows.append((better, pin, clock, kind, rf, point, view, flat))
    rows.sort(key=lambda row: -row[0])
    if missing:
        problems.append(f"{len(missing)} arcs of flat timing are not in the view, first {sorted(missing)[0]}")
    unmeasured = sorted(f"{pin} {kind} {rf} of {clock}" for pin, clock, kind, rf in set(arcs) - seen)
    if unmeasured:
        problems.append(f"{len(unmeasured)} arcs of the view are not timed in flat timing, first {unmeasured[0]}")
    for better, pin, clock, kind, rf, point, view, flat in rows:
        if view is None:
            continue
        if better <= tolerance:
            break
        problems.append(f"{pin} {kind} {rf} of {clock} at {point_text(point)}: the view reads {view:.2f} ps,"
                        f" flat {flat:.2f} ps, {better:.2f} ps better")
    return rows, problems


def point_text(point):
    return " ".join(f"{name} {value:g}" for name, value in point.items())


def row_text(row):
    better, pin, clock, kind, rf, point, view, flat = row
    view_text = "-" if view is None else f"{view:.2f}"
    better_text = "inf" if view is None else f"{better:.2f}"
    return f"{pin:24s} {clock:10s} {kind:5s} {rf:4s} {point_text(point):28s} {view_text:>9s} {flat:9.2f} {better_text:>8s}"


HEADER = f"{'pin':24s} {'clock':10s} {'arc':5s} {'edge':4s} {'at':28s} {'view':>9s} {'flat':>9s} {'better':>8s}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--view", required=True, help="the block's Liberty view at one corner")
    parser.add_argument("--flat", required=True, help="log of a port-arcs session of flat_timing.tcl at that corner")
    # Both sides are measured at the same points of the view's grid, from the
    # same reading of the constraints, so neither interpolation nor a lumped
    # pin enters: half the 2.0 ps that the tile's views get at its pins.
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps by which the view may read an arc better")
    parser.add_argument("--rows", type=int, default=10, help="worst arcs listed")
    args = parser.parse_args()
    try:
        arcs = read_view(args.view)
        measured = read_flat(args.flat)
    except ReadError as error:
        print(f"error: {error}")
        print("VIEW ARCS FAIL")
        return 2
    rows, problems = compare(arcs, measured, args.tolerance)
    print(f"{len(rows)} arcs compared at {len({row[1] for row in rows})} ports, views less flat, worst first"
          f" (failing above {args.tolerance:.1f} ps)")
    print(HEADER)
    for row in rows[:args.rows]:
        print(row_text(row))
    for problem in problems:
        print(f"problem: {problem}")
    print(f"VIEW ARCS {'FAIL' if problems else 'PASS'} {args.view}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
