# The longest M3 segment of an ECO's new net (eco2_k_zero, or the one of
# FAULT_NETS with the longest) gets a copy on the nearest M3 wire of another
# net, as if the branch had been spliced one track over, which shorts the
# two nets.
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
from eco2_wires import wire_shapes  # noqa: E402

CANDIDATES = os.environ.get("FAULT_NETS", "eco2_k_zero").split()
OVERLAP = 500                            # shared run along y, dbu

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["FAULT_IN"])
block = database.getChip().getBlock()
m3 = database.getTech().findLayer("M3")


def segments(net):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    for item, _ in wire_shapes(wire):
        if not item.isVia() and item.getTechLayer() == m3:
            box = item.getBox()
            found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


longest = None
for name in CANDIDATES:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco2_branch_on_neighbour: no net {name} in {os.environ['FAULT_IN']}")
    for box in segments(net):
        if longest is None or box[3] - box[1] > longest[0]:
            longest = (box[3] - box[1], net, box)
if longest is None:
    sys.exit(f"eco2_branch_on_neighbour: {' '.join(CANDIDATES)} have no M3 segment")
_, ours, (x0, y0, x1, y1) = longest
NET = ours.getName()

# Nearest M3 wire of another signal net beside that segment
best = None
for net in block.getNets():
    if net == ours or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    for box in segments(net):
        if min(box[3], y1) - max(box[1], y0) < OVERLAP or box[0] == x0:
            continue
        gap = abs(box[0] - x0)
        if best is None or gap < best[0]:
            best = (gap, net.getName(), box)
if best is None:
    sys.exit(f"eco2_branch_on_neighbour: no M3 wire of another net beside {NET}")
gap, neighbour, (bx0, by0, bx1, by1) = best

centre = (bx0 + bx1) // 2
encoder = odb.dbWireEncoder()
encoder.append(ours.getWire())
encoder.newPath(m3, "ROUTED")
encoder.addPoint(centre, max(by0, y0) + (bx1 - bx0) // 2)
encoder.addPoint(centre, min(by1, y1) - (bx1 - bx0) // 2)
encoder.end()
dbu = block.getDbUnitsPerMicron()
print(f"eco2_branch_on_neighbour: {NET} has an M3 wire on {neighbour} at x {centre / dbu:.3f} um, "
      f"{gap / dbu:.3f} um from its own segment at x {(x0 + x1) / 2 / dbu:.3f} um")
odb.write_db(database, os.environ["FAULT_OUT"])
