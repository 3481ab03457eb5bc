#!/usr/bin/env python3
"""Test of scripts/gds_single_cells.py and of the hand-off check's GDS item on small layouts that it writes.

A kit GDS defines three standard cells, and a tile's GDS carries its own
copy of the two that it uses, as the tile's flow writes it. The test merges
a top that places two tiles and one of each cell with the flow's own merge
(merge_gds of $FLOW_HOME/util/def2stream.py, the kit's GDS first and the
tile's after it) and requires:
  1. the merge to define each cell once but to draw each of the tile's
     standard cells twice over (the fault is reproduced);
  2. scripts/check_handoff.py to refuse a hand-off folder with that GDS;
  3. the script to leave each standard cell equal to the kit's, the tile's
     cell in the top equal to the tile's own GDS, and the top's shapes as
     they were, with every reference bound to the one definition;
  4. a second run to change nothing, and the check to pass the fixed GDS;
  5. the script to refuse, and leave as it was, a merge whose tile copy
     differs from the kit's by one nanometre, and to fail without the named
     top cell or without any cell of the library;
  6. the check to refuse a GDS that defines a structure twice, and one that
     is cut short.
Each failed requirement prints FAIL and the test exits 1.
"""
import contextlib
import importlib.util
import io
import os
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

import klayout.db as kdb

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
SCRIPT = os.path.join(SCRIPTS, "gds_single_cells.py")
CHECK = os.path.join(SCRIPTS, "check_handoff.py")
DEF2STREAM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "util", "def2stream.py")
DBU = 0.00025
V1 = kdb.LayerInfo(18, 0)
M1 = kdb.LayerInfo(19, 0)
M1_LABEL = kdb.LayerInfo(19, 251)
M2 = kdb.LayerInfo(20, 0)
INV = "INVx1_ASAP7_75t_R"
NAND = "NAND2x1_ASAP7_75t_R"
BUF = "BUFx2_ASAP7_75t_R"

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 4000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE core ;
END INVx1_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
  SITE core ;
END NAND2x1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  SITE core ;
END BUFx2_ASAP7_75t_R
MACRO tile
  CLASS BLOCK ;
  SIZE 4 BY 4 ;
END tile
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 48000 24000 ) ;
COMPONENTS 4 ;
- t1 tile + PLACED ( 0 0 ) N ;
- t2 tile + PLACED ( 20000 0 ) FN ;
- u1 INVx1_ASAP7_75t_R + PLACED ( 40000 4320 ) N ;
- u2 BUFx2_ASAP7_75t_R + PLACED ( 40000 5400 ) FS ;
END COMPONENTS
END DESIGN
"""


def standard_cells(layout, nand_width=1100):
    inv = layout.create_cell(INV)
    m1 = inv.shapes(layout.layer(M1))
    m1.insert(kdb.Box(0, -36, 648, 36))
    m1.insert(kdb.Box(0, 1044, 648, 1116))
    m1.insert(kdb.Box(270, 108, 342, 972))
    m1.insert(kdb.Box(270, 108, 342, 972))  # the kit draws a few shapes twice itself
    inv.shapes(layout.layer(M1_LABEL)).insert(kdb.Text("A", kdb.Trans(300, 500)))
    inv.shapes(layout.layer(M1_LABEL)).insert(kdb.Text("Y", kdb.Trans(500, 500)))
    nand = layout.create_cell(NAND)
    nand.shapes(layout.layer(M1)).insert(kdb.Box(0, -36, 1512, 36))
    nand.shapes(layout.layer(M1)).insert(kdb.Polygon([kdb.Point(100, 100), kdb.Point(100, nand_width),
                                                      kdb.Point(200, nand_width), kdb.Point(200, 400),
                                                      kdb.Point(400, 400), kdb.Point(400, 100)]))
    nand.shapes(layout.layer(M2)).insert(kdb.Path([kdb.Point(0, 540), kdb.Point(1512, 540)], 72))
    nand.shapes(layout.layer(M1_LABEL)).insert(kdb.Text("Y", kdb.Trans(150, 700)))
    buf = layout.create_cell(BUF)
    buf.shapes(layout.layer(M1)).insert(kdb.Box(0, -36, 1296, 36))
    buf.shapes(layout.layer(M1_LABEL)).insert(kdb.Text("A", kdb.Trans(200, 500)))
    return inv, nand, buf


def write_kit(path):
    layout = kdb.Layout()
    layout.dbu = DBU
    standard_cells(layout)
    layout.write(path)


def write_tile(path, nand_width=1100):
    layout = kdb.Layout()
    layout.dbu = DBU
    tile = layout.create_cell("tile")
    inv, nand, buf = standard_cells(layout, nand_width)
    buf.delete()
    via = layout.create_cell("tile_VIA_V12")
    via.shapes(layout.layer(M1)).insert(kdb.Box(-36, -36, 36, 36))
    via.shapes(layout.layer(V1)).insert(kdb.Box(-36, -36, 36, 36))
    via.shapes(layout.layer(M2)).insert(kdb.Box(-56, -36, 56, 36))
    for x in (0, 2000, 4000):
        tile.insert(kdb.CellInstArray(inv.cell_index(), kdb.Trans(x, 1080)))
        tile.insert(kdb.CellInstArray(nand.cell_index(), kdb.Trans(kdb.Trans.M0, x + 6000, 3240)))
        tile.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(x + 306, 1620)))
    tile.shapes(layout.layer(M2)).insert(kdb.Box(0, 1584, 8000, 1656))
    layout.write(path)


def flow_merge(folder, kit_gds, tile_gds, out_gds):
    """The top's GDS as the flow's do-gds writes it, by def2stream.py's own merge."""
    lef = os.path.join(folder, "cells.lef")
    def_file = os.path.join(folder, "top.def")
    tech_file = os.path.join(folder, "top.lyt")
    with open(lef, "w") as stream:
        stream.write(LEF)
    with open(def_file, "w") as stream:
        stream.write(DEF)
    tech = kdb.Technology()
    tech.name = "single_cells"
    tech.dbu = DBU
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = DBU
    config.lef_files = [lef]
    config.read_lef_with_def = True
    options.lefdef_config = config
    tech.load_layout_options = options
    tech.save(tech_file)

    spec = importlib.util.spec_from_file_location("def2stream", DEF2STREAM)
    def2stream = importlib.util.module_from_spec(spec)
    log = io.StringIO()
    with contextlib.redirect_stdout(log):
        spec.loader.exec_module(def2stream)
        errors = def2stream.merge_gds(def2stream.pya, tech_file, "", def_file, "top",
                                      f"{kit_gds} {tile_gds}", "", out_gds)
    return errors, log.getvalue()


