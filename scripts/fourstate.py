#!/usr/bin/env python3
"""Four-state reset simulation of the chip RTL in Icarus Verilog."""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "sim" / "fourstate" / "berthoudpass_fourstate_tb.sv"
ALLOWED = ROOT / "sim" / "fourstate" / "unknown_allowed.txt"

FLOP_TYPES = {
    "$dff": False, "$dffe": False, "$dlatch": False,
    "$adff": True, "$adffe": True, "$sdff": True, "$sdffe": True, "$sdffce": True,
    "$aldff": True, "$aldffe": True, "$dffsr": True, "$dffsre": True, "$adlatch": True,
}
KIT_SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w*|dl\w*|s?lgcp\w*)$")


def fail(text):
    print(f"fourstate: FAIL {text}")
    sys.exit(1)


def kit_path(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    path = pathlib.Path(pdk, "ihp-sg13g2", "libs.ref", *parts)
    if not path.is_file():
        fail(f"kit file {path} not found")
    return path


def platform_path(name):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    path = pathlib.Path(flow, "platforms", "ihp-sg13g2", "lib", name)
    if not path.is_file():
        fail(f"platform file {path} not found")
    return path


def run(command, log, timeout):
    print(f"fourstate: running {command[0]}, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    if result.returncode != 0:
        print(pathlib.Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with status {result.returncode}")


# Copy the RTL and apply a patch, for the refusal case
def patched_sources(files, patch, out):
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    for name in files:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    print(f"fourstate: applying {patch} to a copy of the RTL")
    result = subprocess.run(["patch", "-p1", "-d", str(source), "-i", str(ROOT / patch)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"patch {patch} does not apply: {result.stdout}{result.stderr}")
    return [str(source / name) for name in files]


# List every register of the elaborated RTL with Yosys
def list_registers(sources, out):
    libraries = [
        platform_path("sg13g2_stdcell_typ_1p20V_25C.lib"),
        platform_path("sg13g2_io_typ_1p2V_3p3V_25C.lib"),
        platform_path("RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"),
    ]
    netlist = out / "registers.json"
    script = out / "registers.ys"
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines.append("read_slang --top berthoudpass --ignore-timing --ignore-assertions " + " ".join(sources))
    lines += ["proc", "flatten", "memory_collect", f"write_json {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], out / "yosys.log", 600)

    module = json.loads(netlist.read_text())["modules"]["berthoudpass"]
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    # name the deepest variable on each flop output
    registers = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in FLOP_TYPES:
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int) or bit not in names:
                    fail(f"flop {cell_name} drives a bit without a name")
                name, index = max(names[bit], key=lambda item: (item[0].count("."), item[0]))
                entry = registers.setdefault(name, {"width": len(module["netnames"][name]["bits"]), "bits": set(), "reset": False})
                entry["bits"].add(index)
                entry["reset"] = entry["reset"] or FLOP_TYPES[kind]
        elif KIT_SEQUENTIAL.match(kind):
            pin = "GCLK" if "lgcp" in kind else "Q"
            if pin not in cell["connections"]:
                fail(f"kit cell {cell_name} ({kind}) has no {pin} pin")
            reset = "RESET_B" in cell["connections"] or "SET_B" in cell["connections"]
            registers[f"{cell_name}.{pin}"] = {"width": 1, "bits": {0}, "reset": reset}
        elif kind == "$mem_v2":
            parameters = cell["parameters"]
            memory = parameters["MEMID"].lstrip("\\")
            offset = int(parameters["OFFSET"], 2)
            for word in range(offset, offset + int(parameters["SIZE"], 2)):
                registers[f"{memory}[{word}]"] = {"width": int(parameters["WIDTH"], 2), "bits": set(range(int(parameters["WIDTH"], 2))), "reset": False}
        elif kind.startswith("$mem"):
            fail(f"memory port {cell_name} was not collected")
    if not registers:
        fail("Yosys found no register")
    return registers


# Find variables declared as unpacked arrays, which Yosys flattens and Icarus tests word by word
def unpacked_arrays(sources):
    declaration = re.compile(r"\blogic\s*\[(\d+):0\]\s*(\w+)\s*\[\w+\]\s*[;,]")
    widths = {}
    for source in sources:
        for match in declaration.finditer(pathlib.Path(source).read_text()):
            widths[match.group(2)] = int(match.group(1)) + 1
    return widths


# Write the task that tests each register in the simulation
def write_checks(registers, sources, out):
    arrays = unpacked_arrays(sources)
    lines = ["task automatic check_all_registers();"]
    for name in sorted(registers):
        entry = registers[name]
        path = "dut." + name
        width = entry["width"]
        base = name.rsplit(".", 1)[-1]
        if base in arrays:
            if len(entry["bits"]) != width or width % arrays[base]:
                fail(f"register array {name} of {width} bits does not split into words of {arrays[base]}")
            for word in range(width // arrays[base]):
                lines.append(f'  check_register("{name}[{word}]", 1\'b{int(entry["reset"])}, (^{path}[{word}]) === 1\'bx);')
            continue
        if len(entry["bits"]) == width:
            value = f"(^{path}) === 1'bx"
        else:
            mask = sum(1 << index for index in entry["bits"])
            value = f"(^({width}'({path}) & {width}'h{mask:x})) === 1'bx"
        lines.append(f'  check_register("{name}", 1\'b{int(entry["reset"])}, {value});')
    lines.append("endtask")
    (out / "fourstate_registers.svh").write_text("\n".join(lines) + "\n")


def read_allowed():
    allowed = []
    for number, line in enumerate(ALLOWED.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            fail(f"{ALLOWED.name} line {number} has a pattern without a reason")
        expression = re.compile(".*".join(re.escape(piece) for piece in parts[0].split("*")) + "$")
        allowed.append({"pattern": parts[0], "expression": expression, "reason": parts[1], "used": 0})
    return allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    files = design["files"]
    for name in files:
        if not (ROOT / name).is_file():
            fail(f"RTL file {name} not found")
    sources = patched_sources(files, args.patch, out) if args.patch else [str(ROOT / name) for name in files]

    # list and check registers
    registers = list_registers(sources, out)
    with_reset = sum(1 for entry in registers.values() if entry["reset"])
    bits = sum(len(entry["bits"]) for entry in registers.values())
    print(f"fourstate: {len(registers)} registers ({bits} bits), {with_reset} with a reset")
    write_checks(registers, sources, out)

    # compile and run
    models = [
        kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        kit_path("sg13g2_io", "verilog", "sg13g2_io.v"),
        kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    image = out / "fourstate.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "berthoudpass_fourstate_tb", "-I", str(out)]
        + [str(model) for model in models] + sources + [str(BENCH)], out / "iverilog.log", 600)
    run(["vvp", "-n", str(image)], out / "vvp.log", 600)

    # read the simulation log
    text = (out / "vvp.log").read_text()
    print("\n".join(line for line in text.splitlines() if line.startswith("fourstate:") and "unknown register" not in line))
    if "fourstate: done" not in text:
        fail("the simulation did not finish")
    samples = re.search(r"fourstate: (\d+) output samples, (\d+) unknown ports", text)
    checked = re.search(r"fourstate: (\d+) registers checked, (\d+) unknown", text)
    if not samples or not checked:
        fail("the simulation log has no summary")
    unknown = re.findall(r"fourstate: unknown register (reset|noreset) (\S+)", text)
    expected = (out / "fourstate_registers.svh").read_text().count("check_register(")
    if int(checked.group(1)) != expected or int(checked.group(2)) != len(unknown):
        fail("the simulation checked other registers than Yosys listed")

    # judge
    allowed = read_allowed()
    errors = []
    if int(samples.group(1)) == 0:
        errors.append("no output was sampled")
    if int(samples.group(2)) != 0:
        errors.append(f"outputs unknown in {samples.group(2)} of {samples.group(1)} samples")
    allowed_count = 0
    for kind, name in unknown:
        rule = next((rule for rule in allowed if rule["expression"].match(name)), None)
        if kind == "reset":
            errors.append(f"register {name} has a reset and is unknown")
        elif rule is None:
            errors.append(f"register {name} has no reset and is unknown")
        else:
            rule["used"] += 1
            allowed_count += 1
    for rule in allowed:
        if rule["used"] == 0:
            errors.append(f"{ALLOWED.name}: pattern {rule['pattern']} matches no unknown register")
    for rule in allowed:
        print(f"fourstate: {rule['used']:4d} unknown data registers allowed by {rule['pattern']}")

    summary = [
        f"registers {len(registers)}",
        f"registers_with_reset {with_reset}",
        f"register_bits {bits}",
        f"unknown_registers {len(unknown)}",
        f"unknown_allowed {allowed_count}",
        f"output_samples {samples.group(1)}",
        f"output_unknown {samples.group(2)}",
        f"errors {len(errors)}",
    ]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    for error in errors[:40]:
        print(f"fourstate: {error}")
    if len(errors) > 40:
        print(f"fourstate: and {len(errors) - 40} more")
    if errors:
        fail(f"{len(errors)} problems")
    print(f"fourstate: PASS, every output and every register with a reset is 0 or 1 after reset ({len(unknown)} data registers unknown, all listed)")


if __name__ == "__main__":
    main()
