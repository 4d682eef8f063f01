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
for net in patched_block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    old = start_block.findNet(net.getName())
    if old is None or pin_places(old) != pin_places(net):
        changed.append(net.getName())
signal_nets = sum(1 for net in patched_block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
log(f"nets with changed pins: {len(changed)} of {signal_nets} signal nets")

# Nets over the new cells: a wire or via of another net on the pin layers
# (M1, V1, M2, V2) over a new cell would block its pins, so such nets are
# rerouted with the changed ones.
PIN_LAYERS = ("M1", "V1", "M2", "V2")
new_boxes = []
for inst in patched_block.getInsts():
    if inst.getName().startswith("eco1_"):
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
log(f"nets over the new cells' pins: {len(neighbours)}")
# Held nets that a router marker named in an earlier round are rerouted too
released = []
release_file = f"{eco}/route_release.txt"
if os.path.exists(release_file):
    released = sorted({line.strip() for line in open(release_file) if line.strip()})
    unknown = [name for name in released if patched_block.findNet(name) is None]
    if unknown:
        sys.exit(f"eco1 route: released nets not in the database: {' '.join(unknown)}")
    log(f"held nets released after an earlier round's markers: {len(released)}: {' '.join(released)}")
changed = sorted(set(changed) | set(neighbours) | set(released))
log(f"nets to route: {len(changed)} ({100.0 * len(changed) / signal_nets:.2f}% of the signal nets)")
for name in sorted(changed):
    net = patched_block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
odb.write_def(patched_block, f"{eco}/eco1_3_unrouted.def")

# SCRATCH SESSION
tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl(f"source flow/platform.tcl")
tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
tcl(f"read_def {eco}/eco1_3_unrouted.def")
scratch_block = openroad.get_db_block()

scratch_tech = openroad.get_db_tech()
held_patches = def_patches(f"{eco}/eco1_3_unrouted.def")

# Held nets: each routed net other than the changed ones becomes special, its
# segments, vias and patches special wires.
held = 0
patches = 0
changed_set = set(changed)
for net in scratch_block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in changed_set or net.isSpecial():
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for item, origin in wire_shapes(wire):
        if item.isVia():
            tech_via = item.getTechVia()
            via = tech_via if tech_via is not None else item.getVia()
            odb.dbSBox_create(special, via, origin.getX(), origin.getY(), "NONE")
        else:
            box = item.getBox()
            odb.dbSBox_create(special, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    # Patches (RECT) are on no path: they come from the DEF
    for layer, x, y, x1, y1, x2, y2 in held_patches.get(net.getName(), []):
        odb.dbSBox_create(special, scratch_tech.findLayer(layer), x + x1, y + y1, x + x2, y + y2, "NONE")
        patches += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
log(f"held nets made special: {held} (patches {patches})")
expected = sum(len(items) for name, items in held_patches.items() if name not in changed_set)
if patches != expected:
    sys.exit(f"eco1 route: {patches} patches held, the DEF has {expected}")

tcl(f"set_thread_count {threads}")
tcl("source flow/settings/place.tcl")
tcl("source flow/settings/route.tcl")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer")
tcl(f"global_route -congestion_report_file {eco}/reports/congestion.rpt -verbose")
tcl(f"detailed_route -droute_end_iter {os.environ.get('ECO_DROUTE_ITERATIONS', '$droute_end_iteration')} -output_drc {eco}/reports/route_drc.rpt -verbose 1")
markers = 0
if os.path.exists(f"{eco}/reports/route_drc.rpt"):
    markers = sum(1 for line in open(f"{eco}/reports/route_drc.rpt") if line.startswith("violation type:"))
log(f"router markers: {markers}")
if markers:
    # Markers between a changed net and a held one: the held net goes free in
    # the next round, since the router could not move it.
    named = set()
    for line in open(f"{eco}/reports/route_drc.rpt"):
        if line.strip().startswith("srcs:"):
            named.update(item[4:] for item in line.split() if item.startswith("net:"))
    held_named = sorted(name for name in named if name not in changed_set and scratch_block.findNet(name) is not None)
    if held_named:
        with open(release_file, "a") as handle:
            handle.write("\n".join(held_named) + "\n")
        log(f"held nets named by markers, free in the next round: {' '.join(held_named)}")
else:
    held_named = []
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
margin = 1000
with open(f"{eco}/reports/route_box.txt", "w") as listing:
    listing.write(" ".join(str(value) for value in (
        min(corner[0] for corner in corners) - margin, min(corner[1] for corner in corners) - margin,
        max(corner[2] for corner in corners) + margin, max(corner[3] for corner in corners) + margin)) + "\n")
odb.write_db(patched_db, f"{eco}/eco1_3_route.odb")
report.close()
if unrouted:
    sys.exit(1)
if held_named:
    sys.exit(3)
if markers:
    sys.exit(1)
