import os
import sys

from eco2_wires import load, shape_via, wire_shapes

eco = os.environ["ECO_DIR"]
label = os.environ.get("ECO_NAME", "eco2")
HELD = ("M5", "M6", "M7")

_, block = load(os.environ["START_ODB"])
dbu = block.getDbUnitsPerMicron()

names = []
for line in open(f"{eco}/reports/netlist_nets.txt"):
    kind, name = line.split()
    if kind in ("changed", "loadless"):
        names.append(name)
if not names:
    sys.exit(f"{label} masks: no changed net listed")

rows = []
for name in names:
    net = block.findNet(name.replace("[", "\\[").replace("]", "\\]")) or block.findNet(name)
    if net is None:
        sys.exit(f"{label} masks: net {name} is not in the start database")
    wire = net.getWire()
    if wire is None:
        continue
    lengths = {}
    vias = {}
    for item, _ in wire_shapes(wire):
        if item.isVia():
            via = shape_via(item)
            if via.getTopLayer().getName() in HELD:
                vias[via.getName()] = vias.get(via.getName(), 0) + 1
        elif item.getTechLayer().getName() in HELD:
            layer = item.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0) + max(item.getDX(), item.getDY())
    if lengths or vias:
        rows.append((name, lengths, vias))

with open(f"{eco}/reports/masks.txt", "w") as listing:
    listing.write("net wiring_um vias\n")
    for name, lengths, vias in rows:
        wiring = " ".join(f"{layer}:{length / dbu:.2f}" for layer, length in sorted(lengths.items())) or "-"
        cuts = " ".join(f"{via}:{count}" for via, count in sorted(vias.items())) or "-"
        listing.write(f"{name} {wiring} {cuts}\n")
print(f"{label} masks: {len(rows)} of {len(names)} changed nets have shapes on M5 to M7 in the start database: "
      + (", ".join(name for name, _, _ in rows) or "none"))
