#!/usr/bin/env python3
"""Report the clock tree of a routed database at every corner and mode, one session each."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

from flat_timing import flow_libraries

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")


def session(args, corner, libraries, mode, sdc):
    name = f"{corner}_{mode}"
    log_path = os.path.join(args.out, f"{name}.log")
    environment = dict(os.environ)
    environment.update({
        "CLOCK_DESIGN": args.design,
        "CLOCK_CORNER": corner,
        "CLOCK_MODE": mode,
        "CLOCK_LIBS": " ".join(libraries),
        "CLOCK_ODB": args.odb,
        "CLOCK_SPEF": args.spef,
        "CLOCK_SDC": sdc,
        "CLOCK_CSV": os.path.join(args.out, f"{name}.csv"),
        "CLOCK_SLEW_LIMIT": args.limits.get(corner, "none"),
        "CLOCK_SCAN_ENABLE": args.scan_enable if mode in args.shift_modes else "none",
    })
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", SCRIPT], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return corner, mode, status, time.time() - started, log_path


def judge(design, corner, mode, status, log_path):
    text = open(log_path, errors="replace").read()
    problems = []
    verdict = re.search(rf"^CLOCK TREE (PASS|FAIL) {re.escape(design)} {corner} {mode}$", text, re.M)
    if not verdict:
        problems.append(f"the session did not finish (status {status}), see {log_path}")
    elif verdict.group(1) == "FAIL" or status != 0:
        over = re.search(r"^slew: .*limit (\S+) ps, (\d+) pins over", text, re.M)
        if over and int(over.group(2)):
            problems.append(f"{over.group(2)} tree pins over the {over.group(1)} ps limit")
        problems += re.findall(r"^(slew over .*|.* pins with no clock arrival: .*|other sink .*)$", text, re.M)[:8]
        if not problems:
            problems.append(f"failed with status {status}, see {log_path}")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    problems += errors[:3]
    figures = {
        "tree": re.search(r"^tree: (\d+) pins", text, re.M),
        "slew": re.search(r"^slew: worst (\S+) ps at ([^\s,]+)", text, re.M),
        "transition": re.search(r"^max transition: worst slack (\S+) ps", text, re.M),
        "insertion": re.findall(r"^insertion (\S+) (\S+) pins: (\d+), min (\S+) mean (\S+) max (\S+) ps, skew (\S+) ps", text, re.M),
    }
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "VARIABLE"),
                        help="a corner and the flow variable that lists its Liberty files, for example TC TC_NLDM_LIB_FILES")
    parser.add_argument("--config", required=True, help="flow configuration that gives the Liberty lists")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file read at every corner")
    parser.add_argument("--corner-lib", nargs=2, action="append", default=[], metavar=("CORNER", "LIB"),
                        help="Liberty file read at one corner, such as a block's view")
    parser.add_argument("--limit", nargs=2, action="append", default=[], metavar=("CORNER", "PS"),
                        help="slew limit at every tree pin at that corner, besides the library's and the SDC's")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--shift-mode", dest="shift_modes", action="append", default=[],
                        help="mode in which the scan enable is held at the flops rather than at the port")
    parser.add_argument("--out", default="build/scripts/clock_tree")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()
    args.limits = dict(args.limit)

    os.makedirs(args.out, exist_ok=True)
    extra = {}
    for corner, path in args.corner_lib:
        extra.setdefault(corner, []).append(path)
    needed = [args.odb, args.spef, *args.lib, *[path for _, path in args.corner_lib], *[sdc for _, sdc in args.sdc]]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"error: {path} is missing")
        print(f"CLOCK TREE FAIL {args.design}")
        return 1
    try:
        corners = [(corner, flow_libraries(args.config, variable, args.out) + args.lib + extra.get(corner, []))
                   for corner, variable in args.corner]
    except RuntimeError as error:
        print(f"error: {error}")
        print(f"CLOCK TREE FAIL {args.design}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(session, args, corner, libraries, mode, sdc)
                   for corner, libraries in corners for mode, sdc in args.sdc]
        runs = [future.result() for future in futures]

    ok = True
    lines = [f"{'corner':6s} {'mode':6s} {'pins':>6s} {'worst slew':>10s} {'limit':>6s} {'lib slack':>9s} {'sinks':>6s} {'kind':6s}"
             f" {'clock':10s} {'min':>7s} {'mean':>7s} {'max':>7s} {'skew':>6s}  result"]
    notes = []
    for corner, mode, status, seconds, log_path in runs:
        figures, problems = judge(args.design, corner, mode, status, log_path)
        ok = ok and not problems
        result = "FAIL" if problems else "PASS"
        pins = figures["tree"].group(1) if figures["tree"] else "-"
        slew = figures["slew"].group(1) if figures["slew"] else "-"
        limit = args.limits.get(corner, "lib")
        slack = figures["transition"].group(1) if figures["transition"] else "-"
        rows = figures["insertion"] or [("-", "-", "-", "-", "-", "-", "-")]
        for index, (clock, kind, count, low, mean, high, skew) in enumerate(rows):
            head = f"{corner:6s} {mode:6s} {pins:>6s} {slew:>10s} {limit:>6s} {slack:>9s}" if index == 0 else " " * 52
            lines.append(f"{head} {count:>6s} {kind:6s} {clock:10s} {low:>7s} {mean:>7s} {high:>7s} {skew:>6s}"
                         f"  {result if index == 0 else ''}")
        if figures["slew"]:
            notes.append(f"{corner} {mode}: worst slew {figures['slew'].group(1)} ps at {figures['slew'].group(2)}"
                         f", {seconds:.0f} s, {log_path}")
        notes += [f"{corner} {mode}: {problem}" for problem in problems]
    verdict = f"CLOCK TREE {'PASS' if ok else 'FAIL'} {args.design}"
    report = "\n".join(["times in ps, insertion delay is the late arrival of the rising edge,"
                        " lib slack the worst against the library's or the SDC's max transition"] + lines + [""] + notes + ["", verdict, ""])
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