def contents(layout, cell):
    counted = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            counted[(info.layer, info.datatype, str(shape))] += 1
    for instance in cell.each_inst():
        counted[(layout.cell(instance.cell_index).name, str(instance.trans))] += 1
    return counted


def flat(layout, name):
    counted = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for item in layout.cell(name).begin_shapes_rec(index).each():
            shape = item.shape()
            drawn = shape.text if shape.is_text() else shape.polygon
            counted[(info.layer, info.datatype, str(drawn.transformed(item.trans())))] += 1
    return counted


def copies(layout, kit, name):
    own = contents(layout, layout.cell(name))
    single = contents(kit, kit.cell(name))
    ratios = {own[key] / single[key] for key in single}
    return ratios.pop() if set(own) == set(single) and len(ratios) == 1 else None


def structure_names(path):
    names = []
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data) and data[position + 2] != 0x04:
        length = int.from_bytes(data[position:position + 2], "big")
        if data[position + 2] == 0x06:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode())
        position += length
    return names


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def handoff(folder, gds):
    """A hand-off folder of the design top around gds, with placeholder views."""
    level = os.path.join(folder, "top")
    constraints = os.path.join(folder, "constraints")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(level)
    os.makedirs(constraints)
    shutil.copy(gds, os.path.join(level, "top.gds"))
    for name in ("top.lef", "top.v", "top.spef", "top_WC.lib", "top_TC.lib", "top_BC.lib"):
        with open(os.path.join(level, name), "w") as stream:
            stream.write("placeholder\n")
    for path in (os.path.join(level, "top.func.sdc"), os.path.join(constraints, "top.func.sdc")):
        with open(path, "w") as stream:
            stream.write("create_clock -name clk -period 1000 [get_ports clk]\n")
    return subprocess.run([sys.executable, CHECK, level, "--constraints", constraints],
                          capture_output=True, text=True)


def run(args):
    return subprocess.run([sys.executable, SCRIPT] + args, capture_output=True, text=True)


def last_line(result):
    lines = (result.stdout + result.stderr).strip().splitlines()
    return lines[-1] if lines else ""


