#!/usr/bin/env python3
"""Scan shift simulation of the placed chip top and bp_core netlists in Verilator."""
import argparse
import hashlib
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "sim" / "scan" / "berthoudpass_scan_tb.sv"
MODELS = [ROOT / "sim" / "scan" / name for name in ("sg13g2_slgcp_1.v", "sg13g2_IOPadIn.v", "sg13g2_IOPadOut16mA.v")]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT"}
SYNCHRONIZER = re.compile(r"u_stage_[12]$|sync")
LANE_RESET = re.compile(r"(^|/)(lane_reset\[|lane_reset_r\[|cfg_lane_reset\[|control\[)")
SAMPLE = 0.95
DRIVE = 0.25


def fail(text):
    print(f"scan_sim: FAIL {text}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    print(f"scan_sim: running {command[0]}, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env=env)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    if result.returncode != 0:
        print(pathlib.Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with status {result.returncode}")


# Netlist reading

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxzXZ]+)|(\[\d+:\d+\])|([{}(),.;=])")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            fail(f"netlist text not understood near: {text[position:match.start()][:60]}")
        position = match.end()
        if match.group(1) is not None:
            yield "name", match.group(1)
        elif match.group(2) is not None:
            yield "name", match.group(2)
        elif match.group(3) is not None:
            yield "const", match.group(3)
        elif match.group(4) is not None:
            yield "range", match.group(4)
        else:
            yield "punct", match.group(5)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.driver = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = []
        current = []
        for token in tokens(body + " "):
            if token == ("punct", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        module = Module(statements[0][0][1])
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0][1]
            if head in ("input", "output", "inout"):
                width = 1
                if statement[1][0] == "range":
                    high, low = map(int, statement[1][1][1:-1].split(":"))
                    width = high - low + 1
                    names = [value for kind, value in statement[2:] if kind == "name"]
                else:
                    names = [value for kind, value in statement[1:] if kind == "name"]
                for name in names:
                    module.ports[name] = (head, width)
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[1][1], statement[3][1]
                module.alias[left] = right
            else:
                module.instances[statement[1][1]] = (head, parse_pins(statement[2:], module.name))
        for inst, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or (cell == "bp_core" and pin.startswith(("scan_out", "pair_", "sts_"))):
                    for index, net in enumerate(nets):
                        if net is not None:
                            module.driver[net] = (inst, pin, len(nets) - 1 - index)
        modules[module.name] = module
    return modules


def parse_pins(items, module):
    pins = {}
    position = 0
    while position < len(items):
        if items[position] == ("punct", "."):
            pin = items[position + 1][1]
            position += 3
            nets = []
            depth = 0
            while True:
                kind, value = items[position]
                position += 1
                if value == "{":
                    depth += 1
                elif value == "}":
                    depth -= 1
                elif value == ")" and depth == 0:
                    break
                elif kind == "name":
                    nets.append(value)
                elif kind == "const":
                    nets.append(None)
            pins[pin] = nets
        else:
            position += 1
    return pins


# Chain walk

