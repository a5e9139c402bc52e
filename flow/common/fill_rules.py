"""Write a run-time copy of the platform's metal fill rules with some layers left out.

Usage: fill_rules.py PLATFORM_FILL_JSON OUT_JSON LAYER [LAYER ...]

Each named layer must be in the platform's rules, and at least one layer must be left.
"""
import json
import sys


def main(argv):
    if len(argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, out, dropped = argv[1], argv[2], argv[3:]
    with open(source) as handle:
        rules = json.load(handle)
    layers = rules.get("layers")
    if not isinstance(layers, dict) or not layers:
        print(f"fill_rules: {source} has no layers", file=sys.stderr)
        return 1
    for name in dropped:
        if name not in layers:
            print(f"fill_rules: {source} has no layer {name}", file=sys.stderr)
            return 1
        del layers[name]
    if not layers:
        print("fill_rules: no layer left to fill", file=sys.stderr)
        return 1
    with open(out, "w") as handle:
        json.dump(rules, handle, indent=2)
    print(f"fill_rules: fill on {' '.join(layers)}; left out {' '.join(dropped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
