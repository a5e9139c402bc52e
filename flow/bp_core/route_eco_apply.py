"""Core partition timing ECO, second session: carry the repair into the routed database

Reads the routed database (5_route.odb) and the repaired placement that
route_eco_repair.tcl wrote (5_route_eco_placed.odb), both from RESULTS_DIR.
Every cell that the repair added, removed, resized or moved, and every signal
connection that it changed, is made in the routed database; the wires of each
net that such a change touches are taken off, and the fill cells too, since
the repair placed cells where they stood. The result is 5_route_eco_applied.odb,
which route_eco_route.tcl routes. Supply pins are left to global_connect there.
At the end every cell's master, place and signal nets are compared again, and
any difference stops the session.
"""
import os
import sys

import odb

RESULTS = os.environ["RESULTS_DIR"]
FILL = set(os.environ.get("FILL_CELLS", "").split())


def fail(message):
    print(f"route_eco_apply: {message}")
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database, database.getChip().getBlock()


def signal_terms(inst):
    """Signal pins of a cell and the names of their nets"""
    terms = {}
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        net = term.getNet()
        terms[term.getMTerm().getName()] = net.getName() if net else None
    return terms


def describe(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), signal_terms(inst))


routed_db, routed = load(f"{RESULTS}/5_route.odb")
placed_db, placed = load(f"{RESULTS}/5_route_eco_placed.odb")
if not FILL:
    fail("FILL_CELLS is empty")

touched = set()
counts = dict(fill=0, removed=0, added=0, resized=0, moved=0, reconnected=0)


def strip(net):
    """Take a signal net's wires off before any of its pins changes"""
    if net is None or net.isSpecial():
        return
    touched.add(net.getName())
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())


def touch(inst):
    for term in inst.getITerms():
        strip(term.getNet())


# Fill cells go; the repair placed its cells on their sites
for inst in list(routed.getInsts()):
    if inst.getMaster().getName() in FILL:
        odb.dbInst_destroy(inst)
        counts["fill"] += 1

# Cells that the repair removed
wanted = {inst.getName(): inst for inst in placed.getInsts()}
for inst in list(routed.getInsts()):
    if inst.getName() not in wanted:
        touch(inst)
        odb.dbInst_destroy(inst)
        counts["removed"] += 1

# Cells that the repair added, resized or moved, and their connections
for name, new in wanted.items():
    master = routed_db.findMaster(new.getMaster().getName())
    if master is None:
        fail(f"no master {new.getMaster().getName()} for {name}")
    inst = routed.findInst(name)
    if inst is None:
        inst = odb.dbInst_create(routed, master, name)
        counts["added"] += 1
    elif inst.getMaster().getName() != master.getName():
        touch(inst)
        if not inst.swapMaster(master):
            fail(f"{name} cannot take master {master.getName()}")
        counts["resized"] += 1
    x, y = new.getLocation()
    if tuple(inst.getLocation()) != (x, y) or inst.getOrient() != new.getOrient():
        touch(inst)
        if inst.getPlacementStatus() in ("LOCKED", "FIRM", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()} in the routed database and moved in the repair")
        inst.setOrient(new.getOrient())
        inst.setLocation(x, y)
        counts["moved"] += 1
    inst.setPlacementStatus(new.getPlacementStatus())
    for pin, net_name in signal_terms(new).items():
        term = inst.findITerm(pin)
        if term is None:
            fail(f"{name} has no pin {pin}")
        current = term.getNet()
        if (current.getName() if current else None) == net_name:
            continue
        if current:
            strip(current)
            term.disconnect()
        if net_name is not None:
            net = routed.findNet(net_name)
            if net is None:
                net = odb.dbNet_create(routed, net_name)
                net.setSigType(placed.findNet(net_name).getSigType())
            strip(net)
            term.connect(net)
        counts["reconnected"] += 1

# Ports whose net the repair changed
for port in placed.getBTerms():
    term = routed.findBTerm(port.getName())
    net_name = port.getNet().getName() if port.getNet() else None
    current = term.getNet()
    if (current.getName() if current else None) != net_name:
        if current:
            strip(current)
            term.disconnect()
        if net_name is not None:
            net = routed.findNet(net_name) or odb.dbNet_create(routed, net_name)
            strip(net)
            term.connect(net)
        counts["reconnected"] += 1

# Nets that the last detailed route left in violation, when ROUTE_ECO_RIP_REPORT names its report: their wires
# go too, so that they are routed again on the guides of the whole-design global route
ripped = 0
rip_report = os.environ.get("ROUTE_ECO_RIP_REPORT", "")
if rip_report:
    if not os.path.isfile(rip_report):
        fail(f"no routing report {rip_report}")
    names = set()
    violations = 0
    with open(rip_report) as report:
        for line in report:
            if line.startswith("violation type:"):
                violations += 1
            elif line.strip().startswith("srcs:"):
                names.update(src[4:] for src in line.split()[1:] if src.startswith("net:"))
    if violations == 0 and os.environ.get("ROUTE_ECO_REPAIR", "1") == "0":
        fail(f"{rip_report} lists no violation, and this round has nothing else to do")
    for name in sorted(names):
        # The router writes a name's brackets escaped; the database may hold it either way
        net = routed.findNet(name) or routed.findNet(name.replace("\\", ""))
        if net is None:
            fail(f"{rip_report} names net {name}, which the database does not hold")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            ripped += 1
        strip(net)
    print(f"route_eco_apply: {violations} violations in {rip_report}, wires taken off {ripped} of their signal nets")

# Nets left without a pin go
empty = 0
for net in list(routed.getNets()):
    if net.isSpecial():
        continue
    if not net.getITerms() and not net.getBTerms():
        touched.discard(net.getName())
        odb.dbNet_destroy(net)
        empty += 1

# Compare every cell again
mismatched = [name for name, new in wanted.items()
              if routed.findInst(name) is None or describe(routed.findInst(name)) != describe(new)]
extra = [inst.getName() for inst in routed.getInsts() if inst.getName() not in wanted]
if mismatched or extra:
    fail(f"{len(mismatched)} cells differ from the repair ({mismatched[:5]}), {len(extra)} cells it does not hold ({extra[:5]})")

print("route_eco_apply: " + ", ".join(f"{value} {key}" for key, value in counts.items())
      + f", {empty} empty nets removed, wires taken off {len(touched)} touched nets")
odb.write_db(routed_db, f"{RESULTS}/5_route_eco_applied.odb")
print(f"route_eco_apply: wrote {RESULTS}/5_route_eco_applied.odb")
