import os
import re
import sys

import odb
import openroad

from eco2_wires import load, via_boxes, wire_boxes, wire_shapes

eco = os.environ["ECO_DIR"]
label = os.environ.get("ECO_NAME", "eco2")
threads = int(os.environ.get("THREADS", "4"))
report = open(f"{eco}/reports/route.txt", "w")

NEW_LAYERS = ("M1", "M2", "M3", "M4")
TAP_LAYERS = ("M2", "M3", "M4")
HELD_MASKS = ("M5", "M6", "M7", "V4", "V5", "V6", "V7")
REGION_MARGIN_UM = 10
TAP_MARGIN = 100                         # boundary of a tap cell around its pin, dbu
GUIDE_MARGIN = 3000                      # held shapes kept around the guides, dbu
TAP_MIN_LENGTH = 200                     # shortest segment taken as a tap where a longer one exists, dbu
FREE_DISTANCE = 100                      # held shapes this near a marker free their net, dbu


def log(text):
    print(text)
    report.write(text + "\n")
    report.flush()


def fail(text):
    log(f"{label} route: {text}")
    sys.exit(1)


def def_patches(path, names=None):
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
                name = stripped.split()[1].replace("\\", "")
            if names is not None and name not in names:
                continue
            for match in pattern.finditer(line):
                layer, *numbers = match.groups()
                patches.setdefault(name, []).append((layer, *map(int, numbers)))
    return patches


def plain(name):
    return name.replace("\\", "")


def via_layers(via):
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


# WIRE ITEMS
# Only the router's form is read, each segment, via and patch a path of its
# own; a junction or a wire rule stops the stage.
DECODER = odb.dbWireDecoder


def decode(net, patches):
    items = []
    decoder = DECODER()
    decoder.begin(net.getWire())
    layer = None
    wire_type = None
    point = None
    extension = None
    net_patches = list(patches.get(plain(net.getName()), []))
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode == DECODER.PATH:
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            point = None
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            if opcode == DECODER.POINT:
                x, y = decoder.getPoint()[:2]
                here = None
            else:
                x, y, here = decoder.getPoint_ext()[:3]
            if point is not None:
                items.append({"kind": "segment", "layer": layer.getName(), "type": wire_type,
                              "points": [point, (x, y)], "ext": [extension, here]})
            point = (x, y)
            extension = here
        elif opcode in (DECODER.TECH_VIA, DECODER.VIA):
            via = decoder.getTechVia() if opcode == DECODER.TECH_VIA else decoder.getVia()
            bottom, top = via_layers(via)
            items.append({"kind": "via", "layer": layer.getName(), "type": wire_type, "points": [point],
                          "via": via, "tech": opcode == DECODER.TECH_VIA,
                          "boxes": via_boxes(via, *point)})
            layer = via.getTopLayer() if layer.getName() == bottom else via.getBottomLayer()
            extension = None
        elif opcode == DECODER.RECT:
            if not net_patches or (net_patches[0][0], *net_patches[0][1:3]) != (layer.getName(), *point):
                fail(f"a patch of net {net.getName()} at {point} is not in the DEF")
            patch = net_patches.pop(0)
            x, y = point
            items.append({"kind": "patch", "layer": layer.getName(), "type": wire_type, "points": [point],
                          "rect": patch[3:],
                          "boxes": [(layer.getName(), x + patch[3], y + patch[4], x + patch[5], y + patch[6])]})
        elif opcode in (DECODER.ITERM, DECODER.BTERM):
            pass
        else:
            fail(f"net {net.getName()} has wire opcode {opcode}, which this stage does not read")
    if net_patches:
        fail(f"{len(net_patches)} patches of net {net.getName()} were not read")

    # Segment boxes as drawn
    segments = [item for item in items if item["kind"] == "segment"]
    drawn = [(shape.getTechLayer().getName(), shape.getBox()) for shape, _ in wire_shapes(net.getWire())
             if not shape.isVia()]
    if len(drawn) != len(segments):
        fail(f"net {net.getName()}: {len(segments)} segments read, {len(drawn)} drawn")
    for item, (layer_name, box) in zip(segments, drawn):
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if layer_name != item["layer"] or not all(inside_point(p, rect) for p in item["points"]):
            fail(f"net {net.getName()}: segment {item['points']} does not match its drawn box {rect}")
        item["boxes"] = [(layer_name, *rect)]
    return items


