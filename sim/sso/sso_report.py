#!/usr/bin/env python3
"""Output bank report from the ngspice measurements."""
import argparse
import json
import pathlib
import re
import sys

VALUE = re.compile(r"^(\w+)\s+=\s+([-+]?\d[\d.]*(?:e[-+]?\d+)?)", re.I)
FAILED = re.compile(r"^\s*\.measure\s+tran\s+(\w+)\s.*failed!\s*$", re.I)
ABORTED = re.compile(r"timestep too small|simulation\(s\) aborted|simulation interrupted|fatal", re.I)
PREFIXES = ("c", "f", "l", "s", "e")


class Refused(Exception):
    pass


# Read one run's log into values and failed measurements, refusing anything short of a finished run
def read_run(directory, entry):
    status_path = directory / f"{entry['name']}.status"
    log_path = directory / entry["log"]
    if not status_path.is_file():
        raise Refused(f"{entry['name']}: no status file, so ngspice was not run")
    status = json.loads(status_path.read_text())
    if status.get("timeout"):
        raise Refused(f"{entry['name']}: ngspice ran past its time limit")
    if status.get("returncode") != 0:
        raise Refused(f"{entry['name']}: ngspice stopped with status {status.get('returncode')}")
    if not log_path.is_file():
        raise Refused(f"{entry['name']}: no log {log_path}")
    values = {}
    failed = set()
    for line in log_path.read_text(errors="replace").splitlines():
        if ABORTED.search(line):
            raise Refused(f"{entry['name']}: ngspice says \"{line.strip()}\"")
        if line.startswith("Error") and not line.startswith("Error: measure"):
            raise Refused(f"{entry['name']}: ngspice says \"{line.strip()}\"")
        match = VALUE.match(line)
        if match:
            values[match.group(1).lower()] = float(match.group(2))
            continue
        match = FAILED.match(line)
        if match:
            failed.add(match.group(1).lower())

    # Check every measurement of the manifest
    expected = [f"{prefix}_{edge['event']}_{edge['signal']}" for edge in entry["edges"] for prefix in PREFIXES]
    levels = entry["bounce"] + entry["swing"] + [quiet["name"] for quiet in entry["quiet"]]
    expected += levels
    missing = [name for name in expected if name not in values and name not in failed]
    if missing:
        raise Refused(f"{entry['name']}: {len(missing)} of {len(expected)} measurements missing from the log, "
                      f"first {missing[0]}")
    not_measurable = [name for name in levels if name in failed]
    if not_measurable:
        raise Refused(f"{entry['name']}: ngspice could not measure {not_measurable[0]}")
    if any(name.startswith("c_") for name in failed):
        raise Refused(f"{entry['name']}: an input edge was not seen, so the deck is wrong")
    return values, failed


# Delays and transition of every edge, None where the pin did not get there
def edge_results(entry, values, failed):
    results = []
    for edge in entry["edges"]:
        key = f"{edge['event']}_{edge['signal']}"
        get = lambda prefix: None if f"{prefix}_{key}" in failed else values[f"{prefix}_{key}"]
        trigger, first, last, start, end = (get(prefix) for prefix in PREFIXES)
        results.append({
            **edge,
            "first": None if first is None else first - trigger,
            "last": None if last is None else last - trigger,
            "transition": None if start is None or end is None else end - start,
        })
    return results


