"""Move a net's driver in a SPEF file to a buffer put beside it

Run as: python3 spef_driver.py IN.spef OUT.spef REQUESTS

Each line of REQUESTS holds four words: a net, its former driver pin, the new
driver pin and the new driver's cell, with pins named as the timer names them
(instance/PIN). The route ECO's extracted repair (extracted_fix.tcl) puts a
buffer beside a weak driver of a long net: the buffer's output takes over the
net and its routed wire, and the former driver drives a new short net to the
buffer's input. In the net's section of the SPEF the former driver's pin is
renamed to the buffer's output, in its connection, capacitance and resistance
lines, so that the timer reads the net's extracted wire from the buffer on.
Every request must find its net, and the former driver in that net's section,
or nothing is written.
"""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_/])", r"\\\1", name)


def main(source, target, requests_path):
    requests = {}
    with open(requests_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                sys.exit(f"spef_driver: {requests_path}:{number}: four words expected, not {len(words)}")
            net, old, new, cell = words
            if net in requests:
                sys.exit(f"spef_driver: net {net} requested twice")
            requests[net] = (old, new, cell)
    with open(source) as stream:
        lines = stream.read().split("\n")

    # Header: the delimiter between an instance and its pin, and the name map
    delimiter = ":"
    names = {}
    index = 0
    in_map = False
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        line = lines[index]
        if line.startswith("*DELIMITER"):
            delimiter = line.split()[1]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and re.match(r"^\*[0-9]+\s", line):
            key, name = line.split(None, 1)
            names[key] = unescape(name.strip())
        elif in_map and line.startswith("*"):
            in_map = False
        index += 1

    def pin_name(token):
        """An instance pin's token (*N:PIN or NAME:PIN) as the timer names the pin"""
        key, _, port = token.rpartition(delimiter)
        return f"{names.get(key, unescape(key))}/{port}"

    def new_token(pin):
        instance, _, port = pin.rpartition("/")
        return f"{escape(instance)}{delimiter}{port}"

    found = set()
    section_net = None
    section_request = None
    renamed = 0
    for index in range(index, len(lines)):
        line = lines[index]
        if line.startswith("*D_NET"):
            key = line.split()[1]
            section_net = names.get(key, unescape(key))
            section_request = requests.get(section_net)
            if section_request is not None:
                found.add(section_net)
                old_token = None
                seen = 0
            continue
        if section_request is None:
            continue
        if line.startswith("*END"):
            if seen == 0:
                sys.exit(f"spef_driver: net {section_net} has no pin {section_request[0]} in its connections")
            section_request = None
            continue
        words = line.split()
        if old_token is None and words and words[0] == "*I" and pin_name(words[1]) == section_request[0]:
            old_token = words[1]
        if old_token is None or old_token not in words:
            continue
        seen += 1
        if words[0] == "*I":
            # *I PIN DIRECTION [*C X Y] [*L CAP] [*D CELL]
            words[1] = new_token(section_request[1])
            if "*D" in words:
                words[words.index("*D") + 1] = section_request[2]
        else:
            words = [new_token(section_request[1]) if word == old_token else word for word in words]
        lines[index] = " ".join(words)
        renamed += 1

    missing = sorted(set(requests) - found)
    if missing:
        sys.exit(f"spef_driver: {len(missing)} requested nets not in {source}: {' '.join(missing[:5])}")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    print(f"spef_driver: {len(requests)} nets given a new driver, {renamed} lines changed, wrote {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_driver.py IN.spef OUT.spef REQUESTS")
    main(*sys.argv[1:])