def inside_point(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def encode(net, items, tech, block):
    """Writes a net's wire again from its items, each as a path of its own."""
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not items:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        encoder.newPath(tech.findLayer(item["layer"]), item["type"])
        if item["kind"] == "segment":
            for point, extension in zip(item["points"], item["ext"]):
                if extension is None:
                    encoder.addPoint(*point)
                else:
                    encoder.addPoint(*point, extension)
        elif item["kind"] == "via":
            encoder.addPoint(*item["points"][0])
            if item["tech"]:
                encoder.addTechVia(tech.findVia(item["via"].getName()))
            else:
                via = block.findVia(item["via"].getName())
                if via is None:
                    fail(f"block via {item['via'].getName()} is not in the database")
                encoder.addVia(via)
        else:
            encoder.addPoint(*item["points"][0])
            encoder.addRect(*item["rect"])
    encoder.end()


# GEOMETRY
def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def items_touch(a, b):
    return any(touch(x, y) for x in a["boxes"] for y in b["boxes"])


def pin_boxes(iterm):
    boxes = []
    for layer, rect in iterm.getGeometries():
        if layer.getType() == "ROUTING":
            boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return boxes


def item_layers(item):
    if item["kind"] == "via":
        return via_layers(item["via"])
    return (item["layer"],)


def above_new_layers(item):
    return any(layer not in NEW_LAYERS for layer in item_layers(item))


def pin_key(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# PRUNING
# A stub that rises above M4 keeps its upper part, since the held masks must
# not change.
def prune(name, items, lost_pins, kept_pins):
    alive = set(range(len(items)))
    if len(kept_pins) < 2:
        # One pin left needs no wiring
        return set(), sorted(alive), [], []
    neighbours = {index: set() for index in alive}
    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if items_touch(items[i], items[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    kept_boxes = [box for boxes in kept_pins.values() for box in boxes]

    def on_kept_pin(index):
        return any(touch(box, pin) for box in items[index]["boxes"] for pin in kept_boxes)

    # A via joined on one of its two metal layers only leads nowhere, however
    # many items touch it there, and its landing alone would break the
    # minimum area (three such landings in the trial on r17)
    def dangling_via(index, live):
        item = items[index]
        if item["kind"] != "via":
            return False
        metals = via_layers(item["via"])
        sides = {box[0] for box in item["boxes"] if box[0] in metals
                 and any(touch(box, other_box) for other in live for other_box in items[other]["boxes"])}
        return len(sides) < 2

    removed = []
    trimmed = []
    held_stubs = []
    for pin, boxes in lost_pins.items():
        front = [index for index in alive if any(touch(box, pin_box) for box in items[index]["boxes"] for pin_box in boxes)]
        on_pin = set(front)
        came_from = {index: None for index in front}
        while front:
            index = front.pop()
            if index not in alive:
                continue
            item = items[index]
            live = [other for other in neighbours[index] if other in alive]
            if above_new_layers(item):
                continue
            if index not in on_pin and (on_kept_pin(index) or (len(live) > 1 and not dangling_via(index, live))):
                if item["kind"] == "segment" and came_from.get(index) is not None:
                    if trim(item, items[came_from[index]], [items[other] for other in live]):
                        trimmed.append(index)
                continue
            # A via's enclosure alone would break the minimum area. Where the
            # stub meets a segment on a via's upper metal, the via goes with
            # its lower landing and the segment holds the upper via.
            above = [other for other in live if above_new_layers(items[other])]
            if above:
                if item["kind"] == "via" and any(items[other]["kind"] == "segment"
                                                 and items[other]["layer"] == via_layers(item["via"])[1]
                                                 for other in live):
                    alive.discard(index)
                    removed.append(index)
                held_stubs.append((pin, above[0]))
                continue
            alive.discard(index)
            removed.append(index)
            for other in live:
                came_from.setdefault(other, index)
                front.append(other)

    # Stray patches
    for index in sorted(alive):
        if items[index]["kind"] == "patch":
            if not any(other in alive and items[other]["kind"] != "patch" and items_touch(items[index], items[other])
                       for other in range(len(items))):
                alive.discard(index)
                removed.append(index)

    # Kept pins still joined
    if kept_pins:
        reached = set()
        first = next(iter(kept_pins))
        seen = {("pin", first)}
        front = [("pin", first)]
        while front:
            kind, key = front.pop()
            if kind == "pin":
                reached.add(key)
                for index in alive:
                    if ("item", index) not in seen and any(touch(box, pin) for box in items[index]["boxes"] for pin in kept_pins[key]):
                        seen.add(("item", index))
                        front.append(("item", index))
            else:
                for other in neighbours[key]:
                    if other in alive and ("item", other) not in seen:
                        seen.add(("item", other))
                        front.append(("item", other))
                for pin, boxes in kept_pins.items():
                    if ("pin", pin) not in seen and any(touch(box, pin_box) for box in items[key]["boxes"] for pin_box in boxes):
                        seen.add(("pin", pin))
                        front.append(("pin", pin))
        lost = sorted(set(kept_pins) - reached)
        if lost and len(alive) > 0:
            fail(f"net {name}: pruning left pins {' '.join(lost)} unconnected")
    return alive, removed, trimmed, held_stubs


def trim(segment, gone, others):
    """Cuts a segment back to its last contact on the side of a removed item."""
    (x1, y1), (x2, y2) = segment["points"]
    horizontal = y1 == y2
    axis = 0 if horizontal else 1
    layer, bx0, by0, bx1, by1 = segment["boxes"][0]

    def centres(item):
        found = []
        for box in item["boxes"]:
            if box[0] == layer and touch(box, segment["boxes"][0]):
                low = max(box[1 + axis], (bx0, by0)[axis])
                high = min(box[3 + axis], (bx1, by1)[axis])
                found.append((low + high) // 2)
        return found

    contacts = [centre for item in others for centre in centres(item)]
    removed_at = centres(gone)
    if not contacts or not removed_at:
        return False
    low_point, high_point = sorted([segment["points"][0][axis], segment["points"][1][axis]])
    new_low, new_high = low_point, high_point
    if min(removed_at) < min(contacts):
        new_low = max(low_point, min(contacts))
    if max(removed_at) > max(contacts):
        new_high = min(high_point, max(contacts))
    if (new_low, new_high) == (low_point, high_point) or new_low >= new_high:
        return False
    # Moved ends take the default extension
    half = ((by1 - by0) if horizontal else (bx1 - bx0)) // 2
    points = sorted(segment["points"], key=lambda point: point[axis])
    exts = [segment["ext"][segment["points"].index(point)] for point in points]
    box = [bx0, by0, bx1, by1]
    if new_low != low_point:
        box[axis] = new_low - half
        exts[0] = None
    if new_high != high_point:
        box[2 + axis] = new_high + half
        exts[1] = None
    points = [list(point) for point in points]
    points[0][axis] = new_low
    points[1][axis] = new_high
    segment["points"] = [tuple(point) for point in points]
    segment["ext"] = exts
    segment["boxes"] = [(layer, *box)]
    return True


# CHANGED NETS
_, start_block = load(os.environ["START_ODB"])
patched_db, patched_block = load(os.environ.get("ECO_ROUTE_IN", f"{eco}/{label}_1_netlist.odb"))
patched_tech = patched_db.getTech()
dbu = patched_block.getDbUnitsPerMicron()


def signal_pins(net):
    pins = {}
    for iterm in net.getITerms():
        pins[pin_key(iterm)] = iterm
    for bterm in net.getBTerms():
        pins[f"port {bterm.getName()}"] = bterm
    return pins


changed = []
for net in patched_block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    old = start_block.findNet(net.getName())
    now = signal_pins(net)
    before = {} if old is None else signal_pins(old)
    if set(now) != set(before):
        changed.append((net, old, before, now))
    elif net.getWire() is None and old is not None and old.getWire() is not None:
        changed.append((net, old, before, now))
# Held nets that earlier rounds' markers stood against are routed again whole
freed_file = f"{eco}/route_freed.txt"
freed = set()
if os.path.exists(freed_file):
    freed = {line.strip() for line in open(freed_file) if line.strip()}
    listed = {net.getName() for net, _, _, _ in changed}
    for name in sorted(freed - listed):
        net = patched_block.findNet(name)
        if net is None:
            fail(f"freed net {name} is not in the database")
        pins = signal_pins(net)
        changed.append((net, start_block.findNet(name), pins, pins))
    log(f"held nets freed by earlier rounds' markers: {' '.join(sorted(plain(name) for name in freed)) or 'none'}")
for net in start_block.getNets():
    if net.getSigType() not in ("POWER", "GROUND") and patched_block.findNet(net.getName()) is None:
        fail(f"net {net.getName()} of the start database is gone")
signal_nets = sum(1 for net in patched_block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
log(f"nets with changed pins: {len(changed)} of {signal_nets} signal nets")
if not changed:
    fail("no net changed")

# The decoder gives Python no patch, so patches are read from a DEF
odb.write_def(patched_block, f"{eco}/{label}_route_in.def")
names = {plain(net.getName()) for net, _, _, _ in changed}
patches_in = def_patches(f"{eco}/{label}_route_in.def", names)

kept = {}        # net name: items kept
whole = []       # nets routed whole: new nets, and nets left with no wiring
branches = []    # (net name, added pin)
start_shapes = {}
for net, old, before, now in changed:
    name = net.getName()
    lost = sorted(set(before) - set(now))
    added = sorted(set(now) - set(before))
    if net.getWire() is None:
        whole.append(name)
        log(f"net {plain(name)} routed whole: {len(now)} pins, {'new' if old is None else 'no wiring'}")
        continue
    items = decode(net, patches_in)
    start_shapes[name] = [box for item in items for box in item["boxes"]]
    # a driver that the edit left without a load keeps no wiring
    if len(now) < 2:
        encode(net, [], patched_tech, patched_block)
        log(f"net {plain(name)} left with {len(now)} pin: its {len(items)} wire items removed")
        continue
    if name in freed:
        masks = sorted({box[0] for box in start_shapes[name]} & set(HELD_MASKS))
        if masks:
            fail(f"net {name} stands against a marker but has shapes on {' '.join(masks)}")
        encode(net, [], patched_tech, patched_block)
        whole.append(name)
        log(f"net {plain(name)} routed whole: freed by a marker of an earlier round")
        continue
    lost_pins = {key: pin_boxes(old.getBlock().findInst(key.split("/")[0]).findITerm(key.split("/")[1]))
                 for key in lost if not key.startswith("port ")}
    if any(key.startswith("port ") for key in lost + added):
        fail(f"net {name} changed a port, which this stage does not route")
    kept_pins = {key: pin_boxes(now[key]) for key in now if key not in added}
    alive, removed, trimmed, held_stubs = prune(name, items, lost_pins, kept_pins)
    for pin, index in held_stubs:
        log(f"net {plain(name)}: the stub to {plain(pin)} rises to {'/'.join(item_layers(items[index]))}; "
            "its part from there up stays in place")
    layers_removed = {}
    for index in removed:
        for layer in item_layers(items[index]):
            layers_removed[layer] = layers_removed.get(layer, 0) + 1
    log(f"changed net {plain(name)}: pins lost {' '.join(plain(key) for key in lost) or 'none'}, gained "
        f"{' '.join(plain(key) for key in added) or 'none'}; {len(removed)} of {len(items)} wire items pruned "
        f"({' '.join(f'{layer} {count}' for layer, count in sorted(layers_removed.items())) or 'none'}), {len(trimmed)} segments cut back")
    items_kept = [items[index] for index in sorted(alive)]
    encode(net, items_kept, patched_tech, patched_block)
    if not items_kept:
        whole.append(name)
        continue
    kept[name] = items_kept
    for key in added:
        branches.append((name, key))

# TAPS
# A tap takes every shape of the net on its layer that touches the nearest
# segment, so that no held shape of the net abuts it.
def distance(box, other):
    dx = max(0, other[1] - box[3], box[1] - other[3])
    dy = max(0, other[2] - box[4], box[2] - other[4])
    return dx + dy


def segment_length(item):
    (x1, y1), (x2, y2) = item["points"]
    return abs(x2 - x1) + abs(y2 - y1)


taps = {}        # (net, tap index): {"boxes": [...], "pins": [...]}
for name, key in branches:
    items = kept[name]
    pin = signal_pins(patched_block.findNet(name))[key]
    boxes = pin_boxes(pin)
    candidates = [(min(distance(item["boxes"][0], box) for box in boxes), index)
                  for index, item in enumerate(items) if item["kind"] == "segment" and item["layer"] in TAP_LAYERS]
    # A pad between two vias makes a poor tap: in r18 the router ended a
    # branch 0.025 um short of a 0.046 um M4 pad under a kept M5 stub.
    long_enough = [(gap, index) for gap, index in candidates if segment_length(items[index]) >= TAP_MIN_LENGTH]
    candidates = long_enough or candidates
    if not candidates:
        fail(f"net {name} keeps no segment on M2 to M4 for a branch to {key}")
    gap, index = min(candidates)
    layer = items[index]["layer"]
    group = {index}
    front = [index]
    while front:
        current = front.pop()
        for other, item in enumerate(items):
            if other not in group and any(touch(a, b) for a in items[current]["boxes"] if a[0] == layer
                                          for b in item["boxes"] if b[0] == layer):
                group.add(other)
                front.append(other)
    tap_key = None
    for (net_name, tap_index), tap in taps.items():
        if net_name == name and tap["group"] & group:
            tap_key = (net_name, tap_index)
            tap["group"] |= group
    if tap_key is None:
        tap_key = (name, len([key for key in taps if key[0] == name]))
        taps[tap_key] = {"group": group, "layer": layer, "pins": []}
    taps[tap_key]["pins"].append(key)
    log(f"branch {plain(name)} to {plain(key)}: tap on {layer}, {gap / dbu:.2f} um from the pin")
for (name, _), tap in taps.items():
    tap["boxes"] = sorted({box for index in tap["group"] for box in kept[name][index]["boxes"] if box[0] == tap["layer"]})

rerouted = sorted(plain(net.getName()) for net, _, _, _ in changed)
log(f"nets routed: {len(whole)} whole, {len(branches)} branches on {len(set(name for name, _ in branches))} nets; "
    f"{len(rerouted)} nets change their wiring ({100.0 * len(rerouted) / signal_nets:.3f}% of the signal nets)")

# ROUTING REGION
pin_area = []
for name in whole:
    for pin in signal_pins(patched_block.findNet(name)).values():
        box = pin.getBBox()
        pin_area.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for name, key in branches:
    box = signal_pins(patched_block.findNet(name))[key].getBBox()
    pin_area.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for tap in taps.values():
    for box in tap["boxes"]:
        pin_area.append(box[1:])
die = patched_block.getDieArea()
margin = REGION_MARGIN_UM * dbu
route_region = (max(die.xMin(), min(box[0] for box in pin_area) - margin),
                max(die.yMin(), min(box[1] for box in pin_area) - margin),
                min(die.xMax(), max(box[2] for box in pin_area) + margin),
                min(die.yMax(), max(box[3] for box in pin_area) + margin))
kept_region = (route_region[0] - dbu, route_region[1] - dbu, route_region[2] + dbu, route_region[3] + dbu)
log("routing region: " + " ".join(f"{value / dbu:.3f}" for value in route_region) + " um")


def inside(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


# Markers of earlier rounds
obstruction_file = f"{eco}/route_obstructions.txt"
obstructions = []
if os.path.exists(obstruction_file):
    for line in open(obstruction_file):
        fields = line.split()
        if fields:
            obstructions.append((fields[0], tuple(float(value) for value in fields[1:5])))
    log(f"obstructions from earlier rounds' markers: {len(obstructions)}")

odb.write_def(patched_block, f"{eco}/{label}_route_scratch_in.def")

# SCRATCH SESSION
tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/platform.tcl")
tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
tcl(f"read_def {eco}/{label}_route_scratch_in.def")
scratch_block = openroad.get_db_block()
scratch_db = scratch_block.getDataBase()
scratch_tech = openroad.get_db_tech()
held_patches = def_patches(f"{eco}/{label}_route_scratch_in.def")

# HELD NETS
# Held shapes are special wires for the global router and obstructions for
# the detailed router, whose checker sees an obstruction's corners but not a
# special wire's.
tap_boxes = {}
for (name, _), tap in taps.items():
    tap_boxes.setdefault(name, set()).update(tap["boxes"])
held = 0
held_shapes = []
for net in scratch_block.getNets():
    name = net.getName()
    if name in whole or net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    if wire is None:
        continue
    if name in kept:
        shapes = [box for item in kept[name] for box in item["boxes"] if box not in tap_boxes.get(name, set())]
    else:
        shapes = wire_boxes(wire)
        for layer, x, y, x1, y1, x2, y2 in held_patches.get(plain(name), []):
            shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in shapes:
        if not inside((x1, y1, x2, y2), kept_region):
            continue
        tech_layer = scratch_tech.findLayer(layer)
        if tech_layer.getType() == "ROUTING":
            odb.dbSBox_create(special, tech_layer, x1, y1, x2, y2, "NONE")
        held_shapes.append((tech_layer, (x1, y1, x2, y2), name))
    odb.dbWire_destroy(wire)
    held += 1
log(f"held nets made special: {held}, with {len(held_shapes)} shapes in the region")

# Outside the kept region
dropped = 0
for net in scratch_block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in list(swire.getWires()):
            if not inside((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), kept_region):
                odb.dbSBox_destroy(sbox)
                dropped += 1
removed_cells = 0
routed_pins = {key for name in whole for key in signal_pins(patched_block.findNet(name))} | {key for _, key in branches}
for inst in list(scratch_block.getInsts()):
    box = inst.getBBox()
    if not inside((box.xMin(), box.yMin(), box.xMax(), box.yMax()), kept_region):
        if any(f"{inst.getName()}/{iterm.getMTerm().getName()}" in routed_pins for iterm in inst.getITerms()):
            fail(f"cell {inst.getName()} of a routed net lies outside the region")
        odb.dbInst_destroy(inst)
        removed_cells += 1

# TAP CELLS
# A temporary block cell whose pin is the tap
tap_library = odb.dbLib_create(scratch_db, f"{label}_taps", scratch_tech, "/")
branch_nets = {}
for number, ((name, tap_index), tap) in enumerate(sorted(taps.items())):
    x0 = min(box[1] for box in tap["boxes"]) - TAP_MARGIN
    y0 = min(box[2] for box in tap["boxes"]) - TAP_MARGIN
    x1 = max(box[3] for box in tap["boxes"]) + TAP_MARGIN
    y1 = max(box[4] for box in tap["boxes"]) + TAP_MARGIN
    master = odb.dbMaster_create(tap_library, f"{label}_tap_{number}")
    master.setType("BLOCK")
    master.setWidth(x1 - x0)
    master.setHeight(y1 - y0)
    term = odb.dbMTerm_create(master, "T", "INOUT", "SIGNAL")
    pin = odb.dbMPin_create(term)
    for layer, bx0, by0, bx1, by1 in tap["boxes"]:
        odb.dbBox_create(pin, scratch_tech.findLayer(layer), bx0 - x0, by0 - y0, bx1 - x0, by1 - y0)
    master.setFrozen()
    inst = odb.dbInst_create(scratch_block, master, f"{label}_tap_{number}")
    inst.setLocation(x0, y0)
    inst.setPlacementStatus("FIRM")
    branch = odb.dbNet_create(scratch_block, f"{label}_branch_{number}")
    inst.findITerm("T").connect(branch)
    for key in tap["pins"]:
        cell, pin_name = key.rsplit("/", 1)
        iterm = scratch_block.findInst(cell).findITerm(pin_name)
        iterm.disconnect()
        iterm.connect(branch)
    branch_nets[branch.getName()] = (name, f"{label}_tap_{number}")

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
for layer, box in obstructions:
    odb.dbObstruction_create(scratch_block, scratch_tech.findLayer(layer), *(round(value * dbu) for value in box))
log(f"scratch session: {removed_cells} cells and {dropped} supply shapes outside the region removed, "
    f"{len(taps)} taps, {len(obstructions)} marker obstructions")

tcl(f"set_thread_count {threads}")
tcl("source flow/settings/route.tcl")
tcl("set_routing_layers -signal M2-M4")
tcl(f"global_route -congestion_report_file {eco}/reports/route_congestion.rpt -verbose")
for net in scratch_block.getNets():
    if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
# Held shapes far from every guide are left out, to keep the router's region
# query small; the check after routing reads the whole database.
guide_boxes = []
for net in scratch_block.getNets():
    if net.getName() in whole or net.getName() in branch_nets:
        for guide in net.getGuides():
            box = guide.getBox()
            guide_boxes.append((box.xMin() - GUIDE_MARGIN, box.yMin() - GUIDE_MARGIN,
                                box.xMax() + GUIDE_MARGIN, box.yMax() + GUIDE_MARGIN))
if not guide_boxes:
    fail("the global router gave the stage's nets no guides")
TILE = 5000
tiles = {}
for guide in guide_boxes:
    for tx in range(guide[0] // TILE, guide[2] // TILE + 1):
        for ty in range(guide[1] // TILE, guide[3] // TILE + 1):
            tiles.setdefault((tx, ty), []).append(guide)
near = 0
for layer, box, _ in held_shapes:
    candidates = [guide for tx in range(box[0] // TILE, box[2] // TILE + 1)
                  for ty in range(box[1] // TILE, box[3] // TILE + 1) for guide in tiles.get((tx, ty), [])]
    if any(inside(box, guide) for guide in candidates):
        odb.dbObstruction_create(scratch_block, layer, *box)
        near += 1
log(f"held shapes near the guides: {near} of {len(held_shapes)}")
iterations = os.environ.get("ECO_DROUTE_ITERATIONS", "$droute_end_iteration")
tcl(f"detailed_route -droute_end_iter {iterations} -output_drc {eco}/reports/route_drc.rpt -verbose 1")
tcl(f"write_def {eco}/{label}_route_scratch.def")

# ROUTER MARKERS
own = set(whole) | set(branch_nets)
markers = []
if os.path.exists(f"{eco}/reports/route_drc.rpt"):
    nets = []
    for line in open(f"{eco}/reports/route_drc.rpt"):
        stripped = line.strip()
        if stripped.startswith("srcs:"):
            nets = [item[4:] for item in stripped.split()[1:] if item.startswith("net:")]
        elif stripped.startswith("bbox ="):
            match = re.match(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)", stripped)
            if match is None:
                fail(f"marker line not understood: {stripped}")
            if any(name in own for name in nets):
                markers.append((match.group(5), [float(value) for value in match.groups()[:4]], nets))
log(f"router markers on the stage's nets: {len(markers)}")

# A marker against held wiring (an obstruction to the router) frees the held
# nets with a shape on its layer within FREE_DISTANCE, so that the next round
# routes them again whole; an obstruction on the marker would block the very
# pin access that the branch needs. Nets with shapes on the held masks stay.
start_masks = {}
to_free = set()
obstructed = []
for layer, box, nets in markers:
    area = [round(value * dbu) for value in box]
    near_nets = {owner for tech_layer, shape, owner in held_shapes
                 if tech_layer.getName() == layer and owner not in own
                 and shape[0] - FREE_DISTANCE <= area[2] and area[0] <= shape[2] + FREE_DISTANCE
                 and shape[1] - FREE_DISTANCE <= area[3] and area[1] <= shape[3] + FREE_DISTANCE}
    free = set()
    for owner in near_nets:
        if owner not in start_masks:
            start_net = start_block.findNet(owner)
            wire = None if start_net is None else start_net.getWire()
            start_masks[owner] = wire is not None and any(shape[0] in HELD_MASKS for shape in wire_boxes(wire))
        if not start_masks[owner]:
            free.add(owner)
    # A marker at a branch that frees no held net stands against the
    # branch's own kept wiring around its tap, so the net is routed whole.
    if not free:
        for name in nets:
            if name in branch_nets:
                owner = branch_nets[name][0]
                start_net = start_block.findNet(owner)
                wire = None if start_net is None else start_net.getWire()
                if wire is None or not any(shape[0] in HELD_MASKS for shape in wire_boxes(wire)):
                    free.add(owner)
    if free:
        to_free |= free
        log(f"marker on {layer} at {box[0]:.3f} {box[1]:.3f} frees {' '.join(sorted(plain(name) for name in free))}")
    else:
        obstructed.append((layer, box, nets))

# SPLICE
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
        fail(f"via {via.getName()} is not in the patched database")
    return found


routed_patches = def_patches(f"{eco}/{label}_route_scratch.def")
new_items = {}
unrouted = []
for source_name in sorted(own):
    target_name = branch_nets[source_name][0] if source_name in branch_nets else source_name
    source_net = scratch_block.findNet(source_name)
    if source_net.getWire() is None:
        unrouted.append(plain(source_name))
        continue
    items = decode(source_net, routed_patches)
    for item in items:
        if above_new_layers(item):
            fail(f"the router put a shape of {source_name} on {'/'.join(item_layers(item))}")
    new_items.setdefault(target_name, []).extend(items)
if unrouted:
    fail(f"nets left unrouted: {' '.join(unrouted)}")

for name, items in sorted(new_items.items()):
    for item in items:
        if item["kind"] == "via" and not item["tech"]:
            item["via"] = patched_via(item["via"])
    encode(patched_block.findNet(name), kept.get(name, []) + items, patched_tech, patched_block)


# READ BACK AND HELD MASKS
shape_changes = {}
for net, old, _, _ in changed:
    name = net.getName()
    after = [] if net.getWire() is None else wire_boxes(net.getWire())
    expected = [box for item in kept.get(name, []) + new_items.get(name, []) if item["kind"] != "patch" for box in item["boxes"]]
    if sorted(after) != sorted(expected):
        fail(f"net {name} does not read back as written")
    start_multiset = {}
    for box in start_shapes.get(name, []):
        start_multiset[box] = start_multiset.get(box, 0) + 1
    final_multiset = {}
    for box in [box for item in kept.get(name, []) + new_items.get(name, []) for box in item["boxes"]]:
        final_multiset[box] = final_multiset.get(box, 0) + 1
    for box in set(start_multiset) | set(final_multiset):
        delta = final_multiset.get(box, 0) - start_multiset.get(box, 0)
        if delta:
            counts = shape_changes.setdefault(box[0], [0, 0])
            counts[0 if delta < 0 else 1] += abs(delta)
            if box[0] in HELD_MASKS:
                fail(f"net {name} changed a shape on {box[0]} at {box[1:]}")

# CONNECTIVITY
# Every rerouted net must be one piece with its pins: a cut joins the metals
# above and below it.
LEVELS = {f"M{number}": 2 * number for number in range(1, 10)}
LEVELS.update({f"V{number}": 2 * number + 1 for number in range(0, 9)})


def pieces(boxes, groups):
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index
    for group in groups:
        for index in group[1:]:
            parent[root(index)] = root(group[0])
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if abs(LEVELS[a[0]] - LEVELS[b[0]]) <= 1 and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                parent[root(first)] = root(second)
    found = {}
    for index in range(len(boxes)):
        found.setdefault(root(index), []).append(boxes[index])
    return list(found.values())


open_nets = []
for net, _, _, _ in changed:
    if net.getWire() is None:
        continue
    boxes = wire_boxes(net.getWire())
    groups = []
    for iterm in net.getITerms():
        shapes = pin_boxes(iterm)
        groups.append(list(range(len(boxes), len(boxes) + len(shapes))))
        boxes += shapes
    found = pieces(boxes, [group for group in groups if group])
    if len(found) != 1:
        for piece in found:
            log(f"net {net.getName()}: piece of {len(piece)} shapes on {' '.join(sorted({box[0] for box in piece}))}, "
                f"{min(box[1] for box in piece) / dbu:.3f} {min(box[2] for box in piece) / dbu:.3f} "
                f"{max(box[3] for box in piece) / dbu:.3f} {max(box[4] for box in piece) / dbu:.3f} um")
        open_nets.append(net.getName())
if open_nets and not markers:
    fail(f"nets in more than one piece after routing: {' '.join(open_nets)}")
log(f"connectivity: {len(changed) - len(open_nets)} of {len(changed)} rerouted nets in one piece with their pins")

log("shapes changed by layer (removed, added): " + ", ".join(
    f"{layer} {removed} {added}" for layer, (removed, added) in sorted(shape_changes.items())))

# NEW WIRING
with open(f"{eco}/reports/route_wires.txt", "w") as listing:
    listing.write("net layer length_um\n")
    for name, items in sorted(new_items.items()):
        lengths = {}
        for item in items:
            if item["kind"] == "segment":
                (x1, y1), (x2, y2) = item["points"]
                lengths[item["layer"]] = lengths.get(item["layer"], 0) + abs(x2 - x1) + abs(y2 - y1)
        for layer, length in sorted(lengths.items()):
            listing.write(f"{plain(name)} {layer} {length / dbu:.3f}\n")
        log(f"new wiring of {plain(name)}: " + ", ".join(f"{layer} {length / dbu:.2f} um" for layer, length in sorted(lengths.items())))
with open(f"{eco}/reports/rerouted_nets.txt", "w") as listing:
    listing.write("\n".join(rerouted) + "\n")

# Area for the check
corners = [box[1:] for items in new_items.values() for item in items for box in item["boxes"]]
edge = 1000
with open(f"{eco}/reports/route_box.txt", "w") as listing:
    listing.write(" ".join(str(value) for value in (
        min(box[0] for box in corners) - edge, min(box[1] for box in corners) - edge,
        max(box[2] for box in corners) + edge, max(box[3] for box in corners) + edge)) + "\n")
odb.write_db(patched_db, os.environ.get("ECO_ROUTE_OUT", f"{eco}/{label}_2_route.odb"))
if markers:
    with open(obstruction_file, "a") as handle:
        for layer, box, _ in obstructed:
            handle.write(f"{layer} " + " ".join(f"{value:.4f}" for value in (box[0] - 0.001, box[1] - 0.001,
                                                                              box[2] + 0.001, box[3] + 0.001)) + "\n")
    with open(freed_file, "a") as handle:
        for name in sorted(to_free - freed):
            handle.write(name + "\n")
    log(f"router markers become obstructions in the next round: {len(obstructed)}; "
        f"held nets freed for the next round: {len(to_free - freed)}")
    sys.exit(3)
report.close()
