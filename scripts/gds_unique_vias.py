#!/usr/bin/env python3
"""Give a level's generated via cells names of its own, in place.

The flow's GDS merge (def2stream.py) turns every via that the DEF defines
into a cell named VIA_<via>, and reads a macro's GDS into the same layout,
where a cell of the same name takes the other's shapes as well. The tile's
and the top's power grids both define VIA_VIA56_3_2_66_58 with different M6
enclosures (97 and 99 nm), so the merged top drew the union into every tile,
which LVS read as a tile "not drawn as in its library" and the deck as 78
bent M6 wires (runs/top_route_4.rst). The same would happen at the chip,
which merges the level's GDS beside its own vias.

This renames each cell whose name starts with VIA_ to <prefix>_VIA_...,
keeping every shape and reference, so that no other GDS can meet the names.
A name that already has the prefix is left alone, so a second run changes
nothing. It fails when the file has no such cell, no top cell named as
given, or when a renamed cell would meet a name that the file already has.

Run with the klayout Python module, e.g.
  $PYTHON_EXE scripts/gds_unique_vias.py --top srq_tile --prefix srq_tile FILE.gds
"""
import argparse
import sys

try:
    import klayout.db as kdb
except ImportError:  # klayout -b -r runs this with pya
    import pya as kdb


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--top", required=True, help="the level's top cell")
    ap.add_argument("--prefix", required=True, help="prefix for the via cells")
    ap.add_argument("gds", nargs="+", help="GDS files, rewritten in place")
    args = ap.parse_args(argv)
    status = 0
    for path in args.gds:
        layout = kdb.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            print(f"gds_unique_vias: FAIL {path}: no cell {args.top}")
            status = 1
            continue
        names = {c.name for c in layout.each_cell()}
        mine = f"{args.prefix}_VIA_"
        renamed = kept = 0
        for cell in list(layout.each_cell()):
            if cell.name.startswith(mine):
                kept += 1
            elif cell.name.startswith("VIA_"):
                new = f"{args.prefix}_{cell.name}"
                if new in names:
                    print(f"gds_unique_vias: FAIL {path}: {new} exists already")
                    return 1
                cell.name = new
                renamed += 1
        if renamed + kept == 0:
            print(f"gds_unique_vias: FAIL {path}: no VIA_ cell found")
            status = 1
            continue
        left = [c.name for c in layout.each_cell() if c.name.startswith("VIA_")]
        if left:
            print(f"gds_unique_vias: FAIL {path}: {len(left)} VIA_ cells left, e.g. {left[0]}")
            status = 1
            continue
        if renamed:
            layout.write(path)
        print(f"gds_unique_vias: {path}: {renamed} via cells renamed to {mine}*, {kept} had the prefix")
    return status


if __name__ == "__main__":
    sys.exit(main())
