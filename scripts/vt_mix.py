#!/usr/bin/env python3
"""Vt mix and TT leakage of one level before and after Vt recovery, from the
reports of flow/lib/vt_mix.tcl:

    python3 scripts/vt_mix.py --before REPORT --after REPORT

Exits with 1 when the mix after recovery is outside the specification's
limits, and with 2 when a report is missing or cannot be read in full.
"""
import argparse
import math
import pathlib
import re
import sys

SLVT_MAX_PCT = 28
RVT_MIN_PCT = 30

FLAVOURS = ("rvt", "lvt", "slvt", "other")
COUNTS = [f"cells_{kind}" for kind in FLAVOURS] + [
    f"excluded_{kind}" for kind in ("tap", "fill", "decap", "tie", "macro", "physical")
]
FIGURES = ("leakage_total_w", "leakage_macro_w")
TEXTS = ("design", "database", "leakage_corner")


class ReportError(Exception):
    pass


def read_report(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"([a-z_]+)=(\S.*)", line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
        key, value = match.groups()
        if key in values:
            raise ReportError(f"{path}:{number}: {key} is given twice")
        if key not in COUNTS + list(FIGURES) + list(TEXTS):
            raise ReportError(f"{path}:{number}: unknown key {key}")
        try:
            if key in COUNTS:
                value = int(value)
                if value < 0:
                    raise ValueError
            elif key in FIGURES:
                value = float(value)
                if not math.isfinite(value) or value < 0:
                    raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: {key} is not a count or figure: {value!r}")
        values[key] = value
    missing = [key for key in TEXTS + FIGURES + tuple(COUNTS) if key not in values]
    if missing:
        raise ReportError(f"{path}: missing {', '.join(missing)}")
    if values["leakage_corner"] != "TC":
        raise ReportError(f"{path}: leakage at {values['leakage_corner']}, not at TC")
    values["cells"] = sum(values[f"cells_{kind}"] for kind in FLAVOURS)
    if values["cells"] == 0:
        raise ReportError(f"{path}: no standard cells counted")
    return values


def share(report, kind):
    return 100.0 * report[f"cells_{kind}"] / report["cells"]


def print_table(before, after):
    print(f"{before['design']}: Vt mix and leakage at TT, before and after recovery")
    print(f"  before  {before['database']}")
    print(f"  after   {after['database']}")
    print(f"{'':24} {'before':>16} {'after':>16}")
    for kind in FLAVOURS:
        cells = [f"{report[f'cells_{kind}']} ({share(report, kind):.1f}%)" for report in (before, after)]
        print(f"{kind.upper() + ' cells':24} {cells[0]:>16} {cells[1]:>16}")
    print(f"{'cells':24} {before['cells']:>16} {after['cells']:>16}")
    for label, key in (("leakage, total", "leakage_total_w"), ("leakage, macros", "leakage_macro_w")):
        print(f"{label + ' (uW)':24} {before[key] * 1e6:>16.2f} {after[key] * 1e6:>16.2f}")
    own = [(report["leakage_total_w"] - report["leakage_macro_w"]) * 1e6 for report in (before, after)]
    print(f"{'leakage, own cells (uW)':24} {own[0]:>16.2f} {own[1]:>16.2f}")
    left_out = ", ".join(f"{kind} {after['excluded_' + kind]}"
                         for kind in ("tap", "fill", "decap", "tie", "macro", "physical"))
    print(f"left out after recovery: {left_out}")


def main():
    parser = argparse.ArgumentParser(description="Vt mix and TT leakage before and after Vt recovery")
    parser.add_argument("--before", required=True, help="vt_mix.tcl report of the database before recovery")
    parser.add_argument("--after", required=True, help="vt_mix.tcl report of the recovered database")
    args = parser.parse_args()

    try:
        before = read_report(args.before)
        after = read_report(args.after)
        if before["design"] != after["design"]:
            raise ReportError(f"the reports are of {before['design']} and {after['design']}")
    except ReportError as error:
        print(f"vt_mix: {error}", file=sys.stderr)
        return 2

    print_table(before, after)

    # integer comparison, so that a share of exactly the limit passes
    faults = []
    if after["cells_slvt"] * 100 > SLVT_MAX_PCT * after["cells"]:
        faults.append(f"SLVT {share(after, 'slvt'):.2f}% is over the {SLVT_MAX_PCT}% limit")
    if after["cells_rvt"] * 100 < RVT_MIN_PCT * after["cells"]:
        faults.append(f"RVT {share(after, 'rvt'):.2f}% is under the {RVT_MIN_PCT}% floor")
    for fault in faults:
        print(f"FAIL {after['design']} after recovery: {fault}")
    if faults:
        return 1
    print(f"PASS {after['design']} after recovery: SLVT {share(after, 'slvt'):.2f}% (at most {SLVT_MAX_PCT}%), "
          f"RVT {share(after, 'rvt'):.2f}% (at least {RVT_MIN_PCT}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
