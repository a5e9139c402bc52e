#!/usr/bin/env python3
"""Output bank decks for ngspice."""
import argparse
import json
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
PARAMETERS = ROOT / "sim" / "sso" / "bank.toml"
PAD_RING = ROOT / "flow" / "berthoudpass" / "pad_ring.tcl"
CHIP_RTL = ROOT / "rtl" / "berthoudpass.sv"

SUPPLY_RAIL = {"sg13g2_IOPadIOVss": "iovss", "sg13g2_IOPadIOVdd": "iovdd"}
RAILS = ("iovss", "iovdd")
EVENTS = ("a", "b", "x", "c", "d")

# A data edge is measured until shortly after the next input edge of any data
# pin, which no pad passes to a pin in less than a nanosecond. An out_clk edge
# is measured until its next edge in the same direction, because out_clk may
# still be on its way when the opposite edge starts. Last crossings count only in
# the edge's own direction, so the opposite edge cannot end it.
NEXT_EDGE = 0.8e-9


def fail(text):
    print(f"sso_deck: FAIL {text}")
    sys.exit(1)


# Merge a case file over the parameters
def merged(base, case):
    result = dict(base)
    for key, value in case.items():
        if isinstance(value, dict) and isinstance(result.get(key), dict):
            result[key] = merged(result[key], value)
        else:
            result[key] = value
    return result


def read_parameters(case):
    with open(PARAMETERS, "rb") as handle:
        parameters = tomllib.load(handle)
    if case:
        with open(case, "rb") as handle:
            parameters = merged(parameters, tomllib.load(handle))
    return parameters


# Read the south pad order and the clashing pairs from the pad ring script
def south_pads():
    text = PAD_RING.read_text()
    match = re.search(r"set south \[concat (.*?)\]\n", text, re.S)
    if not match:
        fail(f"no south pad list in {PAD_RING}")
    body = match.group(1).replace("\\\n", " ")
    names = []
    for bus, first, last, name in re.findall(r"\[pad_bus (\w+) (\d+) (\d+)\]|(u_pad_\w+)", body):
        if bus:
            names += [f"u_pad_{bus}_{bit}" for bit in range(int(first), int(last) + 1)]
        else:
            names.append(name)
    match = re.search(r"set ::clashing_pads \{(.*?)\n\}", text, re.S)
    if not match:
        fail(f"no clashing pad list in {PAD_RING}")
    clashing = set(re.findall(r"\{(sg13g2_\w+) (sg13g2_\w+)\}", match.group(1)))
    if not names or not clashing:
        fail(f"the south pad list or the clashing pairs of {PAD_RING} are empty")
    return names, clashing


# Read the master of every pad from the chip RTL
def pad_masters():
    masters = dict((name, master) for master, name in
                   re.findall(r"\b(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(", CHIP_RTL.read_text()))
    if not masters:
        fail(f"no pads in {CHIP_RTL}")
    return masters


# Place the south pads on their slots, centred, with a free slot between clashing pairs
def south_slots(names, clashing, masters, slot_count):
    slots = []
    slot = 0
    previous = None
    for name in names:
        if name not in masters:
            fail(f"{name} of the pad ring is not a pad in {CHIP_RTL}")
        if previous and (masters[previous], masters[name]) in clashing:
            slot += 1
        slots.append((name, slot))
        previous = name
        slot += 1
    if slot > slot_count:
        fail(f"the south pads need {slot} slots of {slot_count}")
    start = (slot_count - slot) // 2
    return [(name, start + offset) for name, offset in slots], slot_count


# Ring positions in micrometres along the rails, zero at the centre of south slot 0
def ring_positions(parameters, masters):
    rails = parameters["rails"]
    ring = parameters["ring"]
    names, clashing = south_pads()
    placed, slot_count = south_slots(names, clashing, masters, ring["south_slots"])
    around_corner = rails["slot"] + rails["corner"]
    positions = []
    for name, slot in placed:
        positions.append((name, f"s{slot:02d}", slot * rails["slot"]))
    for name, slot in ring["west"].items():
        positions.append((name, f"w{slot:02d}", -(around_corner + slot * rails["slot"])))
    last = (slot_count - 1) * rails["slot"]
    for name, slot in ring["east"].items():
        positions.append((name, f"e{slot:02d}", last + around_corner + slot * rails["slot"]))
    omitted = parameters["bank"]["omit"]
    for name in omitted:
        if name not in [entry[0] for entry in positions]:
            fail(f"pad {name} to be left out is not in the model")
    for name, _, _ in positions:
        if name not in masters:
            fail(f"{name} is not a pad in {CHIP_RTL}")
    return sorted([entry for entry in positions if entry[0] not in omitted], key=lambda entry: entry[2])