class Design:
    def __init__(self, top, core):
        self.top = top
        self.core = core
        self.core_inst = next((name for name, (cell, _) in top.instances.items() if cell == "bp_core"), None)
        if self.core_inst is None:
            fail("the top netlist has no bp_core instance")

    def module(self, level):
        return self.top if level == "top" else self.core

    def pin_net(self, level, inst, pin, bit=0):
        nets = self.module(level).instances[inst][1].get(pin)
        if not nets:
            return None
        return self.module(level).net(nets[len(nets) - 1 - bit])

    def clock_sense(self, level, net):
        """Follow a clock net back to the core_clk pad; True when it is in phase."""
        sense = True
        for _ in range(200):
            module = self.module(level)
            net = module.net(net)
            if level == "core" and net == "core_clk":
                level, net = "top", self.pin_net("top", self.core_inst, "core_clk")
                continue
            if net not in module.driver:
                fail(f"clock net {net} in {level} has no driver")
            inst, pin, _ = module.driver[net]
            cell = module.instances[inst][0]
            if cell == "sg13g2_IOPadIn":
                if inst != "u_pad_core_clk":
                    fail(f"a shift clock comes from pad {inst}")
                return sense
            if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_dlygate"):
                net = self.pin_net(level, inst, "A")
            elif cell.startswith("sg13g2_inv"):
                sense = not sense
                net = self.pin_net(level, inst, "A")
            elif cell.startswith("sg13g2_mux2"):
                net = self.pin_net(level, inst, "A1" if self.test_mode_level(level, self.pin_net(level, inst, "S")) else "A0")
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                net = self.pin_net(level, inst, "CLK")
            else:
                fail(f"clock passes through {inst} ({cell}) in {level}")
        fail("clock trace does not end")

    def test_mode_level(self, level, net):
        """Value of a mux select in shift mode, traced to the test_mode pad."""
        value = True
        for _ in range(50):
            module = self.module(level)
            net = module.net(net)
            if level == "core" and net == "test_mode":
                level, net = "top", self.pin_net("top", self.core_inst, "test_mode")
                continue
            inst, pin, _ = module.driver.get(net, (None, None, None))
            if inst is None:
                fail(f"mux select {net} has no driver")
            cell = module.instances[inst][0]
            if inst == "u_pad_test_mode":
                return value
            if cell.startswith("sg13g2_buf"):
                net = self.pin_net(level, inst, "A")
            elif cell.startswith("sg13g2_inv"):
                value = not value
                net = self.pin_net(level, inst, "A")
            else:
                fail(f"clock mux select comes from {inst} ({cell}), not test_mode")
        fail("mux select trace does not end")

    def walk(self, chain):
        """Walk chain k back from its scan_out pad to its scan_in pad."""
        pad = next((name for name, (cell, pins) in self.top.instances.items()
                    if cell.startswith("sg13g2_IOPadOut") and pins.get("pad") == [f"scan_out[{chain}]"]), None)
        if pad is None:
            fail(f"no output pad drives scan_out[{chain}]")
        level, net = "top", self.pin_net("top", pad, "c2p")
        elements = []
        inverted = False
        for _ in range(100000):
            module = self.module(level)
            net = module.net(net)
            if level == "core" and net.startswith("scan_in["):
                if net != f"scan_in[{chain}]":
                    fail(f"chain {chain} enters bp_core on {net}")
                level, net = "top", self.pin_net("top", self.core_inst, "scan_in", chain)
                elements.append(("core_in", "top", self.core_inst))
                continue
            if net not in module.driver:
                fail(f"chain {chain} is open at net {net} in {level} after {len(elements)} elements")
            inst, pin, bit = module.driver[net]
            cell = module.instances[inst][0]
            if cell == "bp_core":
                if pin != "scan_out" or bit != chain:
                    fail(f"chain {chain} leaves bp_core on {pin}[{bit}]")
                level, net = "core", f"scan_out[{chain}]"
                elements.append(("core_out", "top", inst))
            elif cell.startswith("sg13g2_sdf"):
                elements.append(("flop", level, inst))
                net = self.pin_net(level, inst, "SCD")
            elif cell.startswith("sg13g2_dllrq") or cell.startswith("sg13g2_dlhq"):
                elements.append(("latch", level, inst))
                net = self.pin_net(level, inst, "D")
            elif cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_dlygate"):
                net = self.pin_net(level, inst, "A")
            elif cell.startswith("sg13g2_inv"):
                inverted = not inverted
                net = self.pin_net(level, inst, "A")
            elif cell == "sg13g2_IOPadIn":
                if inst != f"u_pad_scan_in_{chain}":
                    fail(f"chain {chain} starts at pad {inst}")
                elements.reverse()
                return elements, inverted
            else:
                fail(f"chain {chain} passes through {inst} ({cell}) in {level}")
            if net is None:
                fail(f"chain {chain} is tied off at {inst}")
        fail(f"chain {chain} does not end")

    def delay(self, elements):
        """Cycles from a bit at scan_in to the same bit sampled at scan_out."""
        time = DRIVE
        for kind, level, inst in elements:
            if kind == "flop":
                rising = self.clock_sense(level, self.pin_net(level, inst, "CLK"))
                edge = 0.0 if rising else 0.5
                time = math.floor(time - edge) + 1 + edge
            elif kind == "latch":
                gate = "GATE_N" if "GATE_N" in self.module(level).instances[inst][1] else "GATE"
                in_phase = self.clock_sense(level, self.pin_net(level, inst, gate))
                open_low = gate == "GATE_N"
                # half-cycle window in which the latch is transparent
                start = 0.5 if in_phase == open_low else 0.0
                phase = (time - start) % 1.0
                if phase >= 0.5:
                    time += 1.0 - phase
        return math.ceil(time - SAMPLE)


