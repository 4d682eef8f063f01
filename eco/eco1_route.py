# ECO 1, routing: the changed nets are routed in a scratch session that holds
# every other net, and their wiring is copied into the patched database
# (doc/plan.rst, ECO 1, Flow). Exit 3 asks for another round.
import os
import re
import sys

import odb
import openroad

eco = os.environ["ECO_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
threads = int(os.environ.get("THREADS", "8"))
report = open(f"{eco}/reports/route.txt", "w")


def log(text):
    print(text)
    report.write(text + "\n")
    report.flush()


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def def_patches(path):
    """Each net's patches (RECT) in a DEF's NETS section, in the order written."""
    patches = {}
    name = None
    in_nets = False
    pattern = re.compile(r"(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
            for match in pattern.finditer(line):
                layer, *numbers = match.groups()
                patches.setdefault(name, []).append((layer, *map(int, numbers)))
    return patches


def parse_markers(path):
    """Each marker of a router report: its layer, box (um), nets, and whether
    an obstruction is among its sources."""
    found = []
    nets = []
    against_obstruction = False
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("violation type:"):
            nets = []
            against_obstruction = False
        elif stripped.startswith("srcs:"):
            nets = sorted({item[4:] for item in stripped.split()[1:] if item.startswith("net:")})
            against_obstruction = "obstruction:" in stripped
        elif stripped.startswith("bbox ="):
            match = re.match(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)", stripped)
            if match is None:
                sys.exit(f"eco1 route: marker line not understood: {stripped}")
            found.append((match.group(5), tuple(float(value) for value in match.groups()[:4]), nets,
                          against_obstruction))
    return found


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def obstruction_box(box):
    """A marker's box grown by a nanometre on each side, so that a marker of no
    width still blocks."""
    return (box[0] - 0.001, box[1] - 0.001, box[2] + 0.001, box[3] + 0.001)


def wire_shapes(wire):
    """Each segment and via of a wire, with the path point it stands on."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape, shape.point


def pin_places(net):
    """Where a net's pins are: a pin counts by its cell's master, place and orientation."""
    places = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        places.append((inst.getMaster().getName(), iterm.getMTerm().getName(),
                       tuple(inst.getLocation()), inst.getOrient()))
    for bterm in net.getBTerms():
        places.append(("port", bterm.getName()))
    return sorted(places, key=str)


# CHANGED NETS
# A net is rerouted when its pins differ from the start's. The added register
# stands where the removed one stood, so its clock, scan enable and scan in
# nets keep their wires.
_, start_block = load(os.environ["START_ODB"])
patched_db, patched_block = load(f"{eco}/eco1_2_place.odb")
changed = []
# Start cells with a pin that a changed net now reaches and did not before
new_pin_cells = set()
for net in patched_block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    old = start_block.findNet(net.getName())
    if old is None or pin_places(old) != pin_places(net):
        changed.append(net.getName())
        before = set() if old is None else {(iterm.getInst().getName(), iterm.getMTerm().getName())
                                            for iterm in old.getITerms()}
        for iterm in net.getITerms():
            if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in before:
                new_pin_cells.add(iterm.getInst().getName())
signal_nets = sum(1 for net in patched_block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
log(f"nets with changed pins: {len(changed)} of {signal_nets} signal nets")

# Nets over the new cells, and over start cells with a newly reached pin: a
# wire or via of another net on the pin layers (M1, V1, M2, V2) there would
# block the pins, so such nets are rerouted with the changed ones.
PIN_LAYERS = ("M1", "V1", "M2", "V2")
new_boxes = []
for inst in patched_block.getInsts():
    if inst.getName().startswith("eco1_") or inst.getName() in new_pin_cells:
        box = inst.getBBox()
        new_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
region = (min(box[0] for box in new_boxes), min(box[1] for box in new_boxes),
          max(box[2] for box in new_boxes), max(box[3] for box in new_boxes))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


changed_set = set(changed)
neighbours = []
for net in patched_block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in changed_set or net.isSpecial():
        continue
    blocking = False
    for item, _ in wire_shapes(wire):
        if item.isVia():
            via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
            names = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            layer_names = ("V1",) if names == ("M1", "M2") else ("V2",) if names == ("M2", "M3") else ()
        else:
            layer_names = (item.getTechLayer().getName(),)
        if not any(name in PIN_LAYERS for name in layer_names):
            continue
        box = item.getBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if overlaps(rect, region) and any(overlaps(rect, cell) for cell in new_boxes):
            blocking = True
            break
    if blocking:
        neighbours.append(net.getName())
log(f"nets over the pins of the new cells and of {len(new_pin_cells)} start cells with new pins: {len(neighbours)}")
# Held nets freed after an earlier round, where the router could not keep a
# marker's obstruction (it lay on a changed net's only way to its pin)
release_file = f"{eco}/route_release.txt"
released = []
if os.path.exists(release_file):
    released = sorted({line.strip() for line in open(release_file) if line.strip()})
    unknown = [name for name in released if patched_block.findNet(name) is None]
    if unknown:
        sys.exit(f"eco1 route: released nets not in the database: {' '.join(unknown)}")
    log(f"held nets freed after an earlier round: {len(released)}: {' '.join(released)}")
changed = sorted(set(changed) | set(neighbours) | set(released))
log(f"nets to route: {len(changed)} ({100.0 * len(changed) / signal_nets:.2f}% of the signal nets)")

# ROUTING REGION
# The changed nets' pins, with a margin, bound the routing: outside it the
# scratch session keeps no held wiring and no cells, and blocks every routing
# layer, so the router works on the region alone.
dbu = patched_block.getDbUnitsPerMicron()
pin_boxes = []
for name in changed:
    net = patched_block.findNet(name)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pin_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        pin_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
die = patched_block.getDieArea()
REGION_MARGIN = 10 * dbu
route_region = (max(die.xMin(), min(box[0] for box in pin_boxes) - REGION_MARGIN),
                max(die.yMin(), min(box[1] for box in pin_boxes) - REGION_MARGIN),
                min(die.xMax(), max(box[2] for box in pin_boxes) + REGION_MARGIN),
                min(die.yMax(), max(box[3] for box in pin_boxes) + REGION_MARGIN))
# Held wiring and cells within a micron of the region stay, so that nothing
# that the router can reach from inside is lost
kept_region = (route_region[0] - dbu, route_region[1] - dbu, route_region[2] + dbu, route_region[3] + dbu)
log("routing region: " + " ".join(f"{value / dbu:.3f}" for value in route_region) + " um")

# Markers of earlier rounds that the routing check found on rerouted nets:
# each becomes an obstruction on its layer, and the rerouted nets keep their
# spacing from it in this round. Each line: layer, box (um), and the held
# nets that the marker named.
obstruction_file = f"{eco}/route_obstructions.txt"
obstructions = []
if os.path.exists(obstruction_file):
    # An obstruction kept a rerouted net from a held one; once every held net
    # that its marker named is freed and rerouted, it only stands in the way
    stale = 0
    for line in open(obstruction_file):
        fields = line.split()
        if not fields:
            continue
        if fields[5:] and all(name in released for name in fields[5:]):
            stale += 1
            continue
        obstructions.append((fields[0], tuple(float(value) for value in fields[1:5]), fields[5:], line.strip()))
    log(f"obstructions from earlier rounds' markers: {len(obstructions)} ({stale} dropped, their held nets freed)")
for name in sorted(changed):
    net = patched_block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
odb.write_def(patched_block, f"{eco}/eco1_3_unrouted.def")

# SCRATCH SESSION
tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/platform.tcl")
tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
tcl(f"read_def {eco}/eco1_3_unrouted.def")
scratch_block = openroad.get_db_block()

scratch_tech = openroad.get_db_tech()
held_patches = def_patches(f"{eco}/eco1_3_unrouted.def")

# Held nets: each routed net other than the changed ones becomes special, its
# segments, vias and patches within the kept region special wires.
def inside(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


# Held nets: each routed net other than the changed ones becomes special, its
# segments, vias and patches within the kept region special wires, which the
# global router reads as blockages. For the detailed router they become
# obstructions instead (below), since its checker sees an obstruction's
# corners but not a special wire's.
held = 0
patches = 0
expected = 0
held_shapes = []
changed_set = set(changed)
for net in scratch_block.getNets():
    if net.getName() in changed_set or net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for item, origin in wire_shapes(wire):
        box = item.getBox()
        if not inside((box.xMin(), box.yMin(), box.xMax(), box.yMax()), kept_region):
            continue
        if item.isVia():
            tech_via = item.getTechVia()
            via = tech_via if tech_via is not None else item.getVia()
            odb.dbSBox_create(special, via, origin.getX(), origin.getY(), "NONE")
            for via_box in via.getBoxes():
                held_shapes.append((via_box.getTechLayer(), (origin.getX() + via_box.xMin(), origin.getY() + via_box.yMin(),
                                                             origin.getX() + via_box.xMax(), origin.getY() + via_box.yMax()),
                                    net.getName()))
        else:
            odb.dbSBox_create(special, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            held_shapes.append((item.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName()))
    # Patches (RECT) are on no path: they come from the DEF
    for layer, x, y, x1, y1, x2, y2 in held_patches.get(net.getName(), []):
        if not inside((x + x1, y + y1, x + x2, y + y2), kept_region):
            continue
        expected += 1
        odb.dbSBox_create(special, scratch_tech.findLayer(layer), x + x1, y + y1, x + x2, y + y2, "NONE")
        held_shapes.append((scratch_tech.findLayer(layer), (x + x1, y + y1, x + x2, y + y2), net.getName()))
        patches += 1
    odb.dbWire_destroy(wire)
    held += 1
log(f"held nets made special: {held}, with {len(held_shapes)} shapes in the region ({patches} patches)")
if patches != expected:
    sys.exit(f"eco1 route: {patches} patches held, the DEF has {expected} in the region")

# Supply wiring outside the kept region is dropped too
dropped = 0
for net in scratch_block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in list(swire.getWires()):
            if not inside((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), kept_region):
                odb.dbSBox_destroy(sbox)
                dropped += 1
log(f"supply shapes outside the region dropped: {dropped}")

# Cells outside the kept region go (none of them is on a changed net), and
# every routing layer is blocked outside the routing region
removed_cells = 0
for inst in list(scratch_block.getInsts()):
    box = inst.getBBox()
    if not inside((box.xMin(), box.yMin(), box.xMax(), box.yMax()), kept_region):
        if any(iterm.getNet() is not None and iterm.getNet().getName() in changed_set for iterm in inst.getITerms()):
            sys.exit(f"eco1 route: cell {inst.getName()} of a changed net lies outside the region")
        odb.dbInst_destroy(inst)
        removed_cells += 1
die = scratch_block.getDieArea()
x1, y1, x2, y2 = route_region
outside = [(die.xMin(), die.yMin(), x1, die.yMax()), (x2, die.yMin(), die.xMax(), die.yMax()),
           (x1, die.yMin(), x2, y1), (x1, y2, x2, die.yMax())]
for layer in scratch_tech.getLayers():
    if layer.getType() != "ROUTING" or layer.getRoutingLevel() < 2:
        continue
    for box in outside:
        if box[0] < box[2] and box[1] < box[3]:
            odb.dbObstruction_create(scratch_block, layer, *box)
for layer, box, _, _ in obstructions:
    odb.dbObstruction_create(scratch_block, scratch_tech.findLayer(layer), *(round(value * dbu) for value in box))
log(f"scratch session: {removed_cells} cells outside the region removed, {len(obstructions)} marker obstructions")

tcl(f"set_thread_count {threads}")
tcl("source flow/settings/place.tcl")
tcl("source flow/settings/route.tcl")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer")
tcl(f"global_route -congestion_report_file {eco}/reports/congestion.rpt -verbose")
for net in scratch_block.getNets():
    if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
for layer, box, _ in held_shapes:
    odb.dbObstruction_create(scratch_block, layer, *box)
tcl(f"detailed_route -droute_end_iter {os.environ.get('ECO_DROUTE_ITERATIONS', '$droute_end_iteration')} -output_drc {eco}/reports/route_drc.rpt -verbose 1")
markers = 0
if os.path.exists(f"{eco}/reports/route_drc.rpt"):
    markers = sum(1 for line in open(f"{eco}/reports/route_drc.rpt") if line.startswith("violation type:"))
log(f"router markers: {markers}")
blocked = []
dropped = set()
freed = set()
if markers:
    # What the router could not mend goes to the next round:
    # - a marker against a marker's obstruction drops the obstruction and
    #   frees the held nets that its marker named;
    # - a marker against a held net (its pin, or its shapes, which stand as
    #   obstructions) frees that net;
    # - a marker among changed nets alone becomes an obstruction;
    # - a marker on a changed net alone fails the stage.
    for layer, box, nets, against_obstruction in parse_markers(f"{eco}/reports/route_drc.rpt"):
        ours = [name for name in nets if name in changed_set]
        if not ours:
            continue
        held_named = [name for name in nets if name not in changed_set]
        if against_obstruction:
            near = [item for item in obstructions if item[0] == layer and inside(grown(box, 0.05), item[1])]
            for item in near:
                dropped.add(item[3])
                freed.update(item[2])
            if not near:
                area = tuple(round(value * dbu) for value in grown(box, 0.05))
                found = {name for shape_layer, shape, name in held_shapes
                         if shape_layer.getName() == layer and inside(shape, area)}
                if not found and not held_named:
                    sys.exit(f"eco1 route: a marker of {ours[0]} against an obstruction on {layer} at {box} that is no held shape")
                freed.update(found)
            freed.update(held_named)
            continue
        if held_named:
            freed.update(held_named)
            continue
        if len(nets) < 2:
            sys.exit(f"eco1 route: a router marker on changed net {ours[0]} alone, on {layer} at {box}")
        blocked.append((layer, box, []))
    if dropped:
        kept = [item[3] for item in obstructions if item[3] not in dropped]
        with open(obstruction_file, "w") as handle:
            handle.write("".join(line + "\n" for line in kept))
        log(f"obstructions that the router could not keep: {len(dropped)}")
    if freed:
        with open(release_file, "a") as handle:
            handle.write("".join(name + "\n" for name in sorted(freed)))
        log(f"held nets that router markers named, freed in the next round: {' '.join(sorted(freed))}")
    if blocked:
        with open(obstruction_file, "a") as handle:
            for layer, box, held_nets in blocked:
                handle.write(f"{layer} " + " ".join(f"{value:.4f}" for value in obstruction_box(box)) + "\n")
        log(f"router markers among changed nets, obstructions in the next round: {len(blocked)}")
tcl(f"write_def {eco}/eco1_3_scratch.def")

# SPLICE
# The changed nets' wiring is copied, opcode by opcode, into the patched
# database; vias are matched by name and block vias copied where missing.
patched_tech = patched_db.getTech()


def patched_via(via):
    if isinstance(via, odb.dbTechVia):
        found = patched_tech.findVia(via.getName())
    else:
        found = patched_block.findVia(via.getName())
        if found is None:
            found = odb.dbVia_create(patched_block, via.getName())
            if via.hasParams():
                found.setViaParams(via.getViaParams())
            else:
                for box in via.getBoxes():
                    odb.dbBox_create(found, patched_tech.findLayer(box.getTechLayer().getName()),
                                     box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if found is None:
        sys.exit(f"eco1 route: via {via.getName()} is not in the patched database")
    return found


def layer_of(layer):
    return patched_tech.findLayer(layer.getName())


routed_patches = def_patches(f"{eco}/eco1_3_scratch.def")
copied = 0
unrouted = []
for name in sorted(changed):
    source_net = scratch_block.findNet(name)
    target_net = patched_block.findNet(name)
    wire = source_net.getWire()
    if wire is None:
        if len(pin_places(target_net)) > 1:
            unrouted.append(name)
        continue
    target_wire = odb.dbWire_create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(target_wire)
    junctions = {}
    net_patches = list(routed_patches.get(name, []))
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer_of(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer_of(decoder.getLayer()),
                                 decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer_of(decoder.getLayer()),
                                       decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            point = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()[:3]
            point = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(patched_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(patched_via(decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            if not net_patches or net_patches[0][1:3] != point:
                sys.exit(f"eco1 route: a patch of net {name} at {point} is not in the routed DEF")
            encoder.addRect(*net_patches.pop(0)[3:])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = patched_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(patched_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            pass
        else:
            sys.exit(f"eco1 route: opcode {opcode} of net {name} can't be copied")
    encoder.end()
    if net_patches:
        sys.exit(f"eco1 route: {len(net_patches)} patches of net {name} were not copied")
    copied += 1
log(f"changed nets routed and copied: {copied}")
if unrouted:
    log(f"changed nets left unrouted: {len(unrouted)}: {' '.join(unrouted[:20])}")
with open(f"{eco}/reports/rerouted_nets.txt", "w") as listing:
    listing.write("\n".join(sorted(changed)) + "\n")

# The area of the new wiring, for the check that follows
corners = []
for name in changed:
    wire = patched_block.findNet(name).getWire()
    if wire is None:
        continue
    for item, _ in wire_shapes(wire):
        box = item.getBox()
        corners.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not corners:
    sys.exit("eco1 route: no changed net was routed")
margin = 1000
with open(f"{eco}/reports/route_box.txt", "w") as listing:
    listing.write(" ".join(str(value) for value in (
        min(corner[0] for corner in corners) - margin, min(corner[1] for corner in corners) - margin,
        max(corner[2] for corner in corners) + margin, max(corner[3] for corner in corners) + margin)) + "\n")
odb.write_db(patched_db, f"{eco}/eco1_3_route.odb")
report.close()
if unrouted:
    sys.exit(1)
if blocked or dropped or freed:
    sys.exit(3)
