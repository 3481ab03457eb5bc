#!/usr/bin/env python3
"""Time a top flat with its hardened blocks' netlists and parasitics in OpenSTA, one corner and mode a session."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import view_arcs

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

# kit noise that every session prints while it reads the Liberty files
QUIET_WARNINGS = ("Warning 1212:",)


def flow_libraries(config, variable, work):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}", f"PROJECT_ROOT={os.getcwd()}",
               f"WORK_HOME={os.path.abspath(work)}", f"print-{variable}"]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(rf"^{variable}:\s*(.*)$", result.stdout, re.M)
    if result.returncode or not match or not match.group(1).split():
        raise RuntimeError(f"the flow gives no {variable} for {config}: {result.stderr.strip()[-300:]}")
    return match.group(1).split()


def session(args, corner, libraries, mode, sdc, views=None, port_arcs=False):
    name = f"{corner}_{mode}" + ("_views" if views else "") + ("_arcs" if port_arcs else "")
    log_path = os.path.join(args.out, f"{name}.log")
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_LIBS": " ".join(libraries + (views or [])),
        "FLAT_NETLISTS": " ".join(([] if views else [block[1] for block in args.block]) + [args.netlist]),
        "FLAT_TOP": args.top,
        "FLAT_TOP_SPEF": args.spef,
        "FLAT_BLOCKS": " ".join(block[0] for block in args.block),
        "FLAT_BLOCK_SPEFS": "" if views else " ".join(f"{block[0]} {block[2]}" for block in args.block),
        "FLAT_SDC": sdc,
        "FLAT_PATHS": str(args.paths),
        "FLAT_SCAN_ENABLE": args.scan_enable if mode in args.shift_modes else "none",
        "FLAT_PORT_ARCS": "1" if port_arcs else "none",
    })
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return name, corner, mode, status, time.time() - started, log_path


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def judge(status, log_path, port_arcs=False):
    text = open(log_path, errors="replace").read()
    figures = {}
    problems = []
    slacks = (("setup_ws", r"^worst slack max (\S+)"), ("setup_tns", r"^tns max (\S+)"),
              ("hold_ws", r"^worst slack min (\S+)"), ("hold_tns", r"^tns min (\S+)"))
    for key, pattern in () if port_arcs else slacks:
        match = re.search(pattern, text, re.M)
        figures[key] = number(match.group(1)) if match else None
        if figures[key] is None:
            problems.append(f"no {key.replace('_', ' ')} in the log")
        elif key.endswith("_ws") and abs(figures[key]) == float("inf"):
            problems.append(f"no constrained path for {key.replace('_ws', '')}")
            figures[key] = None
    match = re.search(r"^flat_timing unannotated (\d+) partial (\d+) without_load (\d+)", text, re.M)
    if match:
        figures["unannotated"] = int(match.group(1)) + int(match.group(2))
        figures["without_load"] = int(match.group(3))
        if figures["unannotated"]:
            pins = re.findall(r"^flat_timing unannotated_pin (\S+)", text, re.M)
            problems.append(f"{figures['unannotated']} nets with loads have no parasitics, first {pins[0] if pins else '?'}")
    else:
        figures["unannotated"] = None
        problems.append("no annotation count in the log")
    match = re.search(r"^flat_timing unclocked (\d+) ?(\S*)", text, re.M)
    if not match:
        problems.append("no count of unclocked registers in the log")
    elif int(match.group(1)):
        problems.append(f"{match.group(1)} register clock pins see no clock edge, first {match.group(2)}")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        problems.append(f"{len(errors)} errors, first: {errors[0]}")
    if status != 0:
        problems.append(f"sta ended with status {status}")
    if "flat_timing done" not in text:
        problems.append("the session did not finish")
    missing = [line for line in text.splitlines() if line.startswith("Warning") and "not found" in line]
    if missing:
        problems.append(f"{len(missing)} objects not found, first: {missing[0]}")
    for key in ("setup_ws", "setup_tns", "hold_ws", "hold_tns"):
        if figures.get(key) is not None and figures[key] < 0:
            problems.append(f"{key.replace('_ws', ' slack').replace('_tns', ' TNS')} {figures[key]:.2f} ps")
    warnings = [line for line in text.splitlines() if line.startswith("Warning") and not line.startswith(QUIET_WARNINGS)]
    return figures, problems, warnings, text


def scan_enable(text, scopes, port):
    """Worst slack at the scan flops' SE pins of each scope, {(scope, check): (pins, timed, worst, pin, startpoint)},
    and the problems: a scope or check missing, an SE pin untimed, a worst path from elsewhere, a negative slack."""
    found = {}
    for match in re.finditer(r"^flat_timing scan_enable (\S+) (setup|hold) pins (\d+) timed (\d+) worst (\S+) at (\S+) from (\S+)$",
                             text, re.M):
        scope, check, pins, timed, worst, pin, start = match.groups()
        found[(scope, check)] = (int(pins), int(timed), number(worst), pin, start)
    problems = []
    for scope in scopes:
        for check in ("setup", "hold"):
            if (scope, check) not in found:
                problems.append(f"no {check} at the {scope} scan flops' SE pins in the log")
                continue
            pins, timed, worst, pin, start = found[(scope, check)]
            if pins == 0:
                problems.append(f"no scan flop SE pin found in the {scope} scope")
            elif timed < pins:
                problems.append(f"{pins - timed} of {pins} SE pins of the {scope} scope have no {check} check")
            elif worst is None:
                problems.append(f"no {check} slack read at the {scope} SE pins")
            elif start != port:
                problems.append(f"the worst {check} path into {pin} starts at {start}, not at {port}")
            elif worst < 0:
                problems.append(f"{check} at the {scope} SE pins {worst:.2f} ps, at {pin}")
    return found, problems


def section(text, start, end):
    match = re.search(rf"^flat_timing {start}\n(.*?)^flat_timing {end}", text, re.M | re.S)
    if not match:
        return None
    return [line for line in match.group(1).splitlines() if not line.startswith("Warning")]


def boundary(text):
    """Slack at each block pin, {pin: (setup, hold)}, and the clock pins; None without the section."""
    if "flat_timing boundary_done" not in text:
        return None, set()
    slacks = {}
    for match in re.finditer(r"^flat_timing boundary_pin (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        slacks[match.group(1)] = (number(match.group(3)) if match.group(3) != "none" else None,
                                  number(match.group(4)) if match.group(4) != "none" else None)
    clocks = set(re.findall(r"^flat_timing boundary_clock (\S+)$", text, re.M))
    return slacks, clocks


def compare(flat_text, views_text, tolerance):
    """Each block pin's slack through the views against flat, the worst first; problems if the views read better."""
    flat, _ = boundary(flat_text)
    views, clocks = boundary(views_text)
    if flat is None or views is None:
        return [], ["no slack at the block pins in the " + ("flat" if flat is None else "views") + " log"]
    problems = []
    if not flat:
        problems.append("no block pins in the logs")
    # power pins are in the netlist and not in the view, and time nothing
    unmatched = sorted(pin for pin in set(flat) ^ set(views) if (flat.get(pin) or views.get(pin)) != (None, None))
    if unmatched:
        problems.append(f"{len(unmatched)} timed block pins are in one session only, first {unmatched[0]}")
    rows = []
    for pin in sorted(set(flat) & set(views) - clocks):
        for index, check in enumerate(("setup", "hold")):
            flat_slack, views_slack = flat[pin][index], views[pin][index]
            if flat_slack is None:
                continue
            optimism = float("inf") if views_slack is None else views_slack - flat_slack
            rows.append((optimism, pin, check, views_slack, flat_slack))
    rows.sort(key=lambda row: -row[0])
    if not rows:
        problems.append("no block pin has a timed path in flat timing")
    for optimism, pin, check, views_slack, flat_slack in rows:
        if optimism <= tolerance:
            break
        problems.append(f"{pin} {check}: the views read {shown(views_slack)} ps, flat {flat_slack:.2f} ps")
    return rows, problems


