#!/usr/bin/env python3
"""Leave each standard cell of a level's merged GDS drawn once, as in the kit's GDS, in place."""
import argparse
import math
import sys
from collections import Counter
from functools import reduce

try:
    import klayout.db as kdb
except ImportError:  # klayout -b -r runs this with pya
    import pya as kdb

EXAMPLES = 3


def shape_key(shape, scale):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        key = ("polygon", str(shape.polygon.transformed(scale)))
    elif shape.is_path():
        key = ("path", str(shape.path.transformed(scale)))
    elif shape.is_text():
        text = shape.text.transformed(scale)
        key = ("text", text.string, str(text.trans), text.size, text.font, int(text.halign), int(text.valign))
    else:
        key = ("other", str(shape))
    if shape.prop_id:
        key += (tuple(sorted((str(name), str(value)) for name, value in shape.properties().items())),)
    return key


def contents(layout, cell, scale=None):
    """Shapes and references of a cell, counted, in database units scaled by scale."""
    scale = scale or kdb.ICplxTrans()
    counted = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            counted[(info.layer, info.datatype) + shape_key(shape, scale)] += 1
    for instance in cell.each_inst():
        counted[("reference", layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                 str(instance.a), str(instance.b), instance.na, instance.nb)] += 1
    return counted


def copies_of(own, kit):
    """How many times own holds kit over, or None when it is not a whole number of copies."""
    if set(own) != set(kit):
        return None
    if not kit:
        return 1
    ratios = {divmod(own[key], kit[key]) for key in kit}
    if len(ratios) != 1:
        return None
    copies, rest = ratios.pop()
    return copies if rest == 0 else None


def difference(own, kit):
    extra = sorted(set(own) - set(kit), key=str)
    missing = sorted(set(kit) - set(own), key=str)
    if extra:
        sample = f"{extra[0]} is not in the kit's"
    elif missing:
        sample = f"{missing[0]} is missing"
    else:
        sample = "the same shapes, but not the same number of times each"
    return f"{sum(own.values())} shapes against the kit's {sum(kit.values())}; {sample}"


def stacked(layout, cell):
    """How many times over a cell holds the same contents (1 when it is not stacked)."""
    sizes = [cell.shapes(index).size() for index in layout.layer_indexes()] + [cell.child_instances()]
    copies = reduce(math.gcd, sizes, 0)
    for index in layout.layer_indexes():
        if copies < 2:
            return 1
        counted = Counter(shape_key(shape, kdb.ICplxTrans()) for shape in cell.shapes(index).each())
        copies = reduce(math.gcd, counted.values(), copies)
    if copies < 2:
        return 1
    return reduce(math.gcd, contents(layout, cell).values(), copies)


def read_library(paths):
    cells = {}
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            if cell.name in cells:
                raise ValueError(f"{cell.name} is in {cells[cell.name][2]} and {path}")
            if cell.child_instances():
                raise ValueError(f"{cell.name} in {path} has references; the kit's cells are flat")
            cells[cell.name] = (layout, cell, path)
    return cells


def single_cells(path, top, library):
    layout = kdb.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        return [f"no cell {top}"], None
    problems = []
    restored = []
    counts = Counter()
    for cell in layout.each_cell():
        if cell.name not in library:
            copies = stacked(layout, cell)
            if copies > 1:
                problems.append(f"{cell.name} holds its contents {copies} times over and is not in the library")
            continue
        kit_layout, kit_cell, _ = library[cell.name]
        scale = kdb.ICplxTrans(kit_layout.dbu / layout.dbu)
        own = contents(layout, cell)
        kit = contents(kit_layout, kit_cell, scale)
        copies = copies_of(own, kit)
        if copies is None:
            problems.append(f"{cell.name} differs from the kit's: {difference(own, kit)}")
            continue
        counts[copies] += 1
        if copies > 1:
            restored.append((cell, kit_cell, kit))
    if not counts and not problems:
        problems.append("no cell of the library in the file")
    if problems:
        return problems, None

    # A cell of the kit's name takes every copy that the merge read into it,
    # so the kit's one is put back in their place.
    for cell, kit_cell, kit in restored:
        cell.clear()
        cell.copy_shapes(kit_cell)
        if contents(layout, cell) != kit:
            return [f"{cell.name} does not equal the kit's after the copy"], None
    if restored:
        layout.write(path)
    return [], counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, epilog="example: $PYTHON_EXE scripts/gds_single_cells.py "
                                     "--top srq_top --library KIT_R.gds --library KIT_L.gds 6_final.gds")
    parser.add_argument("--top", required=True, help="the level's top cell")
    parser.add_argument("--library", action="append", required=True, metavar="GDS",
                        help="a GDS of the kit's standard cells, once for each file")
    parser.add_argument("gds", nargs="+", help="merged GDS files, rewritten in place")
    args = parser.parse_args(argv)

    try:
        library = read_library(args.library)
    except (RuntimeError, ValueError) as error:
        print(f"gds_single_cells: FAIL library: {error}")
        return 1

    status = 0
    for path in args.gds:
        try:
            problems, counts = single_cells(path, args.top, library)
        except RuntimeError as error:
            problems, counts = [f"cannot be read: {error}"], None
        if problems:
            for problem in problems[:EXAMPLES]:
                print(f"gds_single_cells: FAIL {path}: {problem}")
            if len(problems) > EXAMPLES:
                print(f"gds_single_cells: FAIL {path}: {len(problems) - EXAMPLES} more cells like these")
            print(f"gds_single_cells: FAIL {path}: left as it was")
            status = 1
            continue
        restored = sum(number for copies, number in counts.items() if copies > 1)
        before = ", ".join(f"{number} with {copies} {'copy' if copies == 1 else 'copies'}"
                           for copies, number in sorted(counts.items()))
        print(f"gds_single_cells: {path}: {restored} of {sum(counts.values())} standard cells restored "
              f"to the kit's one copy (before: {before})")
    return status


if __name__ == "__main__":
    sys.exit(main())
