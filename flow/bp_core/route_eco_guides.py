"""Core partition timing ECO: give the changed nets the guides of the whole-design global route

Reads 5_route_eco_applied.odb, whose changed nets have no wires, and 5_route_eco_guides.odb, which
route_eco_guides.tcl routed globally with no wires in place, and writes the first back with each changed
net's guides taken from the second. Nets that keep their wires keep their guides.
"""
import os
import sys

import odb

RESULTS = os.environ["RESULTS_DIR"]


def fail(message):
    print(f"route_eco_guides: {message}")
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database, database.getChip().getBlock()


applied_db, applied = load(f"{RESULTS}/5_route_eco_applied.odb")
guides_db, guided = load(f"{RESULTS}/5_route_eco_guides.odb")
tech = applied_db.getTech()

# Copy the guides of every signal net without wires
changed = 0
copied = 0
for net in applied.getNets():
    if net.isSpecial() or net.getWire() is not None:
        continue
    source = guided.findNet(net.getName())
    if source is None:
        fail(f"net {net.getName()} is missing from the global route")
    guides = list(source.getGuides())
    if not guides and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1:
        fail(f"net {net.getName()} has no guides in the global route")
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    for guide in guides:
        layer = tech.findLayer(guide.getLayer().getName())
        via_layer = guide.getViaLayer()
        via_layer = tech.findLayer(via_layer.getName()) if via_layer is not None else None
        copy = odb.dbGuide.create(net, layer, via_layer, guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
        copied += 1
    changed += 1

if changed == 0:
    fail("no net without wires, so nothing was changed")
odb.write_db(applied_db, f"{RESULTS}/5_route_eco_applied.odb")
print(f"route_eco_guides: {copied} guides given to {changed} changed nets")
