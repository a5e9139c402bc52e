#!/usr/bin/env python3
"""Flat timing over every mode and corner, from the session reports that flat_timing.tcl writes."""
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SUMMARY = re.compile(r"^flat_timing: mode (\S+) corner (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) "
                     r"hold_tns (\S+) bare_drivers (\d+)$", re.MULTILINE)
BOUNDARY = re.compile(r"^== worst (setup|hold) paths (into|out of) bp_core$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="session report of flat_timing.tcl")
    arguments = parser.parse_args()
    failures = 0
    sessions = {}
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} {'bare drivers':>12}")
    for report in arguments.reports:
        path = pathlib.Path(report)
        found = SUMMARY.findall(path.read_text()) if path.is_file() else []
        if len(found) != 1:
            print(f"FAIL {report}: {'not found' if not path.is_file() else f'{len(found)} summary lines, one expected'}")
            failures += 1
            continue
        mode, corner, *figures, bare = found[0]
        setup_wns, setup_tns, hold_wns, hold_tns = map(float, figures)
        sessions[(mode, corner)] = path
        print(f"{mode:<6} {corner:<6} {setup_wns:>10.3f} {setup_tns:>12.3f} {hold_wns:>10.3f} {hold_tns:>12.3f} {bare:>12}")
        for name, value in (("setup", setup_wns), ("hold", hold_wns)):
            if value < 0:
                print(f"FAIL {name} {mode} {corner}: WNS {value:.3f} ns")
                failures += 1
        if int(bare):
            print(f"FAIL parasitics {mode} {corner}: {bare} drivers without parasitics")
            failures += 1
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in sessions]
    if missing:
        print(f"FAIL sessions: no report for {', '.join(missing)}")
        failures += 1

    # Show the first paths each way across the boundary of bp_core
    for (mode, corner), path in sorted(sessions.items()):
        print(f"\n== {mode} {corner}, worst paths across bp_core")
        shown = 0
        for line in path.read_text().splitlines():
            if BOUNDARY.match(line):
                print(line)
                shown = 5
            elif shown:
                print(line)
                shown -= 1
    print(f"flat_timing_summary: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL flat_timing_summary could not run: {error!r}")
        sys.exit(2)
