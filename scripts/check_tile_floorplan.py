"""Floorplan and scan targets of the placed srq_tile, from the project's root:

    openroad -exit -no_init -python scripts/check_tile_floorplan.py [--placed FILE] [--floorplan FILE]

The placed tile may be an .odb or a DEF written by the flow, and defaults to
CHECK_ODB when the flow's run target sets it. The floorplan defaults to the
2_floorplan.odb beside the placed tile.
"""
import argparse
import os
import pathlib
import re
import sys

import odb

RESULTS = "build/srq_tile/results/asap7/srq_tile/base"
CONFIG = "flow/srq_tile/config.mk"
PACKAGE = "rtl/srq_pkg.sv"

UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHAIN_SPREAD = 0.02
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
# buses run north from bit 0, this many tracks apart
PITCH_TRACKS = {"west": 2, "east": 10}
KIT_LEF = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        for name in KIT_LEF:
            odb.read_lef(db, str(lef / name))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def settings(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"export (\w+)\s*\??=\s*(.*)", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def package_value(name):
    text = pathlib.Path(PACKAGE).read_text()
    return int(re.search(rf"localparam int {name} = (\d+);", text).group(1))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(block, faults):
    die = block.getDieArea()
    core = block.getCoreArea()
    if die.dx() != die.dy():
        faults.append(f"die is {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, not square")
    if core.dx() != core.dy():
        faults.append(f"core is {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, not square")


def check_utilization(block, faults):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP"):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy())
    print(f"utilization at floorplan {utilization:.2f}%")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        faults.append(f"utilization at floorplan is {utilization:.2f}%, not {UTILIZATION_PCT:.0f}% within "
                      f"{UTILIZATION_TOLERANCE_PCT:.0f} point")


def edge_of(block, box):
    die = block.getDieArea()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > block.getDbUnitsPerMicron():
        return None, y
    return edge, y


def check_pins(block, faults):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    for term in block.getBTerms():
        name = term.getName()
        supply = term.getSigType() in ("POWER", "GROUND")
        pins = term.getBPins()
        if not pins:
            faults.append(f"{name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if supply and layer.getName() != SUPPLY_LAYER:
                    faults.append(f"supply pin {name} has a shape on {layer.getName()}, not {SUPPLY_LAYER}")
                if layer.getRoutingLevel() > top:
                    faults.append(f"{name} has a shape on {layer.getName()}, above {TOP_LAYER}")
        if supply:
            continue
        edge, y = edge_of(block, pins[0].getBBox())
        if name.startswith("iq_"):
            wanted, half = "west", "lower"
        elif name.startswith("llr_"):
            wanted, half = "west", "upper"
        else:
            wanted, half = "east", None
        if edge is None:
            faults.append(f"{name} is on no edge")
        elif edge != wanted:
            faults.append(f"{name} is on the {edge} edge, not the {wanted} edge")
        elif half == "lower" and y > middle or half == "upper" and y < middle:
            faults.append(f"{name} is on the {'upper' if y > middle else 'lower'} half of the west edge, "
                          f"not the {half} half")
    for name in ("VDD", "VSS"):
        if block.findBTerm(name) is None:
            faults.append(f"supply pin {name} is missing")


def track_step(block, layer, edge):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return layer.getPitch()
    pattern = grid.getGridPatternY(0) if edge in ("west", "east") else grid.getGridPatternX(0)
    return pattern[2]


def check_order(block, faults):
    buses = {}
    for term in block.getBTerms():
        match = re.fullmatch(r"(.+)\[(\d+)\]", term.getName())
        if match and term.getBPins():
            buses.setdefault(match.group(1), {})[int(match.group(2))] = term
    for bus, bits in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            faults.append(f"{bus} has bits {sorted(bits)}, not 0 to {len(bits) - 1}")
            continue
        boxes = [bits[bit].getBPins()[0].getBBox() for bit in range(len(bits))]
        edges = {edge_of(block, box)[0] for box in boxes}
        if len(edges) != 1 or None in edges:
            faults.append(f"{bus} is on {', '.join(sorted(str(edge) for edge in edges))} edges, not one")
            continue
        edge = edges.pop()
        if edge not in PITCH_TRACKS or len(bits) < 2:
            continue
        layer = bits[0].getBPins()[0].getBoxes()[0].getTechLayer()
        step = track_step(block, layer, edge)
        pitch = PITCH_TRACKS[edge] * step
        along = [(box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
                 for box in boxes]
        for bit in range(1, len(bits)):
            gap = along[bit] - along[bit - 1]
            if abs(gap - pitch) >= step:
                faults.append(f"{bus}[{bit}] is {microns(block, abs(gap)):.3f} um {'north' if gap > 0 else 'south'} "
                              f"of {bus}[{bit - 1}], not {microns(block, pitch):.3f} um north")


def successors(net, depth=8):
    # scan pins and ports reached through buffers and inverters, which the
    # port buffering and hold repair put on the chain
    scan_pins, ports = [], [term.getName() for term in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
            scan_pins.append(iterm)
        elif depth and re.match(r"(BUF|INV|HB)", master):
            output = [pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()][0].getNet()
            if output is not None:
                more_pins, more_ports = successors(output, depth - 1)
                scan_pins += more_pins
                ports += more_ports
    return scan_pins, ports


def chain_of(block, start):
    flops = []
    net = start.getNet()
    seen = set()
    while True:
        scan_pins, ports = successors(net)
        if len(scan_pins) != 1 or scan_pins[0].getInst().getName() in seen:
            return flops, ports
        inst = scan_pins[0].getInst()
        seen.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            return flops, []


def check_chains(block, faults):
    expected = package_value("TILE_SCAN_CHAINS")
    enable = block.findBTerm("scan_en").getNet()
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and inst.getMaster().getName().startswith("DFF")]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, {plain[0]} first")
    lengths = []
    chained = set()
    for chain in range(expected):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        flops, ports = chain_of(block, scan_in)
        if scan_out.getName() not in ports:
            faults.append(f"chain {chain} from scan_in[{chain}] does not reach scan_out[{chain}] "
                          f"after {len(flops)} flops")
        if flops and re.search(r"(^|\.)meta(\b|\$|_)", flops[-1].getName()):
            faults.append(f"chain {chain} ends on synchronizer stage {flops[-1].getName()}")
        lengths.append(len(flops))
        chained.update(inst.getName() for inst in flops)
        print(f"chain {chain}: {len(flops)} flops")
    for inst in scan_flops:
        if inst.findITerm("SE").getNet() != enable:
            faults.append(f"{inst.getName()} has SE off scan_en")
            break
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, {missing[0]} first")
    if len(lengths) != expected:
        faults.append(f"{len(lengths)} chains traced, not {expected}")
    elif lengths and max(lengths) - min(lengths) > CHAIN_SPREAD * sum(lengths) / len(lengths):
        faults.append(f"chain lengths {lengths} differ by more than {100 * CHAIN_SPREAD:.0f}%")


def check_settings(block, faults):
    config = settings(CONFIG)
    if float(config.get("CORE_UTILIZATION", "nan")) != UTILIZATION_PCT:
        faults.append(f"CORE_UTILIZATION is {config.get('CORE_UTILIZATION')}, not {UTILIZATION_PCT:.0f}")
    if config.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    if config.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        faults.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}, not M1 or M2")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    if block.getMaxRoutingLayer() > top:
        faults.append(f"the database routes up to level {block.getMaxRoutingLayer()}, above {TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", default=os.environ.get("CHECK_ODB", f"{RESULTS}/3_3_place_gp.odb"))
    parser.add_argument("--floorplan")
    args = parser.parse_args()
    if args.floorplan is None:
        args.floorplan = os.path.join(os.path.dirname(args.placed), "2_floorplan.odb")

    faults = []
    floorplan = load(args.floorplan)
    check_utilization(floorplan, faults)
    check_outline(floorplan, faults)
    check_settings(floorplan, faults)
    placed = load(args.placed)
    check_outline(placed, faults)
    check_pins(placed, faults)
    check_order(placed, faults)
    check_chains(placed, faults)

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"tile floorplan check failed: {len(faults)} faults in {args.placed}")
        sys.exit(1)
    print(f"tile floorplan check passed: {args.placed}")


if __name__ == "__main__":
    main()
