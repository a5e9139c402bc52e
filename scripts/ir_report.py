#!/usr/bin/env python3
"""Static IR drop of bp_core and the chip top added per rail, from each level's sign-off report."""
import argparse
import json
import pathlib
import re
import sys

CHIP_LIMIT_PCT = 2.5
DROP_ITEM = re.compile(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\), ([-+0-9.eE]+) mV at (\S+)")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        self.failures += not passed


def read_drops(report, level, path):
    """Drop on each supply net of one level: {net: (percent, level limit, millivolts, instance)}."""
    if not pathlib.Path(path).is_file():
        report.result(f"{level} report", False, f"{path} not found")
        return {}
    run = json.loads(pathlib.Path(path).read_text())
    check = run.get("checks", {}).get("ir")
    if check is None:
        report.result(f"{level} report", False, f"{path} has no ir check (not run: {'ir' in run.get('not_run', [])})")
        return {}
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = DROP_ITEM.match(item.get("text", ""))
        if item["status"] == "error" or not match:
            report.result(f"{level} {net}", False, f"not measured: {item.get('text', '')}")
            continue
        drops[net] = (float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4))
    if not drops:
        report.result(f"{level} report", False, f"{path}: the ir check ({check.get('status')}) gives no drop on any net")
    else:
        print(f"{level}: ir check {check.get('status')} in {path}, verdict {run.get('verdict')}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", required=True, help="report.json of bp_core's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the chip top's sign-off run")
    arguments = parser.parse_args()
    report = Report()
    core = read_drops(report, "bp_core", arguments.core)
    top = read_drops(report, "berthoudpass", arguments.top)

    # Add the drops of each rail that both levels analysed; a rail of one level alone is listed as it stands
    print(f"\n{'rail':<10} {'bp_core %':>10} {'top %':>8} {'sum %':>8} {'sum mV':>8}  worst instances")
    for net in sorted(set(core) | set(top)):
        parts = [level.get(net) for level in (core, top)]
        total = sum(part[0] for part in parts if part)
        millivolts = sum(part[2] for part in parts if part)
        cells = " ".join(f"{part[0]:>10.3f}" if index == 0 else f"{part[0]:>8.3f}" if part else
                         (f"{'-':>10}" if index == 0 else f"{'-':>8}") for index, part in enumerate(parts))
        where = ", ".join(part[3] for part in parts if part)
        print(f"{net:<10} {cells} {total:>8.3f} {millivolts:>8.1f}  {where}")
        if all(parts):
            report.result(f"rail {net}", total <= CHIP_LIMIT_PCT,
                          f"{parts[0][0]:.3f}% in bp_core (budget {parts[0][1]:g}%) and {parts[1][0]:.3f}% at the top "
                          f"(budget {parts[1][1]:g}%) add to {total:.3f}% (at most {CHIP_LIMIT_PCT}%)")
        else:
            level = "bp_core" if parts[0] else "berthoudpass"
            print(f"note rail {net}: analysed in {level} alone")
    for net in ("VDD", "VSS"):
        if not (net in core and net in top):
            report.result(f"rail {net}", False, "not analysed at both levels")
    print(f"ir_report: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL ir_report could not run: {error!r}")
        sys.exit(2)
