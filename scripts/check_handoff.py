#!/usr/bin/env python3
"""Check that a level's hand-off folder is complete, its SDC stands alone and its GDS draws each cell once."""

import argparse
import glob
import math
import mmap
import os
import re
import struct
import sys
from collections import Counter
from functools import reduce

CORNERS = ("WC", "TC", "BC")
# object queries, and the list that write_sdc gathers several of them in
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "get_libs",
           "all_inputs", "all_outputs", "all_clocks", "list"}
MEASURING = {"source", "proc", "expr"}
# commands whose braced words are scripts or expressions, scanned like the rest
SCRIPTED = {"if", "for", "foreach", "while", "eval", "catch", "uplevel", "namespace", "switch",
            "proc", "apply", "time", "lmap", "try"}
# GDSII record types
ENDLIB = 0x04
STRNAME = 0x06
EXAMPLES = 3


class Command:
    def __init__(self, line, substituted):
        self.line = line
        self.substituted = substituted
        self.words = []
        self.nested = []
        self.variables = []


def parse(text, line=1, substituted=False, start=0, close=None):
    """Commands of a Tcl script up to close, with the commands and variables substituted into their words."""
    commands = []
    command = None
    position = start
    while position < len(text):
        char = text[position]
        if close and char == close:
            break
        if char in " \t\r":
            position += 1
            continue
        if char == "\\" and text[position + 1:position + 2] == "\n":
            position += 2
            line += 1
            continue
        if char in "\n;":
            command = None
            line += char == "\n"
            position += 1
            continue
        if char == "#" and command is None:
            while position < len(text) and text[position] != "\n":
                position += 1
            continue
        if command is None:
            command = Command(line, substituted)
            commands.append(command)
        word_line = line
        if char == "{":
            depth = 0
            end = position
            while end < len(text):
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            word = text[position + 1:end]
            line += word.count("\n")
            command.words.append((word, True, word_line))
            position = end + 1
            continue
        quoted = char == '"'
        end = position + quoted
        while end < len(text):
            char = text[end]
            if char == "\\":
                line += text[end + 1:end + 2] == "\n"
                end += 2
                continue
            if quoted and char == '"':
                end += 1
                break
            if not quoted and (char in " \t\r\n;" or (close and char == close)):
                break
            if char == "\n":
                line += 1
            if char == "[":
                inner, end, line = parse(text, line, True, end + 1, "]")
                command.nested += inner
                continue
            if char == "$":
                match = re.match(r"\$(\{[^}]*\}|(?:::)?[A-Za-z_][\w:]*(?:\([^)]*\))?)", text[end:])
                if match:
                    command.variables.append((match.group(1).strip("{}"), line))
                    end += match.end() - 1
            end += 1
        command.words.append((text[position:end], False, word_line))
        position = end
    return commands, position + 1, line


def sdc_problems(text, name):
    found = []
    pending = parse(text)[0]
    while pending:
        command = pending.pop(0)
        if not command.words:
            continue
        verb = command.words[0][0]
        if verb in MEASURING:
            found.append((command.line, f"{verb} command"))
        elif command.substituted and verb not in QUERIES:
            found.append((command.line, f"[{verb} ...] is no object query"))
        for variable, line in command.variables:
            kind = "environment reference" if re.match(r"(::)?env\(", variable) else "variable"
            found.append((line, f"{kind} ${variable}"))
        for word, braced, line in command.words:
            if braced and verb in SCRIPTED:
                pending += parse(word, line)[0]
            elif not braced:
                found += [(line, f"environment reference {match.group(0)}")
                          for match in re.finditer(r"(?<![\w$:])(?:::)?env\([^)]*\)", word)]
        pending += command.nested
    return [f"{name} line {line}: {problem}" for line, problem in sorted(set(found))]


def m7_problems(path, design):
    text = open(path, errors="replace").read()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        return [f"{os.path.basename(path)} has no macro {design}"]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.M | re.S)
    spans = []
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer == "M7":
            x0, _, x1, _ = (float(value) for value in match.groups())
            spans.append((min(x0, x1), max(x0, x1)))
    if not spans:
        return [f"{os.path.basename(path)} has no M7 obstruction"]
    width = float(size.group(1)) if size else max(right for _, right in spans)
    covered = 0.0
    for left, right in sorted(spans):
        if left > covered + 1e-6:
            return []
        covered = max(covered, right)
    if covered < width - 1e-6:
        return []
    return [f"{os.path.basename(path)} obstructs M7 across the whole width, with no band left open"]