def main():
    failures = 0

    def require(ok, text):
        nonlocal failures
        print(("ok   " if ok else "FAIL ") + text)
        if not ok:
            failures += 1

    if not os.path.isfile(DEF2STREAM):
        require(False, f"the flow's merge is at {DEF2STREAM}")
        print("test_gds_single_cells: FAIL (the flow's merge cannot be run)")
        return 1

    with tempfile.TemporaryDirectory() as tmp:
        kit_gds = os.path.join(tmp, "kit.gds")
        tile_gds = os.path.join(tmp, "tile.gds")
        merged_gds = os.path.join(tmp, "merged.gds")
        write_kit(kit_gds)
        write_tile(tile_gds)
        kit = read(kit_gds)
        tile = read(tile_gds)

        errors, log = flow_merge(tmp, kit_gds, tile_gds, merged_gds)
        require(errors == 0 and "All LEF cells have matching GDS/OAS cells" in log,
                f"the flow's merge writes the top with no error ({errors})")
        names = structure_names(merged_gds)
        require(len(names) == len(set(names)) and {INV, NAND, BUF} <= set(names),
                f"the merge defines each of its {len(names)} structures once")
        merged = read(merged_gds)
        require(copies(tile, kit, INV) == 1 and copies(tile, kit, NAND) == 1,
                "the tile's own GDS draws its standard cells as the kit does")
        require(copies(merged, kit, INV) == 2 and copies(merged, kit, NAND) == 2,
                f"the merge draws the tile's standard cells twice over: {INV} "
                f"{sum(contents(merged, merged.cell(INV)).values())} shapes against the kit's "
                f"{sum(contents(kit, kit.cell(INV)).values())}")
        require(copies(merged, kit, BUF) == 1, "the merge draws the top's own cell once")
        top_before = contents(merged, merged.cell("top"))

        refused = handoff(os.path.join(tmp, "handoff_merged"), merged_gds)
        require(refused.returncode == 1 and "two or more times over" in refused.stdout and INV in refused.stdout,
                "the check refuses the merged GDS: " + refused.stdout.strip().splitlines()[0])

        fixed_gds = os.path.join(tmp, "fixed.gds")
        shutil.copy(merged_gds, fixed_gds)
        result = run(["--top", "top", "--library", kit_gds, fixed_gds])
        require(result.returncode == 0 and "2 of 3 standard cells restored" in result.stdout,
                "the script restores the two cells: " + last_line(result))
        fixed = read(fixed_gds)
        require(all(copies(fixed, kit, name) == 1 for name in (INV, NAND, BUF)),
                "after it, each standard cell equals the kit's")
        names = structure_names(fixed_gds)
        require(len(names) == len(set(names)) and set(names) == {"top", "tile", "tile_VIA_V12", INV, NAND, BUF},
                "each cell is defined once: " + " ".join(sorted(names)))
        bound = {fixed.cell(instance.cell_index).name for instance in fixed.cell("tile").each_inst()}
        bound |= {fixed.cell(instance.cell_index).name for instance in fixed.cell("top").each_inst()}
        require(bound == {INV, NAND, BUF, "tile", "tile_VIA_V12"} and fixed.cells() == len(names),
                "the top's and the tile's references bind to those definitions")
        require(flat(fixed, "tile") == flat(tile, "tile"), "the tile's cell in the top equals the tile's own GDS")
        require(contents(fixed, fixed.cell("top")) == top_before, "the top's own shapes and references are kept")

        before = open(fixed_gds, "rb").read()
        again = run(["--top", "top", "--library", kit_gds, fixed_gds])
        require(again.returncode == 0 and "0 of 3 standard cells restored" in again.stdout
                and open(fixed_gds, "rb").read() == before, "a second run changes nothing: " + last_line(again))

        passed = handoff(os.path.join(tmp, "handoff_fixed"), fixed_gds)
        require(passed.returncode == 0 and "HANDOFF PASS" in passed.stdout,
                "the check passes the fixed GDS: " + last_line(passed))

        other_tile = os.path.join(tmp, "other_tile.gds")
        other_merged = os.path.join(tmp, "other_merged.gds")
        write_tile(other_tile, nand_width=1104)
        flow_merge(tmp, kit_gds, other_tile, other_merged)
        before = open(other_merged, "rb").read()
        differs = run(["--top", "top", "--library", kit_gds, other_merged])
        require(differs.returncode == 1 and f"{NAND} differs from the kit's" in differs.stdout
                and open(other_merged, "rb").read() == before,
                "the script refuses a tile copy 1 nm off the kit's and leaves the file: "
                + differs.stdout.strip().splitlines()[0])

        wrong_top = run(["--top", "nothere", "--library", kit_gds, fixed_gds])
        require(wrong_top.returncode == 1 and "no cell nothere" in wrong_top.stdout,
                "fails without the named top cell: " + wrong_top.stdout.strip().splitlines()[0])
        no_kit = run(["--top", "tile", "--library", tile_gds, merged_gds])
        require(no_kit.returncode == 1 and "FAIL" in no_kit.stdout,
                "fails on a library whose cells have references: " + no_kit.stdout.strip().splitlines()[0])
        bare = kdb.Layout()
        bare.dbu = DBU
        bare.create_cell("top")
        bare_gds = os.path.join(tmp, "bare.gds")
        bare.write(bare_gds)
        no_cells = run(["--top", "top", "--library", kit_gds, bare_gds])
        require(no_cells.returncode == 1 and "no cell of the library" in no_cells.stdout,
                "fails on a file without any cell of the library: " + no_cells.stdout.strip().splitlines()[0])

        # the same length of name, so that the file stays well formed
        twice_gds = os.path.join(tmp, "twice.gds")
        with open(twice_gds, "wb") as stream:
            stream.write(open(fixed_gds, "rb").read().replace(BUF.encode(), INV.encode()))
        twice = handoff(os.path.join(tmp, "handoff_twice"), twice_gds)
        require(twice.returncode == 1 and f"defines a structure more than once: {INV}" in twice.stdout,
                "the check refuses a structure defined twice: " + twice.stdout.strip().splitlines()[0])

        short_gds = os.path.join(tmp, "short.gds")
        with open(short_gds, "wb") as stream:
            stream.write(before[:len(before) // 2])
        short = handoff(os.path.join(tmp, "handoff_short"), short_gds)
        require(short.returncode == 1 and "cannot be read" in short.stdout,
                "the check refuses a GDS cut short: " + short.stdout.strip().splitlines()[0])

    print(f"test_gds_single_cells: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