def signal(name):
    return name.removeprefix("u_pad_")


# Piecewise-linear c2p source from a list of (time, level) changes
def pwl(changes, high, ramp):
    level = changes[0][1]
    if len(changes) == 1:
        return f"DC {high if level else 0}"
    points = [(0.0, level)]
    for time, new in changes[1:]:
        if new != level:
            points += [(time, level), (time + ramp, new)]
            level = new
    return "PWL(" + " ".join(f"{time:.4e} {high if value else 0}" for time, value in points) + ")"


# Edges of every output in a run: a list of (event, time, rising) per signal
def schedule(kind, outputs, stimulus):
    period = stimulus["period"]
    start = stimulus["start"]
    clock = signal(stimulus["clock"])
    quiet_low = signal(stimulus["quiet_low"])
    quiet_high = signal(stimulus["quiet_high"])
    single = signal(stimulus["single"])
    edges = {name: [] for name in outputs}
    initial = {name: False for name in outputs}
    initial[clock] = True
    if kind == "single":
        edges[single] = [("a", start, True), ("b", start + period, False)]
        edges[clock] = [("c", start + 2 * period, False), ("cr", start + 2.5 * period, True)]
        return initial, edges, start + 3.5 * period

    # Switch all 28 outputs up and down, then out_cam[1] alone, then all but out_cam
    for index, event in enumerate(EVENTS):
        time = start + index * period
        edges[clock] += [(event, time, False), (event + "r", time + period / 2, True)]
        for name in outputs:
            if name == clock:
                continue
            if event == "a":
                edges[name].append((event, time, True))
            elif event == "b":
                edges[name].append((event, time, False))
            elif event == "x" and name == quiet_high:
                edges[name].append((event, time, True))
            elif event == "c" and name not in (quiet_low, quiet_high):
                edges[name].append((event, time, True))
            elif event == "d" and name not in (quiet_low, quiet_high):
                edges[name].append((event, time, False))
    return initial, edges, start + (len(EVENTS) + 0.5) * period


# Measurements of one edge at a pin: c2p crossing, first and last 50% crossings, 10% and 90%
def edge_measures(name, event, time, rising, until, corner):
    core = corner["core"]
    io = corner["io"]
    start = f"{time - 0.1e-9:.4e}"
    end = f"{until:.4e}"
    direction = "rise" if rising else "fall"
    low = 0.1 * io
    high = 0.9 * io
    lines = [
        f".measure tran c_{event}_{name} when v(c2p_{name})={core / 2:.4f} cross=1 from={start} to={end}",
        f".measure tran f_{event}_{name} when v(pin_{name})={io / 2:.4f} cross=1 from={start} to={end}",
        f".measure tran l_{event}_{name} when v(pin_{name})={io / 2:.4f} {direction}=last from={start} to={end}",
    ]
    if rising:
        lines += [f".measure tran s_{event}_{name} when v(pin_{name})={low:.4f} rise=1 from={start} to={end}",
                  f".measure tran e_{event}_{name} when v(pin_{name})={high:.4f} rise=last from={start} to={end}"]
    else:
        lines += [f".measure tran s_{event}_{name} when v(pin_{name})={high:.4f} fall=1 from={start} to={end}",
                  f".measure tran e_{event}_{name} when v(pin_{name})={low:.4f} fall=last from={start} to={end}"]
    record = {"signal": name, "event": event, "time": time, "edge": direction}
    return lines, record