def shown(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--spef", required=True, help="the top's parasitics")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("CELL", "NETLIST", "SPEF"),
                        help="a hardened block, whose parasitics are read once for each instance")
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "VARIABLE"),
                        help="a corner and the flow variable that lists its Liberty files, for example SS WC_NLDM_LIB_FILES")
    parser.add_argument("--config", required=True, help="flow configuration that gives the Liberty lists")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file read at every corner")
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("CELL", "CORNER", "LIB"),
                        help="a block's Liberty view at a corner, timed in a session of its own against flat timing")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="ps by which a view may read a block pin's slack better than flat timing")
    parser.add_argument("--top-view", nargs=3, action="append", default=[], metavar=("CORNER", "VARIABLE", "LIB"),
                        help="the top's own Liberty view at a corner, with the flow variable of that corner's"
                             " Liberty files, held to flat timing at every port in a port-arcs session")
    parser.add_argument("--top-view-sdc", help="constraints that the top's views were written from")
    parser.add_argument("--top-tolerance", type=float, default=1.0,
                        help="ps by which the top's view may read a port arc better than flat timing (scripts/view_arcs.py)")
    parser.add_argument("--scan-enable", default="scan_en", help="port that the shift modes leave free")
    parser.add_argument("--shift-mode", dest="shift_modes", action="append", default=[],
                        help="mode whose sessions time scan_en into every scan flop's SE pin")
    parser.add_argument("--out", default="build/scripts/flat_timing")
    parser.add_argument("--paths", type=int, default=20, help="worst endpoints listed per check")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds a session")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    errors = [f"{path} is missing" for path in [args.netlist, args.spef, *args.lib, *[sdc for _, sdc in args.sdc]]
              + [path for block in args.block for path in block[1:]]
              + [view[2] for view in args.view] + [view[2] for view in args.top_view]
              + ([args.top_view_sdc] if args.top_view_sdc else []) if not os.path.isfile(path)]
    if args.top_view and not args.top_view_sdc:
        errors.append("--top-view needs --top-view-sdc")
    cells = [block[0] for block in args.block]
    corner_names = [corner for corner, _ in args.corner]
    views = {}
    for cell, corner, lib in args.view:
        if cell not in cells or corner not in corner_names:
            errors.append(f"--view {cell} {corner}: no such block or corner")
        views.setdefault(corner, []).append(lib)
    if args.view and (set(views) != set(corner_names) or any(len(libs) != len(cells) for libs in views.values())):
        errors.append("--view needs one view of every block at every corner")
    if errors:
        for error in errors:
            print(f"error: {error}")
        print("FLAT TIMING FAIL")
        return 1
    try:
        corners = [(corner, flow_libraries(args.config, variable, args.out) + args.lib) for corner, variable in args.corner]
        arcs_corners = [(corner, flow_libraries(args.config, variable, args.out) + args.lib, lib)
                        for corner, variable, lib in args.top_view]
    except RuntimeError as error:
        print(f"error: {error}")
        print("FLAT TIMING FAIL")
        return 1

    runs = []
    views_runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(session, args, corner, libraries, mode, sdc)
                   for corner, libraries in corners for mode, sdc in args.sdc]
        views_futures = [pool.submit(session, args, corner, libraries, mode, sdc, views[corner])
                         for corner, libraries in corners if corner in views for mode, sdc in args.sdc]
        arcs_futures = [pool.submit(session, args, corner, libraries, "func", args.top_view_sdc, port_arcs=True)
                        for corner, libraries, _ in arcs_corners]
        for future in futures:
            runs.append(future.result())
        for future in views_futures:
            result = future.result()
            views_runs[(result[1], result[2])] = result
        arcs_runs = [future.result() for future in arcs_futures]

    ok = True
    table = [f"{'corner':6s} {'mode':6s} {'setup WS':>10s} {'setup TNS':>12s} {'hold WS':>10s} {'hold TNS':>12s}"
             f" {'unannotated':>11s} {'time':>6s}  result"]
    details = []
    failures = []
    scan_lines = []
    scopes = [("top", "the top's own flops")] + ([("blocks", "the blocks' flops")] if args.block else [])
    for name, corner, mode, status, seconds, log_path in runs:
        figures, problems, warnings, text = judge(status, log_path)
        if mode in args.shift_modes:
            found, scan_problems = scan_enable(text, [scope for scope, _ in scopes], args.scan_enable)
            problems += scan_problems
            for scope, label in scopes:
                setup = found.get((scope, "setup"), (0, 0, None, "-", "-"))
                hold = found.get((scope, "hold"), (0, 0, None, "-", "-"))
                scan_lines.append(f"{corner} {mode} {args.scan_enable} into the SE pins of {label}:"
                                  f" setup {shown(setup[2])} ps at {setup[3]}, hold {shown(hold[2])} ps at {hold[3]},"
                                  f" {min(setup[1], hold[1])} of {setup[0]} pins timed")
        ok = ok and not problems
        failures += [f"{corner} {mode}: {problem}" for problem in problems]
        table.append(f"{corner:6s} {mode:6s} {shown(figures['setup_ws']):>10s} {shown(figures['setup_tns']):>12s}"
                     f" {shown(figures['hold_ws']):>10s} {shown(figures['hold_tns']):>12s}"
                     f" {shown(figures.get('unannotated'), 0):>11s} {seconds:5.0f}s  {'FAIL' if problems else 'PASS'}")
        details.append(f"\n{corner} {mode} ({log_path})")
        details += [f"  problem: {problem}" for problem in problems]
        if figures.get("without_load"):
            details.append(f"  {figures['without_load']} drivers without loads have no parasitics (not counted)")
        if warnings:
            details.append(f"  {len(warnings)} warnings, first: {warnings[0]}")
        for title, start, end in (("worst setup endpoints", "setup_endpoints", "hold_endpoints"),
                                  ("worst hold endpoints", "hold_endpoints", "setup_path"),
                                  ("worst setup path of each group", "setup_path", "hold_path"),
                                  ("worst hold path of each group", "hold_path", "boundary")):
            lines = section(text, start, end)
            if lines is None:
                ok = False
                failures.append(f"{corner} {mode}: no {title} in the log")
                lines = ["(missing)"]
            details.append(f"  {title}")
            details += ["    " + line for line in lines]

    comparison = []
    if args.view:
        comparison = [f"\nviews against flat timing: slack at the block pins without the reconvergence credit,"
                      f" views less flat, worst first (failing above {args.tolerance:.1f} ps)",
                      f"{'corner':6s} {'mode':6s} {'pins':>5s} {'worst pin':44s} {'check':5s} {'views':>9s}"
                      f" {'flat':>9s} {'views-flat':>10s}  result"]
        worst_lists = []
        for name, corner, mode, status, seconds, log_path in runs:
            views_run = views_runs[(corner, mode)]
            views_figures, views_problems, _, views_text = judge(views_run[3], views_run[5])
            problems = [f"views session: {problem}" for problem in views_problems
                        if not re.match(r"(setup|hold) (slack|TNS) -", problem)]
            rows, compare_problems = compare(open(log_path, errors="replace").read(), views_text, args.tolerance)
            problems += compare_problems
            ok = ok and not problems
            failures += [f"{corner} {mode} views: {problem}" for problem in problems[:10]]
            if len(problems) > 10:
                failures.append(f"{corner} {mode} views: and {len(problems) - 10} more")
            pins = len({row[1] for row in rows})
            if rows:
                optimism, pin, check, views_slack, flat_slack = rows[0]
                comparison.append(f"{corner:6s} {mode:6s} {pins:5d} {pin:44s} {check:5s} {shown(views_slack):>9s}"
                                  f" {flat_slack:9.2f} {shown(optimism):>10s}  {'FAIL' if problems else 'PASS'}")
            else:
                comparison.append(f"{corner:6s} {mode:6s} {pins:5d} {'-':44s} {'-':5s} {'-':>9s} {'-':>9s}"
                                  f" {'-':>10s}  FAIL")
            worst_lists.append(f"\n{corner} {mode} views ({views_run[5]}), views setup WS"
                               f" {shown(views_figures['setup_ws'])} hold WS {shown(views_figures['hold_ws'])}")
            worst_lists += [f"  problem: {problem}" for problem in problems[:20]]
            worst_lists += [f"  {pin:52s} {check:5s} views {shown(views_slack):>9s} flat {flat_slack:9.2f}"
                            f" views-flat {shown(optimism):>8s}" for optimism, pin, check, views_slack, flat_slack
                            in rows[:args.paths]]
        comparison += worst_lists

    top_views = []
    if arcs_runs:
        top_views = [f"\n{args.top}'s views against flat timing: each port's arcs at points of the views' grid,"
                     f" views better by, worst first (failing above {args.top_tolerance:.1f} ps)",
                     f"{'corner':6s} {'arcs':>6s} {'ports':>5s} {'worst arc':60s} {'better':>8s}  result"]
        worst_lists = []
        for (name, corner, mode, status, seconds, log_path), (_, _, lib) in zip(arcs_runs, arcs_corners):
            _, session_problems, _, _ = judge(status, log_path, port_arcs=True)
            problems = [f"port-arcs session: {problem}" for problem in session_problems]
            rows = []
            try:
                rows, compare_problems = view_arcs.compare(view_arcs.read_view(lib), view_arcs.read_flat(log_path),
                                                           args.top_tolerance)
                problems += compare_problems
            except view_arcs.ReadError as error:
                problems.append(str(error))
            ok = ok and not problems
            failures += [f"{corner} {args.top} views: {problem}" for problem in problems[:10]]
            if len(problems) > 10:
                failures.append(f"{corner} {args.top} views: and {len(problems) - 10} more")
            if rows:
                better, pin, clock, kind, rf = rows[0][:5]
                top_views.append(f"{corner:6s} {len(rows):6d} {len({row[1] for row in rows}):5d}"
                                 f" {f'{pin} {kind} {rf} of {clock}':60s} {shown(better):>8s}  {'FAIL' if problems else 'PASS'}")
            else:
                top_views.append(f"{corner:6s} {0:6d} {0:5d} {'-':60s} {'-':>8s}  FAIL")
            worst_lists.append(f"\n{corner} {args.top} views ({lib} against {log_path})")
            worst_lists += [f"  problem: {problem}" for problem in problems[:20]]
            worst_lists += ["  " + view_arcs.HEADER] + ["  " + view_arcs.row_text(row) for row in rows[:args.paths]]
        top_views += worst_lists

    verdict = f"FLAT TIMING {'PASS' if ok else 'FAIL'} {args.top}"
    scan_lines = [f"\n{args.scan_enable} into the scan flops' SE pins, worst slack"] + scan_lines if scan_lines else []
    report = "\n".join(table + scan_lines + comparison + top_views + details + ["", verdict, ""])
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report)
    print("\n".join(table + scan_lines + comparison[:len(runs) + 2] + top_views[:len(arcs_runs) + 2] + failures))
    print(f"report: {os.path.join(args.out, 'report.txt')}")
    print(verdict)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
