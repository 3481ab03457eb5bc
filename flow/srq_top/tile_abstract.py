#!/usr/bin/env python3
"""Provisional LEF and Liberty views of srq_tile, for the top's floorplan before the tile is hardened.

Their timing arcs are the tile's port budgets with an ideal clock.
"""

import argparse
import json
import os
import re
import subprocess
import sys

PERIOD_PS = 941.0
IQ_INPUT_DELAY_PS = 390.0
LLR_OUTPUT_DELAY_PS = 510.0
SPINE_SHARE = 0.5

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M4_OFFSET = 0.012
M4_WIDTH = 0.024
PIN_LENGTH = 0.240
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.400
STRAP_OFFSET = 1.500


def read_ports(root, design):
    with open(os.path.join(root, design)) as handle:
        files = json.load(handle)["files"]
    liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
    script = f"read_liberty -lib {liberty}; read_slang {' '.join(files)} --top srq_tile --ignore-assertions; portlist srq_tile"
    result = subprocess.run(["yosys", "-p", script], cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"tile_abstract: yosys could not read the tile's ports\n{result.stdout}{result.stderr}")
    ports = []
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\w+)", line)
        if match:
            direction, high, low, name = match.groups()
            width = int(high) - int(low) + 1
            ports.append((name, direction, width))
    if not ports:
        sys.exit("tile_abstract: no ports found for srq_tile")
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def spread(names, low, high):
    """Place names on M4 tracks evenly between low and high; returns {name: y}."""
    count = len(names)
    first = M4_OFFSET + M4_PITCH * (int((low - M4_OFFSET) / M4_PITCH) + 1)
    last = M4_OFFSET + M4_PITCH * int((high - M4_OFFSET) / M4_PITCH)
    tracks = int(round((last - first) / M4_PITCH)) + 1
    if tracks < count:
        sys.exit(f"tile_abstract: {count} pins do not fit between {low} and {high} um")
    step = (tracks - 1) / max(count - 1, 1)
    return {name: round(first + M4_PITCH * int(round(index * step)), 3) for index, name in enumerate(names)}


