#!/usr/bin/env python3
"""Check that a level's hand-off folder is complete and that its SDC stands alone."""

import argparse
import glob
import os
import re
import sys

CORNERS = ("WC", "TC", "BC")
# object queries, and the list that write_sdc gathers several of them in
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "get_libs",
           "all_inputs", "all_outputs", "all_clocks", "list"}
MEASURING = {"source", "proc", "expr"}
# commands whose braced words are scripts or expressions, scanned like the rest
SCRIPTED = {"if", "for", "foreach", "while", "eval", "catch", "uplevel", "namespace", "switch",
            "proc", "apply", "time", "lmap", "try"}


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
