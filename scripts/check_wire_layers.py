#!/usr/bin/env python3
"""Routed signal layers: no routed wire or via of a signal net reaches above a layer.

Run as: openroad -python -exit scripts/check_wire_layers.py DATABASE MAX_LAYER

It reads the routed wires (dbWire) of every net that is not a supply net, decodes
each path segment and via, and counts the shapes on a routing layer above
MAX_LAYER, a via counting at its top layer. Metal1 is not judged: the router
reaches the cells' Metal1 pins through it. Port pins are not wires, so a chip port whose pin is its bond pad's top
metal is not counted. It prints one line a layer and ends with PASS or FAIL; a
database without routed wires, or a layer name that the technology lacks, fails.
"""
import sys

import odb


def main():
    if len(sys.argv) != 3:
        print("usage: check_wire_layers.py DATABASE MAX_LAYER")
        sys.exit(2)
    database, max_name = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()

    # Routing levels of the range
    levels = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            levels[layer.getName()] = layer.getRoutingLevel()
    if max_name not in levels:
        print(f"FAIL wire_layers: {max_name} is not a routing layer of the technology")
        sys.exit(1)
    high = levels[max_name]

    shapes = {}
    outside = {}
    routed_nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed_nets += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is None:
                continue
            name = layer.getName()
            shapes[name] = shapes.get(name, 0) + 1
            level = layer.getRoutingLevel()
            if layer.getType() == "ROUTING" and level > high:
                outside.setdefault(name, []).append(net.getName())
            if opcode == odb.dbWireDecoder.VIA or opcode == odb.dbWireDecoder.TECH_VIA:
                # A via joins the layer above: count that end too
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                top = via.getTopLayer()
                if top is not None and top.getType() == "ROUTING" and top.getRoutingLevel() > high:
                    outside.setdefault(top.getName(), []).append(net.getName())

    if routed_nets == 0:
        print(f"FAIL wire_layers: {database} has no routed signal wires")
        sys.exit(1)
    for name in sorted(shapes, key=lambda key: levels.get(key, 0)):
        print(f"{name}: {shapes[name]} wire elements")
    if outside:
        for name, nets in sorted(outside.items()):
            print(f"above {max_name} on {name}: {len(nets)} elements, nets {', '.join(sorted(set(nets))[:5])}")
        print(f"FAIL wire_layers: {sum(len(nets) for nets in outside.values())} wire elements of {routed_nets} routed nets "
              f"above {max_name}")
        sys.exit(1)
    print(f"PASS wire_layers: {routed_nets} routed signal nets, no wire or via above {max_name}")


main()