def write_lef(path, side, ports):
    west_low = [bit for name, _, width in ports if name.startswith("iq_") for bit in bits(name, width)]
    west_high = [bit for name, _, width in ports if name.startswith("llr_") for bit in bits(name, width)]
    east = [bit for name, _, width in ports if not name.startswith(("iq_", "llr_")) for bit in bits(name, width)]
    directions = {bit: direction for name, direction, width in ports for bit in bits(name, width)}
    places = {}
    places.update({bit: ("west", y) for bit, y in spread(west_low, 1.0, side / 2 - 0.5).items()})
    places.update({bit: ("west", y) for bit, y in spread(west_high, side / 2 + 0.5, side - 1.0).items()})
    places.update({bit: ("east", y) for bit, y in spread(east, 1.0, side - 1.0).items()})

    straps = {"VDD": [], "VSS": []}
    centre = STRAP_OFFSET
    net = "VDD"
    while centre + STRAP_WIDTH / 2 < side - 0.5:
        straps[net].append(centre)
        centre += STRAP_PITCH / 2
        net = "VSS" if net == "VDD" else "VDD"

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO srq_tile",
             "  CLASS BLOCK ;", "  FOREIGN srq_tile 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {side:.3f} BY {side:.3f} ;", "  SYMMETRY X Y ;"]
    for bit, (edge, y) in places.items():
        x0, x1 = (0.0, PIN_LENGTH) if edge == "west" else (side - PIN_LENGTH, side)
        use = "CLOCK" if bit == "core_clk" else "SIGNAL"
        lines += [f"  PIN {bit}", f"    DIRECTION {directions[bit].upper()} ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M4 ;",
                  f"        RECT {x0:.3f} {y - M4_WIDTH / 2:.3f} {x1:.3f} {y + M4_WIDTH / 2:.3f} ;",
                  "    END", f"  END {bit}"]
    for net, centres in straps.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT 0.000 {c - STRAP_WIDTH / 2:.3f} {side:.3f} {c + STRAP_WIDTH / 2:.3f} ;" for c in centres]
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {side:.3f} {side:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT 0.300 0.000 {side - 0.300:.3f} {side:.3f} ;"]
    edges = sorted([0.0, side] + [c + sign * STRAP_WIDTH / 2 for cs in straps.values() for c in cs for sign in (-1, 1)])
    lines += ["    LAYER M6 ;"]
    for low, high in zip(edges[0::2], edges[1::2]):
        if high - low > 0.001:
            lines += [f"      RECT 0.000 {low:.3f} {side:.3f} {high:.3f} ;"]
    lines += ["  END", "END srq_tile", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def scalar(value):
    return f'values ("{value:.1f}") ;'


def write_liberty(path, library, side, ports):
    setup_iq = PERIOD_PS - IQ_INPUT_DELAY_PS
    setup_spine = PERIOD_PS * SPINE_SHARE
    delay_llr = PERIOD_PS - LLR_OUTPUT_DELAY_PS
    delay_spine = PERIOD_PS * SPINE_SHARE

    out = [f"library ({library}) {{", "  delay_model : table_lookup ;", '  time_unit : "1ps" ;',
           '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
           '  leakage_power_unit : "1nW" ;', "  capacitive_load_unit (1, ff) ;",
           "  nom_process : 1 ;", "  nom_temperature : 25 ;", "  nom_voltage : 0.7 ;",
           "  default_max_transition : 320 ;",
           "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
           "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
           "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
           "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;"]
    widths = sorted({width for _, _, width in ports if width > 1})
    for width in widths:
        out += [f"  type (bus_{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                "    downto : true ;", "  }"]
    out += ["  cell (srq_tile) {", f"    area : {side * side:.3f} ;", "    is_macro_cell : true ;",
            '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }',
            '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }']

    def timing(name, direction):
        if name == "core_clk":
            return ["      clock : true ;", "      capacitance : 2.0 ;"]
        if direction == "input":
            setup = setup_iq if name.startswith("iq_") else setup_spine
            return ["      capacitance : 1.0 ;",
                    "      timing () {", "        related_pin : core_clk ;", "        timing_type : setup_rising ;",
                    f"        rise_constraint (scalar) {{ {scalar(setup)} }}",
                    f"        fall_constraint (scalar) {{ {scalar(setup)} }}", "      }",
                    "      timing () {", "        related_pin : core_clk ;", "        timing_type : hold_rising ;",
                    f"        rise_constraint (scalar) {{ {scalar(10.0)} }}",
                    f"        fall_constraint (scalar) {{ {scalar(10.0)} }}", "      }"]
        delay = delay_llr if name.startswith("llr_") else delay_spine
        return ["      max_capacitance : 40.0 ;",
                "      timing () {", "        related_pin : core_clk ;", "        timing_type : rising_edge ;",
                f"        cell_rise (scalar) {{ {scalar(delay)} }}", f"        cell_fall (scalar) {{ {scalar(delay)} }}",
                f"        rise_transition (scalar) {{ {scalar(30.0)} }}",
                f"        fall_transition (scalar) {{ {scalar(30.0)} }}", "      }"]

    for name, direction, width in ports:
        body = [f"      direction : {direction} ;"] + timing(name, direction)
        if width == 1:
            out += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{width} ;"] + body + ["    }"]
    out += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".")
    parser.add_argument("--design", default="designs/srq_tile.json")
    parser.add_argument("--side", type=float, default=80.19, help="tile side in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    side = snap(args.side, ROW_HEIGHT)
    side = snap(side, SITE_WIDTH) if abs(snap(side, SITE_WIDTH) - side) < 0.001 else side
    ports = read_ports(args.root, args.design)
    os.makedirs(args.out, exist_ok=True)
    write_lef(os.path.join(args.out, "srq_tile.lef"), side, ports)
    for corner in ("slow", "typ", "fast"):
        write_liberty(os.path.join(args.out, f"srq_tile_{corner}.lib"), f"srq_tile_{corner}", side, ports)
    print(f"tile_abstract: {len(ports)} ports, {side:.3f} um square, in {args.out}")


if __name__ == "__main__":
    main()