def build_model(build, sources, threads, out):
    run(["verilator", "--binary", "--timing", "-j", str(threads), "--Mdir", str(build), "--top-module",
         "berthoudpass_scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
         "-O1", "--x-assign", "0", "--x-initial", "0"] + [str(source) for source in sources],
        out / "verilator.log", 3600)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--core-db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="bad input: an expectation or netlist change that must fail")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    case = json.loads((ROOT / args.case).read_text()) if args.case else {}
    if case:
        print(f"scan_sim: bad input {args.case}: {case['reason']}")

    # copy the placed databases, which other runs may rewrite
    netlists = {}
    for level, source in (("top", args.top_db), ("core", args.core_db)):
        source = ROOT / source
        if not source.is_file():
            fail(f"placed database {source} not found")
        copy = out / f"{level}.odb"
        shutil.copy2(source, copy)
        netlists[level] = out / f"{level}.v"
        env = dict(os.environ, NETLIST_DB=str(copy), NETLIST_OUT=str(netlists[level]))
        run(["openroad", "-exit", "-no_init", str(ROOT / "scripts" / "write_netlist.tcl")], out / f"netlist_{level}.log",
            600, env)

    top_modules = read_netlist(netlists["top"])
    core_modules = read_netlist(netlists["core"])
    if "berthoudpass" not in top_modules or "bp_core" not in core_modules:
        fail("netlists lack module berthoudpass or bp_core")
    design = Design(top_modules["berthoudpass"], core_modules["bp_core"])

    # walk every chain and work out its length
    chains = []
    on_chain = set()
    for chain in range(4):
        elements, inverted = design.walk(chain)
        flops = [(level, inst) for kind, level, inst in elements if kind == "flop"]
        latches = [(level, inst) for kind, level, inst in elements if kind == "latch"]
        order = [kind for kind, _, _ in elements if kind in ("core_in", "core_out")]
        if order != ["core_in", "core_out"]:
            fail(f"chain {chain} does not pass through bp_core once")
        top_flops = sum(1 for level, _ in flops if level == "top")
        core_flops = len(flops) - top_flops
        length = design.delay(elements) + case.get("length_offset", {}).get(str(chain), 0)
        last = flops[-1][1] if flops else ""
        if re.search(r"u_stage_1$", last):
            fail(f"chain {chain} ends on a synchronizer's first stage {last}")
        chains.append({"chain": chain, "elements": elements, "flops": flops, "inverted": inverted, "length": length})
        on_chain.update(flops)
        print(f"scan_sim: chain {chain}: {top_flops} top flip-flops, {len(latches)} lock-up latches, "
              f"{core_flops} bp_core flip-flops, {length} shift cycles{', inverted' if inverted else ''}")

    all_flops = {(level, inst) for level, module in (("top", design.top), ("core", design.core))
                 for inst, (cell, _) in module.instances.items() if cell.startswith("sg13g2_sdf")}
    stray = sorted(all_flops - on_chain)
    if stray:
        fail(f"{len(stray)} scan flip-flops on no chain, for example {stray[0][1]} in {stray[0][0]}")
    plain = [inst for module in (design.top, design.core) for inst, (cell, _) in module.instances.items()
             if re.match(r"sg13g2_df", cell)]
    if plain:
        fail(f"{len(plain)} flip-flops without scan, for example {plain[0]}")
    synchronizers = sorted(inst for level, inst in on_chain if SYNCHRONIZER.search(inst))
    lane_resets = sorted(inst for level, inst in on_chain if LANE_RESET.search(inst))
    if not synchronizers or len(lane_resets) < 4:
        fail(f"found {len(synchronizers)} synchronizer stages and {len(lane_resets)} lane reset bits on the chains")
    print(f"scan_sim: {len(all_flops)} scan flip-flops, all on the four chains, among them "
          f"{len(synchronizers)} synchronizer stages and {len(lane_resets)} lane reset bits")

    # cut a chain in the simulated netlist only, so that the walk above keeps the intact expectation
    if "cut" in case:
        chain, index = case["cut"]["chain"], case["cut"]["flop"]
        level, inst = chains[chain]["flops"][index]
        text = netlists[level].read_text()
        pattern = re.compile(r"(\\?" + re.escape(inst) + r"\s*\((?:[^;]*?))\.SCD\([^)]*\)", re.S)
        text, count = pattern.subn(r"\1.SCD(1'b0)", text, count=1)
        if count != 1:
            fail(f"could not cut chain {chain} at {inst}")
        netlists[level].write_text(text)
        print(f"scan_sim: scan input of {inst} tied low in the simulated {level} netlist")

    # cell models and stubs
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME must be set")
    library = pathlib.Path(flow, "platforms", "ihp-sg13g2", "lib")
    script = out / "cells.ys"
    script.write_text(
        f"read_liberty -ignore_miss_func {library / 'sg13g2_stdcell_typ_1p20V_25C.lib'}\n"
        f"write_verilog -noattr {out / 'cells.v'}\n"
        "design -reset\n"
        f"read_liberty -lib {library / 'RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib'}\n"
        f"write_verilog -noattr -blackboxes {out / 'sram_stub.v'}\n")
    run(["yosys", "-q", "-s", str(script)], out / "cells.log", 600)
    cells = (out / "cells.v").read_text()
    if "module sg13g2_slgcp_1" in cells:
        fail("Yosys now models sg13g2_slgcp_1 itself: drop the written model")

    # give cells without a function (supply pads, corners, fillers, bond pads) empty modules
    modeled = set(re.findall(r"^module (\w+)", cells + (out / "sram_stub.v").read_text(), re.M))
    modeled.update(model.stem for model in MODELS)
    stubs = []
    for cell in sorted({cell for module in (design.top, design.core) for cell, _ in module.instances.values()} - modeled - {"bp_core"}):
        pins = {pin for module in (design.top, design.core) for kind, connections in module.instances.values()
                if kind == cell for pin in connections}
        if pins - {"pad"}:
            fail(f"cell {cell} has no model and drives {sorted(pins)}")
        stubs.append(f"module {cell} ({'input pad' if pins else ''});\nendmodule\n")
    (out / "stubs.v").write_text("\n".join(stubs))
    print(f"scan_sim: {len(stubs)} cells without logic get empty modules")

    # build, or reuse a build of the same sources, and run
    cycles = max(chain["length"] for chain in chains) + 600
    sources = [out / "cells.v", *MODELS, out / "sram_stub.v", out / "stubs.v", netlists["core"], netlists["top"], BENCH]
    digest = hashlib.sha256(b"".join(pathlib.Path(source).read_bytes() for source in sources)).hexdigest()[:16]
    build = out.parent / "scan_models" / digest
    if (build / "Vberthoudpass_scan_tb").is_file():
        print(f"scan_sim: reusing the simulation model in {build}")
    else:
        if build.exists():
            shutil.rmtree(build)
        build.mkdir(parents=True)
        build_model(build, sources, args.threads, out)
    run([str(build / "Vberthoudpass_scan_tb"), f"+cycles={cycles}"], out / "simulation.log", 1200)

    # compare each chain's output with its input
    text = (out / "simulation.log").read_text()
    print("\n".join(line for line in text.splitlines() if line.startswith("scan:")))
    if "scan: done" not in text:
        fail("the simulation did not finish")
    rows = re.findall(r"^scan (\d+) ([01]{4}) ([01]{4})$", text, re.M)
    if len(rows) != cycles:
        fail(f"{len(rows)} cycles in the simulation log, {cycles} expected")
    errors = []
    summary = []
    for entry in chains:
        chain = entry["chain"]
        given = [int(row[1][3 - chain]) for row in rows]
        seen = [int(row[2][3 - chain]) ^ int(entry["inverted"]) for row in rows]
        ones = sum(given)
        found = next((shift for shift in range(0, cycles - 256)
                      if all(seen[cycle] == given[cycle - shift] for cycle in range(shift, cycles))), None)
        length = entry["length"]
        mismatches = sum(1 for cycle in range(length, cycles) if seen[cycle] != given[cycle - length])
        print(f"scan_sim: chain {chain}: expected {length} cycles, measured {found}, "
              f"{mismatches} of {cycles - length} bits differ at the expected length, {ones} ones shifted in")
        summary.append(f"chain{chain} flops {len(entry['flops'])} expected {length} measured {found} mismatches {mismatches}")
        if found is None:
            errors.append(f"chain {chain} shifts no delayed copy of its input")
        elif found != length:
            errors.append(f"chain {chain} measures {found} cycles, {length} expected")
        if mismatches:
            errors.append(f"chain {chain} loses or changes {mismatches} bits")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    for error in errors:
        print(f"scan_sim: {error}")
    if errors:
        fail(f"{len(errors)} problems")
    print("scan_sim: PASS, every chain shifts its pattern intact with the expected length")


if __name__ == "__main__":
    main()