def nanoseconds(value):
    return "none" if value is None else f"{value * 1e9:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the decks, logs and manifest")
    args = parser.parse_args()

    manifest_path = args.out / "manifest.json"
    if not manifest_path.is_file():
        print(f"sso_report: FAIL {manifest_path} is missing")
        sys.exit(1)
    manifest = json.loads(manifest_path.read_text())
    parameters = manifest["parameters"]
    window = parameters["window"]
    clock = parameters["stimulus"]["clock"].removeprefix("u_pad_")
    design_drive = manifest["design_drive"]
    runs = {(entry["corner"], entry["drive"], entry["kind"]): entry for entry in manifest["runs"]}

    # Read every run, and stop on any that did not finish or is short of a measurement
    measured = {}
    refusals = []
    for key, entry in runs.items():
        try:
            values, failed = read_run(args.out, entry)
        except Refused as refusal:
            refusals.append(str(refusal))
            continue
        measured[key] = {"values": values, "edges": edge_results(entry, values, failed), "entry": entry}
        print(f"sso_report: {entry['name']} read, {len(values)} values, {len(failed)} crossings not found")
    if refusals:
        for text in refusals:
            print(f"sso_report: FAIL {text}")
        print("sso_report: FAIL the runs are incomplete, so nothing is judged")
        sys.exit(1)

    rows = []
    misses = []
    for corner in parameters["run"]["corners"]:
        io = parameters["corners"][corner]["io"]
        reference = measured.get((corner, design_drive, "single"))
        if reference is None:
            print(f"sso_report: FAIL no single run of {design_drive} at {corner}, which the timed window rests on")
            sys.exit(1)

        # Delays of the design's own pad with one output switching, as in the timed window
        def single_delay(run, clock_edge, edge):
            for result in run["edges"]:
                if (result["signal"] == clock) == clock_edge and result["edge"] == edge:
                    return result
            raise SystemExit(f"sso_report: FAIL no single {edge} edge in {run['entry']['name']}")

        base = {edge: single_delay(reference, False, edge)["last"] for edge in ("rise", "fall")}
        base_clock = single_delay(reference, True, "rise")["last"]
        if None in base.values() or base_clock is None:
            print(f"sso_report: FAIL the single {design_drive} run at {corner} has an edge that does not complete")
            sys.exit(1)

        for drive in parameters["run"]["drives"]:
            single = measured[(corner, drive, "single")]
            bank = measured[(corner, drive, "bank")]
            reasons = []
            label = f"{corner} {drive.removeprefix('sg13g2_IOPadOut')}"
            data = [result for run in (single, bank) for result in run["edges"] if result["signal"] != clock]
            clocks = [result for run in (single, bank) for result in run["edges"] if result["signal"] == clock]

            # Edges that never cross 50% leave no window, and edges short of 10% or 90% no full swing
            no_crossing = [result for result in data + clocks if None in (result["first"], result["last"])]
            no_swing = [result for result in data + clocks if result["transition"] is None]
            if no_crossing:
                result = no_crossing[0]
                misses.append((label, f"{result['signal']} {result['edge']} at event {result['event']} does not "
                                      f"cross 50% before the next edge ({len(no_crossing)} such edges)"))
                rows.append({"label": label, "complete": False})
                continue
            swing = [bank["values"][name] for name in bank["entry"]["swing"]]
            if no_swing:
                result = no_swing[0]
                swing_reason = (f"{result['signal']} {result['edge']} at event {result['event']} does not reach "
                                f"{'90%' if result['edge'] == 'rise' else '10%'} before the next edge "
                                f"({len(no_swing)} such edges, out_clk swings from {swing[0]:.2f} V to "
                                f"{swing[1]:.2f} V)")

            # Delays and transitions of the outputs switching together and alone
            alone = {edge: single_delay(single, False, edge) for edge in ("rise", "fall")}
            bank_data = [result for result in bank["edges"] if result["signal"] != clock]
            delay_alone = max(alone[edge]["last"] for edge in alone)
            delay_bank = max(result["last"] for result in bank_data)
            transitions = [result["transition"] for result in bank_data]
            transition_alone = max(alone[edge]["transition"] or 0.0 for edge in alone)
            transition_bank = None if None in transitions else max(transitions)

            # out_clk: its falling edge switches with the data, its rising edge alone
            clock_alone = {edge: single_delay(single, True, edge)["last"] for edge in ("rise", "fall")}
            bank_clock = [result for result in bank["edges"] if result["signal"] == clock]
            clock_fall_shift = max(result["last"] for result in bank_clock if result["edge"] == "fall") \
                - clock_alone["fall"]
            clock_rise_shift = max(result["last"] for result in bank_clock if result["edge"] == "rise") \
                - clock_alone["rise"]
            clock_rise = [result for result in bank_clock + [single_delay(single, True, "rise")]
                          if result["edge"] == "rise"]

            # Output window. The timed window already holds the design's own pad with one
            # output switching, so it moves by each delay's difference from that pad alone.
            latest = max(result["last"] - base[result["edge"]] for result in data)
            earliest = min(result["first"] - base[result["edge"]] for result in data)
            clock_early = min(result["first"] for result in clock_rise) - base_clock
            clock_late = max(result["last"] for result in clock_rise) - base_clock
            settle = window["timed_settle"] - latest + clock_early
            hold = window["timed_hold"] + earliest - clock_late
            if settle < window["settle"]:
                reasons.append(f"settles {nanoseconds(settle)} ns before out_clk, "
                               f"limit {nanoseconds(window['settle'])} ns")
            if hold < window["hold"]:
                reasons.append(f"holds {nanoseconds(hold)} ns after out_clk, limit {nanoseconds(window['hold'])} ns")

            # Rails and quiet outputs
            rail = {}
            for name, nominal in (("iovss", 0.0), ("iovdd", io)):
                top = max(bank["values"][key] for key in bank["entry"]["bounce"] if key.startswith(f"max_{name}_"))
                bottom = min(bank["values"][key] for key in bank["entry"]["bounce"] if key.startswith(f"min_{name}_"))
                rail[name] = {"above": top - nominal, "below": nominal - bottom,
                              "peak": max(top - nominal, nominal - bottom)}
            glitch = {}
            for quiet in bank["entry"]["quiet"]:
                value = bank["values"][quiet["name"]]
                size = value if quiet["held"] == "low" else io - value
                glitch[quiet["held"]] = max(glitch.get(quiet["held"], 0.0), size)
                if size >= io / 2:
                    reasons.append(f"quiet {quiet['signal']} held {quiet['held']} crosses 50% at event {quiet['event']}")
            if reasons or no_swing:
                misses.append((label, "; ".join(reasons + ([swing_reason] if no_swing else []))))
            rows.append({"label": label, "complete": True, "window": not reasons, "full_swing": not no_swing,
                         "clock_low": swing[0], "clock_high": swing[1], "iovss": rail["iovss"], "iovdd": rail["iovdd"],
                         "glitch_low": glitch["low"], "glitch_high": glitch["high"],
                         "delay_alone": delay_alone, "delay_bank": delay_bank,
                         "rise_alone": alone["rise"]["last"], "fall_alone": alone["fall"]["last"],
                         "transition_alone": transition_alone, "transition_bank": transition_bank,
                         "clock_fall_shift": clock_fall_shift, "clock_rise_shift": clock_rise_shift,
                         "settle": settle, "hold": hold, "meets": not reasons and not no_swing})

    # Table of corners and drives
    heads = [("IOVSS", "V"), ("IOVDD", "V"), ("quiet", "low V"), ("quiet", "high V"), ("delay", "alone"),
             ("delay", "all"), ("10-90", "alone"), ("10-90", "all"), ("clock", "fall"), ("clock", "rise"),
             ("settle", "ns"), ("hold", "ns")]
    print()
    print(f"{'corner drive':14}" + "".join(f" {first:>6}" for first, _ in heads) + "  result")
    print(f"{'':14}" + "".join(f" {second:>6}" for _, second in heads))
    for row in rows:
        if not row["complete"]:
            print(f"{row['label']:14} {'no 50% crossing':>83}  MISS")
            continue
        cells = [f"{row['iovss']['peak']:.3f}", f"{row['iovdd']['peak']:.3f}", f"{row['glitch_low']:.3f}",
                 f"{row['glitch_high']:.3f}"]
        cells += [nanoseconds(row[key]) for key in ("delay_alone", "delay_bank", "transition_alone", "transition_bank",
                                                    "clock_fall_shift", "clock_rise_shift", "settle", "hold")]
        verdict = "meets" if row["meets"] else "window only" if row["window"] else "MISS"
        print(f"{row['label']:14}" + "".join(f" {cell:>6}" for cell in cells) + f"  {verdict}")
    print()
    print("sso_report: rails and quiet outputs in volts from their nominal level, delays in ns from the c2p pin to "
          "the package pin at 50%, clock columns the shift of out_clk's edges in the bank against out_clk alone")
    (args.out / "report.json").write_text(json.dumps(rows, indent=1))

    # Lowest drives that meet the window, and the window with a full swing, at every corner
    def lowest(key):
        passing = [drive for drive in parameters["run"]["drives"]
                   if all(any(row["label"] == f"{corner} {drive.removeprefix('sg13g2_IOPadOut')}" and row.get(key)
                              for row in rows) for corner in parameters["run"]["corners"])]
        return min(passing, key=lambda drive: int(re.search(r"(\d+)mA", drive).group(1))) if passing else None

    design = design_drive.removeprefix("sg13g2_IOPadOut")
    for label, reason in misses:
        print(f"sso_report: {'FAIL' if label.endswith(' ' + design) else 'miss'} {label}: {reason}")
    for key, text in (("window", "the output window"), ("meets", "the output window with a full swing")):
        print(f"sso_report: lowest drive that meets {text} at every corner: {lowest(key) or 'none'}")
    if any(row["label"].endswith(" " + design) and not row.get("meets") for row in rows):
        print(f"sso_report: FAIL the design's {design_drive} misses the output window or its full swing")
        sys.exit(1)
    print(f"sso_report: the design's {design_drive} meets the output window with a full swing at every corner")


if __name__ == "__main__":
    main()
