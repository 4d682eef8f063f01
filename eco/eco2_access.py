import os
import re
import sys

from eco2_wires import load, wire_boxes

eco = os.environ["ECO_DIR"]
label = os.environ.get("ECO_NAME", "eco2")
PINS = {
    "OR2x2": ("A", "B", "Y"), "BUFx4": ("A", "Y"), "AND2x2": ("A", "B", "Y"), "XOR2xp5": ("A", "B", "Y"),
    "INVx2": ("A", "Y"), "AOI22xp5": ("A1", "A2", "B1", "B2", "Y"), "OAI22xp5": ("A1", "A2", "B1", "B2", "Y"),
}
USED = os.environ.get("ECO_SPARE_CELLS", "OR2x2 BUFx4").split()   # the types that the edit may take
CLEARANCE = 50                           # M2 line end to a via's centre, dbu
MIN_TRACKS = 2                           # free tracks that each pin used needs

database, block = load(os.environ["START_ODB"])
tech = database.getTech()
m2 = tech.findLayer("M2")
tracks = sorted(block.findTrackGrid(m2).getGridY())

# SPARES AND THEIR PINS
spares = []
for inst in block.getInsts():
    match = re.match(r"^(spare_\d+)_[a-z]+_\d+$", inst.getName())
    cell = inst.getMaster().getName().split("_ASAP7")[0]
    if match and cell in USED:
        spares.append((inst, cell, match.group(1)))
if not spares:
    sys.exit(f"{label} access: no spare {' or '.join(USED)} in the start database")

# M2 SHAPES BY TRACK
# Every net's M2 wiring and via enclosures, the supply's too. A via on a
# spare's own pin is its tie, which the edit removes.
by_track = {}


def add(box, net_name):
    low = box[1]
    high = box[3]
    for y in tracks[max(0, bisect_left(low) - 1):bisect_left(high) + 1]:
        if low < y < high:
            by_track.setdefault(y, []).append((box, net_name))


def bisect_left(value):
    low, high = 0, len(tracks)
    while low < high:
        middle = (low + high) // 2
        if tracks[middle] < value:
            low = middle + 1
        else:
            high = middle
    return low


for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer() == m2:
                add((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net.getName())
    wire = net.getWire()
    if wire is None:
        continue
    for layer, *box in wire_boxes(wire):
        if layer == "M2":
            add(tuple(box), net.getName())

# ACCESS
# A track is free at a pin where it crosses one of the pin's upright M1 bars
# with room for a via cut and has no M2 shape of another net, or wiring of
# the spare's tie, within the clearance of the bar's centre. On release 1.3's
# layout a spare OR2x2 whose A pin had one free track was reached only with
# end-of-line markers, which the next two rounds did not clear, so a spare is
# used only where every pin that the edit needs has two.
blocked = {}
lines = []
for inst, cell, group in spares:
    ties = (f"{group}_low", f"{group}_high")
    for pin in PINS[cell]:
        iterm = inst.findITerm(pin)
        bars = [rect for layer, rect in iterm.getGeometries() if layer.getName() == "M1" and rect.dy() > rect.dx()]
        free = 0
        for bar in bars:
            centre = (bar.xMin() + bar.xMax()) // 2
            for y in tracks:
                if not (bar.yMin() + 9 <= y <= bar.yMax() - 9):
                    continue
                near = [(box, name) for box, name in by_track.get(y, [])
                        if box[0] < centre + CLEARANCE and box[2] > centre - CLEARANCE]
                # the tie's via on this pin goes with the edit
                near = [(box, name) for box, name in near
                        if not (name in ties and bar.xMin() <= (box[0] + box[2]) // 2 <= bar.xMax()
                                and box[2] - box[0] < 40)]
                if not near:
                    free += 1
        lines.append(f"{inst.getName()} {pin} {free}")
        if free < MIN_TRACKS:
            blocked.setdefault(inst.getName(), []).append(pin)

with open(f"{eco}/reports/spare_access.txt", "w") as listing:
    listing.write("spare pin free_tracks\n")
    listing.write("\n".join(lines) + "\n")
with open(f"{eco}/reports/spare_blocked.txt", "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(blocked)))
print(f"{label} access: {len(spares)} spare {' and '.join(USED)}, {len(blocked)} with a pin on fewer than {MIN_TRACKS} free M2 tracks")
