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

# Take the wires off nets whose guides cross an SRAM on Metal4 above its pin strips, as the routes of earlier
# rounds could, since the router cannot mend those
strip = 45 * applied.getDbUnitsPerMicron()
srams = [inst.getBBox() for inst in applied.getInsts() if inst.getMaster().isBlock()]


def crosses_sram(net):
    for guide in net.getGuides():
        if guide.getLayer().getName() != "Metal4":
            continue
        box = guide.getBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        for sram in srams:
            if sram.xMin() < x < sram.xMax() and sram.yMin() + strip < y < sram.yMax() - strip:
                return True
    return False


crossing = 0
for net in applied.getNets():
    if not net.isSpecial() and net.getWire() is not None and crosses_sram(net):
        odb.dbWire_destroy(net.getWire())
        crossing += 1
print(f"route_eco_guides: wires taken off {crossing} nets that crossed an SRAM on Metal4")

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
