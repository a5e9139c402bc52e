#!/usr/bin/env python3
"""core_clk insertion and spread from the pad, flat over both levels, at each corner."""
import argparse
import pathlib
import sys

INSERTION_LIMIT_NS = 3.5
SPREAD_LIMIT_NS = 0.6


def read_table(path):
    """Rows of pin, level, kind, edge, early and late arrival. Any line that can't be read fails the report."""
    rows = []
    unread = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            unread.append(f"line {number}: {line}")
            continue
        pin, level, kind, edge, early, late = fields
        if early == "none" or late == "none":
            rows.append((pin, level, kind, edge, None, None))
            continue
        try:
            rows.append((pin, level, kind, edge, float(early), float(late)))
        except ValueError:
            unread.append(f"line {number}: {line}")
    return rows, unread


def judge(corner, path):
    print(f"== core_clk at {corner}, from {path}", flush=True)
    rows, unread = read_table(path)
    failures = 0
    for line in unread[:5]:
        print(f"FAIL {corner} unread {line}")
    failures += bool(unread)
    missing = [row[0] for row in rows if row[4] is None]
    timed = [row for row in rows if row[4] is not None]
    if missing:
        print(f"FAIL {corner} arrivals: {len(missing)} clock pins without a core_clk arrival, first {missing[0]}")
        failures += 1
    if not timed:
        print(f"FAIL {corner} sinks: no clock pin with a core_clk arrival")
        return failures + 1

    # Count the sinks of each level and kind
    groups = {}
    for pin, level, kind, edge, early, late in timed:
        groups.setdefault((level, kind), []).append((pin, early, late))
    print(f"{'level':<14} {'kind':<10} {'sinks':>6} {'earliest':>9} {'latest':>9}")
    for (level, kind), members in sorted(groups.items()):
        print(f"{level:<14} {kind:<10} {len(members):>6} {min(m[1] for m in members):>9.3f} "
              f"{max(m[2] for m in members):>9.3f}")
    if ("bp_core", "sram") not in groups:
        print(f"FAIL {corner} sinks: no SRAM clock pin among the sinks")
        failures += 1

    # Judge insertion on the late arrival and spread on the mean of early and late
    latest = max(timed, key=lambda row: row[5])
    means = sorted(((row[4] + row[5]) / 2, row[0]) for row in timed)
    spread = means[-1][0] - means[0][0]
    insertion_ok = latest[5] <= INSERTION_LIMIT_NS
    spread_ok = spread <= SPREAD_LIMIT_NS
    print(f"{'PASS' if insertion_ok else 'FAIL'} {corner} insertion: {latest[5]:.3f} ns at {latest[0]} "
          f"(at most {INSERTION_LIMIT_NS} ns), {len(timed)} sinks")
    print(f"{'PASS' if spread_ok else 'FAIL'} {corner} spread: {spread:.3f} ns from {means[0][1]} ({means[0][0]:.3f} ns) "
          f"to {means[-1][1]} ({means[-1][0]:.3f} ns) (at most {SPREAD_LIMIT_NS} ns)")
    return failures + (not insertion_ok) + (not spread_ok)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="CORNER=TABLE",
                        help="arrival table that flat_timing.tcl wrote for a corner")
    arguments = parser.parse_args()
    failures = 0
    for entry in arguments.tables:
        corner, _, path = entry.partition("=")
        if not path or not pathlib.Path(path).is_file():
            print(f"FAIL {corner or entry}: arrival table {path or entry} not found")
            failures += 1
            continue
        failures += judge(corner, path)
    print(f"clock_report: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL clock_report could not run: {error!r}")
        sys.exit(2)
