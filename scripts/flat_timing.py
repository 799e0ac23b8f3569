#!/usr/bin/env python3
"""Flat timing of pimc_top with the lane netlists and SPEF, against the top's own sign-off figures."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
ITEMS = ("lanes", "setup_wns", "hold_wns", "setup_tns")


def run_session(mode, corner, args):
    report = os.path.join(args.out, f"{mode}_{corner}.rpt")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report,
               TOP_RESULTS=os.path.abspath(args.top), LANE_RESULTS=os.path.abspath(args.lane),
               PROJECT_ROOT=ROOT)
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                 os.path.join(ROOT, "flow/scripts/flat_timing.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
    figures = {}
    with open(log) as output:
        for line in output:
            found = re.match(rf"flat {mode} {corner} (\w+) (\S+)$", line.strip())
            if found:
                figures[found.group(1)] = float(found.group(2))
    return result.returncode, figures, log


def own_figures(path):
    """The top's own setup and hold slack per mode and corner, in ps, from its sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    figures = {}
    for name, entry in report.get("figures", {}).items():
        # The sign-off command names its corners SS, TT and FF; older reports said slow and fast.
        found = re.match(r"(setup|hold)_slack_(\w+?)_(slow|fast|SS|FF)_ns$", name)
        if found:
            value = entry["value"] if isinstance(entry, dict) else entry
            corner = {"SS": "slow", "FF": "fast"}.get(found.group(3), found.group(3))
            figures[(found.group(2), corner, found.group(1))] = value * 1000
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's results folder with 6_final.v and .spef")
    parser.add_argument("--lane", required=True, help="the lane's results folder with 6_final.v and .spef")
    parser.add_argument("--signoff", help="the top's sign-off report.json, for its own figures")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for folder in (args.top, args.lane):
        for name in ("6_final.v", "6_final.spef"):
            if not os.path.isfile(os.path.join(folder, name)):
                sys.exit(f"FAIL flat_timing: {os.path.join(folder, name)} is missing")

    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run_session, mode, corner, args): (mode, corner) for mode, corner in SESSIONS}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                code, figures, log = future.result()
            except subprocess.TimeoutExpired:
                failures.append(f"{mode} {corner}: timed out")
                continue
            if code != 0:
                failures.append(f"{mode} {corner}: sta exited with {code} (see {log})")
            missing = [item for item in ITEMS if item not in figures]
            if missing:
                failures.append(f"{mode} {corner}: no {', '.join(missing)} in {log}")
                continue
            if figures["lanes"] != 4:
                failures.append(f"{mode} {corner}: {figures['lanes']:.0f} lane copies annotated, not 4")
            results[(mode, corner)] = figures

    own = own_figures(args.signoff) if args.signoff else {}
    print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'own':>8} {'hold ps':>8} {'own':>8} {'TNS ps':>9}")
    for mode, corner in SESSIONS:
        if (mode, corner) not in results:
            continue
        figures = results[(mode, corner)]
        own_setup = own.get((mode, corner, "setup"))
        own_hold = own.get((mode, corner, "hold"))
        text = lambda value: "-" if value is None else f"{value:.1f}"
        print(f"{mode:6} {corner:6} {figures['setup_wns']:9.1f} {text(own_setup):>8} "
              f"{figures['hold_wns']:8.1f} {text(own_hold):>8} {figures['setup_tns']:9.1f}")
        if corner == "slow" and figures["setup_wns"] < 0:
            failures.append(f"{mode} {corner}: setup slack {figures['setup_wns']:.1f} ps")
        if figures["hold_wns"] < 0:
            failures.append(f"{mode} {corner}: hold slack {figures['hold_wns']:.1f} ps")
    if args.signoff and not own:
        failures.append(f"no setup or hold figures per mode and corner in {args.signoff}")

    for failure in failures:
        print(f"flat_timing: {failure}")
    print("FAIL flat_timing" if failures else "PASS flat_timing")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
