#!/usr/bin/env python3
"""Camera lane spread and output window, over the corner tables that lane_output_report.tcl writes."""
import argparse
import pathlib
import re
import sys

LANES = 4
BITS = 12
LANE_SPREAD_LIMIT_NS = 2.0
LANE_INSERTION_LIMIT_NS = 3.5
SETTLE_BEFORE_NS = 3.5
HOLD_AFTER_NS = 2.5
OUTPUT_PINS = [f"out_data[{bit}]" for bit in range(24)] + ["out_valid", "out_row_start", "out_cam[0]", "out_cam[1]"]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        self.failures += not passed


def read_table(report, corner, path):
    """Capture rows and output rows of one corner. A row that can't be read, or a none, fails."""
    captures = []
    outputs = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "lane" and len(fields) == 9:
                lane, bit = int(fields[1]), int(fields[2])
                captures.append((lane, bit, fields[3], fields[4], *map(float, fields[5:9])))
                continue
            if fields[0] == "output" and len(fields) == 8:
                outputs[fields[1]] = tuple(map(float, fields[2:8]))
                continue
        except ValueError:
            pass
        report.result(f"{corner} table", False, f"{path} line {number} not measured or unread: {line}")
    return captures, outputs


def check_thresholds(report, liberty):
    """The pad library's slew thresholds, so that the listed transitions are 10 to 90%."""
    text = pathlib.Path(liberty).read_text()
    wanted = {"slew_lower_threshold_pct_rise": 10, "slew_lower_threshold_pct_fall": 10,
              "slew_upper_threshold_pct_rise": 90, "slew_upper_threshold_pct_fall": 90,
              "slew_derate_from_library": 1, "input_threshold_pct_rise": 50, "output_threshold_pct_rise": 50,
              "input_threshold_pct_fall": 50, "output_threshold_pct_fall": 50}
    found = {key: re.search(rf"^\s*{key}\s*:\s*([0-9.]+)\s*;", text, re.MULTILINE) for key in wanted}
    wrong = [f"{key} {match.group(1) if match else 'missing'}" for key, match in found.items()
             if not match or float(match.group(1)) != wanted[key]]
    report.result("pad thresholds", not wrong, f"{pathlib.Path(liberty).name}: delays at 50%, transitions 10 to 90%"
                  if not wrong else f"{pathlib.Path(liberty).name}: {', '.join(wrong)}")


def judge_lanes(report, tables):
    print(f"\n{'lane':<5} {'registers':>9} {'offset min':>11} {'offset max':>11} {'spread':>7} "
          + " ".join(f"{'insertion ' + corner:>16}" for corner in tables))
    for lane in range(LANES):
        offsets = []
        insertions = {}
        registers = set()
        for corner, (captures, _) in tables.items():
            rows = [row for row in captures if row[0] == lane]
            bits = {row[1] for row in rows}
            missing = sorted(set(range(BITS)) - bits)
            if missing:
                report.result(f"lane {lane} bits {corner}", False, f"no capture register measured for bits {missing}")
            for _, bit, register, edge, data_early, data_late, clock_early, clock_late in rows:
                offset = (data_early + data_late) / 2 - (clock_early + clock_late) / 2
                offsets.append((offset, f"bit {bit} {edge} at {corner}"))
                registers.add(register)
            insertions[corner] = max((row[7] for row in rows), default=float("nan"))
        if not offsets:
            report.result(f"lane {lane}", False, "no capture register measured")
            continue
        low, high = min(offsets), max(offsets)
        spread = high[0] - low[0]
        print(f"{lane:<5} {len(registers):>9} {low[0]:>11.3f} {high[0]:>11.3f} {spread:>7.3f} "
              + " ".join(f"{insertions[corner]:>16.3f}" for corner in tables))
        report.result(f"lane {lane} spread", spread <= LANE_SPREAD_LIMIT_NS,
                      f"{spread:.3f} ns from {low[1]} to {high[1]} (at most {LANE_SPREAD_LIMIT_NS} ns)")
        for corner, insertion in insertions.items():
            report.result(f"lane {lane} insertion {corner}", insertion <= LANE_INSERTION_LIMIT_NS,
                          f"{insertion:.3f} ns (at most {LANE_INSERTION_LIMIT_NS} ns)")


def judge_outputs(report, tables):
    print(f"\n{'pin':<15} {'corner':<7} {'settles before':>15} {'holds after':>12} {'10-90% rise':>12} {'10-90% fall':>12}")
    for corner, (_, outputs) in tables.items():
        missing = [pin for pin in OUTPUT_PINS if pin not in outputs]
        report.result(f"output pins {corner}", not missing,
                      f"{len(OUTPUT_PINS) - len(missing)} of {len(OUTPUT_PINS)} measured"
                      + (f", missing {', '.join(missing[:6])}{' and more' if len(missing) > 6 else ''}" if missing else ""))
        misses = []
        drifted = []
        for pin in OUTPUT_PINS:
            if pin not in outputs:
                continue
            setup_slack, hold_slack, setup_margin, hold_margin, rise, fall = outputs[pin]
            if abs(setup_margin - SETTLE_BEFORE_NS) > 1e-3 or abs(hold_margin - HOLD_AFTER_NS) > 1e-3:
                drifted.append(f"{pin} {setup_margin:.3f}/{hold_margin:.3f}")
            settle = setup_slack + setup_margin
            hold = hold_slack + hold_margin
            print(f"{pin:<15} {corner:<7} {settle:>15.3f} {hold:>12.3f} {rise:>12.3f} {fall:>12.3f}")
            if setup_slack < 0 or hold_slack < 0:
                misses.append(f"{pin} ({settle:.3f} before, {hold:.3f} after)")
        report.result(f"output delays {corner}", not drifted,
                      f"every pin checked {SETTLE_BEFORE_NS} ns before and {HOLD_AFTER_NS} ns after out_clk"
                      if not drifted else f"the SDC's output delays differ from the window: {', '.join(drifted[:5])}")
        report.result(f"output window {corner}", not misses,
                      f"{len(misses)} pins miss settling {SETTLE_BEFORE_NS} ns before or holding {HOLD_AFTER_NS} ns after "
                      f"the out_clk rising edge, after uncertainty" + (f": {', '.join(misses[:6])}" if misses else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pad-liberty", required=True, action="append", help="Liberty of the output pads, for their thresholds")
    parser.add_argument("tables", nargs="+", metavar="CORNER=TABLE")
    arguments = parser.parse_args()
    report = Report()
    tables = {}
    for entry in arguments.tables:
        corner, _, path = entry.partition("=")
        if not path or not pathlib.Path(path).is_file():
            report.result(f"{corner or entry} table", False, f"{path or entry} not found")
            continue
        tables[corner] = read_table(report, corner, path)
    if len(tables) != 2:
        report.result("corners", False, f"{len(tables)} corner tables read, a slow and a fast one needed")
    for liberty in arguments.pad_liberty:
        check_thresholds(report, liberty)
    if tables:
        judge_lanes(report, tables)
        judge_outputs(report, tables)
    print(f"lane_output_report: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL lane_output_report could not run: {error!r}")
        sys.exit(2)
