#!/usr/bin/env python3
"""Hold the placed srq_top and its flow settings to the floorplan targets of the specification."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

TILE_ROWS = 8
CHANNEL_LIMIT_UM = 12.0
M7_BAND_SHARE = 1.0 / 3.0
SOUTH_PORTS = ("ahb_", "core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n", "round_end", "scan_")
ROUTING_LAYERS = ("M1", "M7")
SUPPLY_LAYERS = ("M8", "M9")


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def port_of(net):
    """The port on a net, or behind the buffer that drives it."""
    for term in net.getBTerms():
        return term.getName()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() and inst.getMaster().getName().startswith("BUF"):
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None:
                    return port_of(pin.getNet())
    return ""


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/srq_top/config.mk")
    args = parser.parse_args()

    faults = []
    config = settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def um(value):
        return value / dbu

    # tiles by the IQ slice that they serve
    tiles = {}
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() != "srq_tile":
            srams.append(inst)
            continue
        match = re.fullmatch(r"iq_valid\[(\d+)\]", port_of(inst.findITerm("iq_valid").getNet()))
        index = int(match.group(1)) if match else None
        if index is None:
            faults.append(f"tile {inst.getName()} serves no iq_valid port")
        else:
            tiles[index] = inst
    if len(tiles) != 2 * TILE_ROWS:
        faults.append(f"{len(tiles)} tiles found, {2 * TILE_ROWS} expected")

    # tile rows, columns, orientations and channels
    columns = {"west": [], "east": []}
    for index, tile in sorted(tiles.items()):
        column = "west" if index < TILE_ROWS else "east"
        orient = "R0" if column == "west" else "MY"
        box = tile.getBBox()
        columns[column].append((index % TILE_ROWS, index, box))
        if tile.getOrient() != orient:
            faults.append(f"tile {index} is {tile.getOrient()}, {orient} expected in the {column} column")
        if tile.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"tile {index} is not fixed ({tile.getPlacementStatus()})")
        x, _ = centre(box)
        if (column == "west") != (x < (die.xMin() + die.xMax()) / 2):
            faults.append(f"tile {index} stands in the wrong column at x = {um(box.xMin()):.3f} um")
    for column, members in columns.items():
        if len({box.xMin() for _, _, box in members}) > 1:
            faults.append(f"the {column} column's tiles do not share one x")
        by_height = [index for _, index, box in sorted(members, key=lambda item: item[2].yMin())]
        by_row = [index for _, index, _ in sorted(members)]
        if by_height != by_row:
            faults.append(f"{column} tiles stand in the order {by_height} from south to north, {by_row} expected")
        boxes = sorted((box for _, _, box in members), key=lambda box: box.yMin())
        for lower, upper in zip(boxes, boxes[1:]):
            channel = um(upper.yMin() - lower.yMax())
            if channel <= 0 or channel > CHANNEL_LIMIT_UM:
                faults.append(f"{column} channel at y = {um(lower.yMax()):.3f} um is {channel:.3f} um, "
                              f"limit {CHANNEL_LIMIT_UM} um")
    west_edge = max((box.xMax() for _, _, box in columns["west"]), default=die.xMin())
    east_edge = min((box.xMin() for _, _, box in columns["east"]), default=die.xMax())

    # SRAMs in the spine, pins toward its logic column
    if len(srams) != 9:
        faults.append(f"{len(srams)} SRAMs found, 9 expected")
    for sram in srams:
        box = sram.getBBox()
        if box.xMin() < west_edge or box.xMax() > east_edge:
            faults.append(f"SRAM {sram.getName()} stands outside the spine")
        pins = [centre(iterm.getBBox())[0] for iterm in sram.getITerms()
                if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
        if not pins:
            faults.append(f"SRAM {sram.getName()} has no connected signal pin")
            continue
        mean = sum(pins) / len(pins)
        if mean < centre(box)[0]:
            faults.append(f"SRAM {sram.getName()} ({sram.getOrient()}) has its pins on its west edge, away "
                          "from the spine's logic column")

    # pin sides
    tile_boxes = {index: tile.getBBox() for index, tile in tiles.items()}
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = term.getBBox()
        x, y = centre(box)
        match = re.fullmatch(r"(iq|llr)_\w+\[(\d+)\]", name)
        if match:
            width = {"iq_valid": 1, "llr_valid": 1, "iq_qubit": 3, "llr_qubit": 3, "iq_i": 12, "iq_q": 12,
                     "llr_excited": 4, "llr_leakage": 3}.get(name.split("[")[0])
            if width is None:
                faults.append(f"port {name} is not in the interface")
                continue
            index = int(match.group(2)) // width
            edge_x = die.xMin() if index < TILE_ROWS else die.xMax()
            if abs(x - edge_x) > 0.5 * dbu:
                faults.append(f"port {name} is not on the {'west' if index < TILE_ROWS else 'east'} edge")
            tile = tile_boxes.get(index)
            if tile is not None and not tile.yMin() <= y <= tile.yMax():
                faults.append(f"port {name} at y = {um(y):.3f} um is not beside tile {index}")
        elif name.startswith(SOUTH_PORTS):
            if abs(y - die.yMin()) > 0.5 * dbu:
                faults.append(f"port {name} is not on the south edge")
        else:
            faults.append(f"port {name} has no side in the floorplan")

    # M7 bands
    m7 = tech.findLayer("M7")
    bands = [obstruction.getBBox() for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer() is not None
             and obstruction.getBBox().getTechLayer().getName() == "M7"]
    blocked = sum(box.xMax() - box.xMin() for box in bands if box.yMax() - box.yMin() >= die.dy())
    share = blocked / die.dx()
    if abs(share - M7_BAND_SHARE) > 0.01:
        faults.append(f"M7 bands over the full height block {100 * share:.1f}% of M7, "
                      f"{100 * M7_BAND_SHARE:.1f}% expected")
    if config.get("SRQ_M7_BAND_TRACKS") != "8" or config.get("SRQ_M7_PERIOD_TRACKS") != "24":
        faults.append("the flow's M7 bands are not 8 tracks in every 24")
    straps = {"M7": 0, "M8": 0, "M9": 0}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer in straps:
                    straps[layer] += 1
                if layer == "M7" and box.yMax() - box.yMin() > 10 * dbu:
                    for band in bands:
                        if box.xMin() < band.xMax() and box.xMax() > band.xMin():
                            faults.append(f"{net.getName()} M7 strap at x = {um(box.xMin()):.3f} um enters "
                                          f"the band at x = {um(band.xMin()):.3f} um")
                            break
    if not straps["M7"]:
        faults.append("no M7 supply straps")

    # routing layers and supply layers
    low = config.get("MIN_ROUTING_LAYER", "")
    high = config.get("MAX_ROUTING_LAYER", "")
    if high != ROUTING_LAYERS[1] or not low or tech.findLayer(low).getRoutingLevel() < 1:
        faults.append(f"the flow routes signals on {low} to {high}, {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]} expected")
    for layer in SUPPLY_LAYERS:
        if not straps[layer]:
            faults.append(f"no supply straps on {layer}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for term in net.getBTerms():
            layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
            if layers and layers != {SUPPLY_LAYERS[1]}:
                faults.append(f"supply pin {term.getName()} is on {sorted(layers)}, {SUPPLY_LAYERS[1]} expected")
        if not net.getBTerms():
            faults.append(f"supply net {net.getName()} has no pin")
    top_level = m7.getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireShapeItr()
        decoder.begin(net.getWire())
        while True:
            shape = odb.dbShape()
            if not decoder.next(shape):
                break
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                faults.append(f"signal net {net.getName()} is routed on {layer.getName()}")
                break

    print(f"check_top_floorplan: {len(tiles)} tiles, {len(srams)} SRAMs, die {um(die.dx()):.3f} x "
          f"{um(die.dy()):.3f} um, M7 blocked {100 * share:.1f}%")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"check_top_floorplan: {len(faults)} faults in {args.odb}")
        sys.exit(1)
    print("check_top_floorplan: PASS")


if __name__ == "__main__":
    main()