def deck(kind, corner_name, drive, parameters, masters, positions):
    corner = parameters["corners"][corner_name]
    package = parameters["package"]
    board = parameters["board"]
    rails = parameters["rails"]
    stimulus = parameters["stimulus"]
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    models = pathlib.Path(pdk, "ihp-sg13g2", "libs.tech", "ngspice", "models")
    osdi = pathlib.Path(pdk, "ihp-sg13g2", "libs.tech", "ngspice", "osdi")
    pads = pathlib.Path(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_io", "spice", "sg13g2_io.spi")
    libraries = [osdi / f"{name}.osdi" for name in ("psp103", "psp103_nqs", "r3_cmc", "mosvar")]
    for path in [models / "cornerMOSlv.lib", pads] + libraries:
        if not path.is_file():
            fail(f"kit file {path} not found")
    if drive not in pads.read_text():
        fail(f"the kit has no {drive}")

    # Title, kit models and options
    lines = [
        f"South output bank, {corner_name} corner, {drive}, {kind} run",
        ".control",
        *[f"pre_osdi {path}" for path in libraries],
        ".endc",
        f".lib {models}/cornerMOSlv.lib {corner['mos']}",
        f".lib {models}/cornerMOShv.lib {corner['mos']}",
        f".lib {models}/cornerDIO.lib {corner['diode']}",
        f".lib {models}/cornerRES.lib {corner['resistor']}",
        f".include {pads}",
        f".temp {corner['temperature']}",
        f".option method={parameters['simulation']['method']} gmin={parameters['simulation']['gmin']:.1e}",
        "",
        "* Board I/O supply, core supply, and the substrate of the kit's resistors",
        f"Vboard_iovdd board_iovdd 0 {corner['io']}",
        f"Vcore_vdd core_vdd 0 {corner['core']}",
        ".global sub!",
        "Vsubstrate sub! 0 0",
        "",
    ]

    # Rails between neighbouring positions
    lines.append("* Pad ring rails")
    for (_, first, start), (_, second, end) in zip(positions, positions[1:]):
        if first == second:
            continue
        for rail in RAILS:
            resistance = rails[rail] * (end - start) / rails["slot"]
            lines.append(f"Rrail_{rail}_{first}_{second} {rail}_{first} {rail}_{second} {resistance:.5f}")
    lines.append("")

    # Pads, bond wires and loads. The flow straps every pad's core supply pins to
    # the core ring, so VDD and VSS are taken as ideal here.
    bond = f"{package['bond_resistance']}"
    outputs = []
    lines.append("* Pads, bond wires and board")
    for name, position, _ in positions:
        master = masters[name]
        supply = f"0 core_vdd iovss_{position} iovdd_{position}"
        if master in SUPPLY_RAIL:
            rail = SUPPLY_RAIL[master]
            target = {"iovss": "0", "iovdd": "board_iovdd"}[rail]
            if master == "sg13g2_IOPadIOVss":
                # Place the IOVSS pad's reverse diode alone. Its other diode has
                # both ends on IOVSS, carries nothing, and stops ngspice at zero bias.
                lines.append(f"X{name}_dcpdiode iovss_{position} iovdd_{position} iovss_{position} sg13g2_DCPDiode")
            else:
                lines.append(f"X{name} {supply} {master}")
            lines += [f"Rbond_{name} {rail}_{position} bond_{name} {bond}",
                      f"Lbond_{name} bond_{name} {target} {package['bond_inductance']:.3e}"]
        elif master.startswith("sg13g2_IOPadOut"):
            pin = signal(name)
            outputs.append(pin)
            lines += [f"X{name} {supply} c2p_{pin} pad_{pin} {drive}",
                      f"Rbond_{name} pad_{pin} bond_{pin} {bond}",
                      f"Lbond_{name} bond_{pin} pin_{pin} {package['bond_inductance']:.3e}",
                      f"Rtrace_{pin} pin_{pin} trace_{pin} {board['trace_resistance']}",
                      f"Ltrace_{pin} trace_{pin} load_{pin} {board['trace_inductance']:.3e}",
                      f"Cload_{pin} load_{pin} 0 {board['load']:.3e}"]
        else:
            fail(f"{name} is a {master}, which the bank model does not know")
    lines.append("")

    # Inputs and measurements
    initial, edges, stop = schedule(kind, outputs, stimulus)
    period = stimulus["period"]
    clock = signal(stimulus["clock"])
    records = []
    measures = []
    lines.append("* Pad inputs")
    data_edges = {time for pin in outputs if pin != clock for _, time, _ in edges[pin]}
    for pin in outputs:
        changes = [(0.0, initial[pin])] + [(time, rising) for _, time, rising in edges[pin]]
        lines.append(f"Vc2p_{pin} c2p_{pin} 0 {pwl(changes, corner['core'], stimulus['input_ramp'])}")
        for event, time, rising in edges[pin]:
            if pin == clock:
                later = [other for _, other, same in edges[pin] if other > time and same == rising]
            else:
                later = [other for other in data_edges if other > time]
            following = min(later + [stop])
            text, record = edge_measures(pin, event, time, rising, min(following + NEXT_EDGE, stop), corner)
            measures += text
            records.append(record)
    lines.append("")

    # Rail bounce at every south position
    bounce = []
    begin = f"{stimulus['start']:.4e}"
    for name, position, _ in positions:
        if not position.startswith("s"):
            continue
        for rail in RAILS:
            for kind_name in ("max", "min"):
                measures.append(f".measure tran {kind_name}_{rail}_{position} {kind_name} v({rail}_{position}) "
                                f"from={begin} to={stop:.4e}")
                bounce.append(f"{kind_name}_{rail}_{position}")

    # Lowest and highest level that out_clk reaches once running
    swing = []
    if kind == "bank":
        for kind_name in ("min", "max"):
            measures.append(f".measure tran {kind_name}_swing_{clock} {kind_name} v(pin_{clock}) "
                            f"from={stimulus['start'] + period:.4e} to={stop:.4e}")
            swing.append(f"{kind_name}_swing_{clock}")

    # Quiet outputs through the cycles in which the others switch
    quiet = []
    if kind == "bank":
        for event in ("c", "d"):
            time = stimulus["start"] + EVENTS.index(event) * period
            for pin, kind_name in ((signal(stimulus["quiet_low"]), "max"), (signal(stimulus["quiet_high"]), "min")):
                measures.append(f".measure tran q{kind_name}_{event}_{pin} {kind_name} v(pin_{pin}) "
                                f"from={time:.4e} to={time + period:.4e}")
                quiet.append({"name": f"q{kind_name}_{event}_{pin}", "signal": pin, "event": event,
                              "held": "low" if kind_name == "max" else "high"})

    lines.append("* Measurements")
    lines += measures
    simulation = parameters["simulation"]
    lines += ["", f".tran {simulation['step']:.1e} {stop:.4e} 0 {simulation['max_step']:.1e}", ".end", ""]
    return "\n".join(lines), {"edges": records, "bounce": bounce, "quiet": quiet, "swing": swing}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--case", type=pathlib.Path, help="TOML file merged over bank.toml")
    args = parser.parse_args()

    parameters = read_parameters(args.case)
    masters = pad_masters()
    positions = ring_positions(parameters, masters)
    south = [entry for entry in positions if entry[1].startswith("s")]
    supplies = [name for name, _, _ in positions if masters[name] in SUPPLY_RAIL]
    print(f"sso_deck: {len(south)} south pads in slots {south[0][1][1:]} to {south[-1][1][1:]}, "
          f"{len(supplies)} supply pads in the model")
    for name in parameters["bank"]["omit"]:
        print(f"sso_deck: {name} left out")

    # One single and one bank deck per corner and drive
    args.out.mkdir(parents=True, exist_ok=True)
    runs = []
    for corner in parameters["run"]["corners"]:
        for drive in parameters["run"]["drives"]:
            for kind in ("single", "bank"):
                name = f"{corner}_{drive.removeprefix('sg13g2_IOPadOut')}_{kind}"
                text, expected = deck(kind, corner, drive, parameters, masters, positions)
                path = args.out / f"{name}.sp"
                path.write_text(text)
                runs.append({"name": name, "corner": corner, "drive": drive, "kind": kind,
                             "deck": path.name, "log": f"{name}.log", **expected})
                print(f"sso_deck: wrote {path}, {len(expected['edges'])} edges")
    design = {masters[name] for name, position, _ in south if masters[name].startswith("sg13g2_IOPadOut")}
    if len(design) != 1:
        fail(f"the south outputs use {len(design)} pad types, {sorted(design)}")
    manifest = {"parameters": parameters, "design_drive": design.pop(), "runs": runs}
    (args.out / "manifest.json").write_text(json.dumps(manifest, indent=1))
    print(f"sso_deck: {len(runs)} decks and manifest.json in {args.out}")


if __name__ == "__main__":
    main()
