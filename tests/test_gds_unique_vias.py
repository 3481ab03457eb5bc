#!/usr/bin/env python3
"""Test of scripts/gds_unique_vias.py on two small layouts that it writes.

A "tile" and a "top" each define a via cell VIA_V56 with different M6 ends,
as the two levels' power grids did (runs/top_lvs_1.rst). The test merges
them as the flow's def2stream.py does (the top's layout, then the tile's GDS
read into it) and requires:
  1. without the renaming, the merged tile's via to differ from the tile's
     own (the fault is reproduced, so the test can see it);
  2. with the tile's GDS renamed first, the merged tile to equal the tile's
     own on every layer, and the top's via to keep its own shapes;
  3. a second run of the script to rename nothing;
  4. the script to fail on a file without the named top cell, and on a file
     without any VIA_ cell.
Each failed requirement prints FAIL and the test exits 1.
"""
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "gds_unique_vias.py")
M5 = kdb.LayerInfo(50, 0)
M6 = kdb.LayerInfo(60, 0)


def via(layout, half_m6):
    cell = layout.create_cell("VIA_V56")
    cell.shapes(layout.layer(M5)).insert(kdb.Box(-60, -93, 60, 93))
    cell.shapes(layout.layer(M6)).insert(kdb.Box(-52, -half_m6, 52, half_m6))
    return cell


def write_tile(path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    tile = layout.create_cell("tile")
    v = via(layout, 97)
    tile.insert(kdb.CellInstArray(v.cell_index(), kdb.Trans(1000, 2000)))
    tile.shapes(layout.layer(M6)).insert(kdb.Box(948, 2000, 1052, 5000))
    layout.write(path)


def top_layout():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    v = via(layout, 99)
    top.insert(kdb.CellInstArray(v.cell_index(), kdb.Trans(20000, 2000)))
    tile = layout.create_cell("tile")  # the macro's abstract, empty until merged
    top.insert(kdb.CellInstArray(tile.cell_index(), kdb.Trans(0, 0)))
    return layout


def merged(tile_gds):
    layout = top_layout()
    layout.read(tile_gds)  # as def2stream.py: same names take both files' shapes
    return layout


def region(layout, cell_name, info):
    cell = layout.cell(cell_name)
    return kdb.Region(cell.begin_shapes_rec(layout.layer(info)))


def run(args):
    return subprocess.run([sys.executable, SCRIPT] + args, capture_output=True, text=True)


def main():
    failures = 0

    def require(ok, text):
        nonlocal failures
        print(("ok   " if ok else "FAIL ") + text)
        if not ok:
            failures += 1

    with tempfile.TemporaryDirectory() as tmp:
        tile_gds = os.path.join(tmp, "tile.gds")
        write_tile(tile_gds)
        own = kdb.Layout()
        own.read(tile_gds)

        plain = merged(tile_gds)
        diff = region(plain, "tile", M6) ^ region(own, "tile", M6)
        require(not diff.is_empty(), "without renaming, the merged tile's M6 differs from its own")

        result = run(["--top", "tile", "--prefix", "tile", tile_gds])
        require(result.returncode == 0 and "1 via cells renamed" in result.stdout,
                "the script renames the tile's one via cell: " + result.stdout.strip())
        fixed = merged(tile_gds)
        for info in (M5, M6):
            diff = region(fixed, "tile", info) ^ region(own, "tile", info)
            require(diff.is_empty(), f"after renaming, the merged tile equals its own on {info}")
        top_via = fixed.cell("VIA_V56")
        m6 = kdb.Region(top_via.shapes(fixed.layer(M6)))
        require((m6 ^ kdb.Region(kdb.Box(-52, -99, 52, 99))).is_empty() and m6.count() == 1,
                "the top's via keeps its own M6 and nothing else")

        again = run(["--top", "tile", "--prefix", "tile", tile_gds])
        require(again.returncode == 0 and "0 via cells renamed" in again.stdout,
                "a second run renames nothing: " + again.stdout.strip())

        wrong_top = run(["--top", "nothere", "--prefix", "tile", tile_gds])
        require(wrong_top.returncode == 1 and "FAIL" in wrong_top.stdout,
                "fails without the named top cell: " + wrong_top.stdout.strip())

        bare = kdb.Layout()
        bare.create_cell("tile")
        bare_gds = os.path.join(tmp, "bare.gds")
        bare.write(bare_gds)
        no_via = run(["--top", "tile", "--prefix", "tile", bare_gds])
        require(no_via.returncode == 1 and "no VIA_ cell" in no_via.stdout,
                "fails on a file without a VIA_ cell: " + no_via.stdout.strip())

    print(f"test_gds_unique_vias: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
