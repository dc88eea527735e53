import os
import re

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]

tech = Tech()
design = Design(tech)
design.evalTclString("set_thread_count $::env(NUM_CORES)")
design.readDb(f"{results}/6_0_eco_hold.odb")
block = design.getBlock()
design.evalTclString(f"write_def {results}/6_0_eco_hold.def")

# NETS TO ROUTE AND THEIR AREAS
# A detailed route of the whole block passed 9.8 GB within a minute on
# route_j's database (its full route peaked at 31.9 GB).
# The nets without wires are therefore routed in a cut-out copy: every
# other net near them keeps its wires as special wiring, off its pins,
# which the router only avoids, and cells and nets farther away are left
# out. Their routes then replace the unrouted entries in the whole block's
# DEF. The router's memory still grows over its first pass with the cut-out's
# size: 10 um around the pins on 4 threads passed 9.7 GB near the pass's
# end, 5 um on 2 threads peaked at 8.4 GB.
dbu = block.getDbUnitsPerMicron()
margin = int(float(os.environ["ECO_PATCH_MARGIN"]) * dbu)


def signal(net):
    return net.getSigType() in ("SIGNAL", "CLOCK") and not net.isSpecial()


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


open_nets = [
    net for net in block.getNets()
    if signal(net) and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1
]
areas = {}
for net in open_nets:
    boxes = [box_of(iterm.getBBox()) for iterm in net.getITerms()]
    boxes += [box_of(bterm.getBBox()) for bterm in net.getBTerms()]
    areas[net.getName()] = (
        min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
        max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin,
    )
print(f"eco_patch: {len(open_nets)} nets to route, {margin / dbu:.1f} um around their pins")


def near(box):
    return any(overlaps(box, area) for area in areas.values())


# CUT-OUT
# The wire's shapes, as (layer, rectangle) and (via, origin), and their box
def wire_shapes(wire):
    found = []
    low_x = low_y = 1 << 62
    high_x = high_y = -(1 << 62)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            rect = item.getBox()
            low_x, low_y = min(low_x, rect.xMin()), min(low_y, rect.yMin())
            high_x, high_y = max(high_x, rect.xMax()), max(high_y, rect.yMax())
            if item.isVia():
                found.append((item.getTechVia() or item.getVia(), item.getViaXY()))
            else:
                found.append((item.getTechLayer(), box_of(rect)))
    return found, (low_x, low_y, high_x, high_y)


held = 0
for net in list(block.getNets()):
    if not signal(net) or net.getName() in areas:
        continue
    wire = net.getWire()
    if wire is None:
        odb.dbNet.destroy(net)
        continue
    shapes, box = wire_shapes(wire)
    if not near(box):
        odb.dbNet.destroy(net)
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    for owner, place in shapes:
        if len(place) == 2:
            odb.dbSBox.create(special, owner, place[0], place[1], "NONE")
        else:
            odb.dbSBox.create(special, owner, *place, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    for bterm in list(net.getBTerms()):
        odb.dbBTerm.destroy(bterm)
    held += 1

kept = 0
for inst in list(block.getInsts()):
    if near(box_of(inst.getBBox())):
        kept += 1
    else:
        odb.dbInst.destroy(inst)
print(f"eco_patch: {held} nets kept as special wiring, {kept} cells kept")

# ROUTING
design.evalTclString("source $::env(FASTROUTE_TCL)")
design.evalTclString(f"global_route -verbose -congestion_report_file {reports}/6_0_eco_patch_congestion.rpt")
design.evalTclString(
    f"detailed_route -output_drc {reports}/6_0_eco_patch_drc.rpt -output_maze {results}/6_0_eco_patch_maze.log "
    f"-droute_end_iter {os.environ['DETAILED_ROUTE_END_ITERATION']} -verbose 1"
)

drc_report = f"{reports}/6_0_eco_patch_drc.rpt"
violations = 0
if os.path.exists(drc_report):
    with open(drc_report) as text:
        violations = sum(1 for line in text if line.startswith("violation type"))
if violations:
    raise SystemExit(f"eco_patch: {violations} routing violations remain")

# Every route must stay inside its own area, where the cut-out holds all
# of the block's shapes.
for net in open_nets:
    wire = net.getWire()
    if wire is None:
        raise SystemExit(f"eco_patch: {net.getName()} has no route")
    box = wire_shapes(wire)[1]
    area = areas[net.getName()]
    if box[0] < area[0] or box[1] < area[1] or box[2] > area[2] or box[3] > area[3]:
        raise SystemExit(f"eco_patch: the route of {net.getName()} leaves its area")
design.evalTclString(f"write_def {results}/6_0_eco_patch.def")

# SPLICE
def entries(path):
    found = {}
    with open(path) as text:
        inside = False
        name = None
        for line in text:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                start = re.match(r"    - (\S+) ", line)
                if start:
                    name = start.group(1)
                    found[name] = []
                if name is not None:
                    found[name].append(line)
                    if line.rstrip().endswith(";"):
                        name = None
    return found


routed = entries(f"{results}/6_0_eco_patch.def")
names = {net.getName() for net in open_nets}
with open(f"{results}/6_0_eco_hold.def") as source, open(f"{results}/6_0_eco_routed.def", "w") as target:
    inside = False
    skipping = False
    for line in source:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and not skipping:
            start = re.match(r"    - (\S+) ", line)
            if start and start.group(1) in names:
                target.writelines(routed[start.group(1)])
                skipping = not line.rstrip().endswith(";")
                continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        target.write(line)
print(f"eco_patch: {len(names)} routes spliced into 6_0_eco_routed.def")