def examples(items):
    more = f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else ""
    return ", ".join(items[:EXAMPLES]) + more


def structure_names(path):
    """Names of the GDS file's structures, one entry for each definition, read record by record."""
    names = []
    header = struct.Struct(">HB").unpack_from
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        position = 0
        end = len(data) - 4
        while position <= end:
            length, kind = header(data, position)
            if length < 4 or position + length > len(data):
                raise ValueError(f"bad record at byte {position}")
            if kind == STRNAME:
                names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
            elif kind == ENDLIB:
                return names
            position += length
    raise ValueError("no end of library record")


def shape_key(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        key = ("polygon", str(shape.polygon))
    elif shape.is_path():
        key = ("path", str(shape.path))
    elif shape.is_text():
        text = shape.text
        key = ("text", text.string, str(text.trans), text.size, text.font, int(text.halign), int(text.valign))
    else:
        key = ("other", str(shape))
    if shape.prop_id:
        key += (tuple(sorted((str(name), str(value)) for name, value in shape.properties().items())),)
    return key


def stacked(layout, cell):
    """How many times over a structure holds the same shapes and references (1 when it is not stacked)."""
    sizes = [cell.shapes(index).size() for index in layout.layer_indexes()] + [cell.child_instances()]
    copies = reduce(math.gcd, sizes, 0)
    for index in layout.layer_indexes():
        if copies < 2:
            return 1
        counted = Counter(shape_key(shape) for shape in cell.shapes(index).each())
        copies = reduce(math.gcd, counted.values(), copies)
    if copies < 2:
        return 1
    counted = Counter((instance.cell_index, str(instance.cplx_trans), str(instance.a), str(instance.b),
                       instance.na, instance.nb) for instance in cell.each_inst())
    return reduce(math.gcd, counted.values(), copies)


def gds_problems(path):
    """A structure defined twice, or one that holds the same contents two or more times over.

    The flow's merge reads a block's GDS into the cells that the kit's GDS
    made, so each of the block's standard cells comes out with every shape
    drawn twice. A kit cell may draw a few shapes twice, never all of them.
    """
    name = os.path.basename(path)
    try:
        names = structure_names(path)
    except (OSError, ValueError) as error:
        return [f"{name} cannot be read: {error}"]
    twice = sorted(structure for structure, count in Counter(names).items() if count > 1)
    if twice:
        return [f"{name} defines a structure more than once: {examples(twice)}"]

    try:
        import klayout.db as kdb
    except ImportError:
        return [f"{name} cannot be checked: no klayout module in {sys.executable}"]
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return [f"{name} cannot be read: {error}"]
    found = []
    for cell in layout.each_cell():
        copies = stacked(layout, cell)
        if copies > 1:
            found.append(f"{cell.name} {copies} times")
    if found:
        return [f"{name} draws every shape of a structure two or more times over: {examples(found)}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the level's hand-off folder, for example build/handoff/srq_tile")
    parser.add_argument("--design", help="the level's design, by default the folder's name")
    parser.add_argument("--constraints", default="constraints", help="folder whose DESIGN.MODE.sdc files give the modes")
    parser.add_argument("--m7-bands", action="store_true", help="the LEF must obstruct M7 with gaps for the bands")
    args = parser.parse_args()
    design = args.design or os.path.basename(os.path.normpath(args.folder))

    modes = sorted(os.path.basename(path)[len(design) + 1:-4]
                   for path in glob.glob(os.path.join(args.constraints, f"{design}.*.sdc")))
    modes = [mode for mode in modes if mode != "common"]
    problems = [] if modes else [f"no mode SDC for {design} in {args.constraints}"]
    expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.spef"]
    expected += [f"{design}_{corner}.lib" for corner in CORNERS] + [f"{design}.{mode}.sdc" for mode in modes]
    for name in expected:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")

    for mode in modes:
        path = os.path.join(args.folder, f"{design}.{mode}.sdc")
        if os.path.isfile(path):
            problems += sdc_problems(open(path, errors="replace").read(), os.path.basename(path))

    gds = os.path.join(args.folder, f"{design}.gds")
    if os.path.isfile(gds) and os.path.getsize(gds):
        problems += gds_problems(gds)

    lef = os.path.join(args.folder, f"{design}.lef")
    if args.m7_bands and os.path.isfile(lef) and os.path.getsize(lef):
        problems += m7_problems(lef, design)

    for problem in problems:
        print(f"error: {problem}")
    print(f"{len(expected)} files expected, modes {' '.join(modes) or 'none'}")
    print(f"HANDOFF {'FAIL' if problems else 'PASS'} {design}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
