"""Spare gates of a final database, from the project's root:

    openroad -exit -no_init -python scripts/spare_cells.py --odb FILE [--region X0 Y0 X1 Y1]

For each spare type (cells named spare_TYPE_N) it prints the count and the
farthest that a logic cell lies from a spare of that type, in um, Manhattan,
from centre to centre. Logic cells are the level's own standard cells, less
fill, taps, decaps, ties and spares; at the top the tiles and SRAMs are
macros. With --region only the logic cells whose centres lie in that box (um)
are measured. Every spare must be dont_touch, RVT, placed, supplied and no
flop, each gate with every input on a net driven by a spare tie cell and its
output unconnected. The check fails when one is not, or when there are no
spares.
"""
import argparse
import re
import sys

import odb

RVT_SUFFIX = "_ASAP7_75t_R"
TIE_TYPES = ("CORE_TIELOW", "CORE_TIEHIGH")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_tie(inst):
    return inst.getMaster().getType() in TIE_TYPES


def check_spare(inst, faults):
    name = inst.getName()
    master = inst.getMaster()
    if not inst.isDoNotTouch():
        faults.append(f"{name} is not dont_touch")
    if not master.getName().endswith(RVT_SUFFIX):
        faults.append(f"{name} is {master.getName()}, not RVT")
    if master.isSequential():
        faults.append(f"{name} is a flop ({master.getName()})")
    if not inst.isPlaced():
        faults.append(f"{name} is not placed")
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND"):
            if net is None:
                faults.append(f"{name}/{pin} is on no supply net")
        elif iterm.isOutputSignal():
            if is_tie(inst):
                loads = [load for load in net.getITerms() if load.isInputSignal()] if net else []
                if not loads:
                    faults.append(f"{name} drives no spare input")
                for load in loads:
                    if not load.getInst().getName().startswith("spare_"):
                        faults.append(f"{name} drives {load.getInst().getName()}/{load.getMTerm().getName()}, "
                                      "not a spare")
            elif net is not None:
                faults.append(f"{name}/{pin} is connected to {net.getName()}")
        elif iterm.isInputSignal():
            drivers = [driver.getInst() for driver in net.getITerms() if driver.isOutputSignal()] if net else []
            if not drivers:
                faults.append(f"{name}/{pin} is on no tie net")
            elif not all(is_tie(driver) and driver.getName().startswith("spare_") for driver in drivers):
                faults.append(f"{name}/{pin} is on {net.getName()}, driven by "
                              f"{', '.join(driver.getName() for driver in drivers)}, not a spare tie cell")


def farthest(cells, spares):
    worst, where = 0.0, None
    for name, x, y in cells:
        distance = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in spares)
        if distance > worst:
            worst, where = distance, name
    return worst, where


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--region", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    region = [value * dbu for value in args.region] if args.region else None
    faults = []
    spares = {}
    ties = []
    cells = []
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            check_spare(inst, faults)
            if is_tie(inst):
                ties.append(inst)
            else:
                match = re.fullmatch(r"spare_([a-z0-9]+)_\d+", name)
                if match is None:
                    faults.append(f"{name} is not named spare_TYPE_N")
                else:
                    spares.setdefault(match.group(1), []).append(inst)
        elif inst.getMaster().getType() == "CORE" and inst.isPlaced():
            x, y = centre(inst)
            if region and not (region[0] <= x <= region[2] and region[1] <= y <= region[3]):
                continue
            cells.append((name, x, y))

    if not spares:
        faults.append(f"no spare gates in {args.odb}")
    if not cells:
        faults.append("no logic cells to measure from")

    print(f"{'type':8} {'master':24} {'count':>6} {'farthest um':>12}  from")
    for kind, insts in sorted(spares.items()):
        masters = sorted({inst.getMaster().getName() for inst in insts})
        worst, where = farthest(cells, [centre(inst) for inst in insts]) if cells else (0.0, None)
        print(f"{kind:8} {','.join(masters):24} {len(insts):6d} {worst / dbu:12.2f}  {where or '-'}")
    if ties:
        masters = sorted({inst.getMaster().getName() for inst in ties})
        print(f"{'tie':8} {','.join(masters):24} {len(ties):6d}")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in [inst for insts in spares.values() for inst in insts] + ties)
    core = block.getCoreArea()
    print(f"{sum(len(insts) for insts in spares.values())} spare gates and {len(ties)} tie cells, "
          f"{area / dbu / dbu:.1f} um2, {100.0 * area / (core.dx() * core.dy()):.2f}% of the core; "
          f"{len(cells)} logic cells measured")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"spare cells check failed: {len(faults)} faults in {args.odb}")
        sys.exit(1)
    print(f"spare cells check passed: {args.odb}")


if __name__ == "__main__":
    main()
