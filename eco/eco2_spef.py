#!/usr/bin/env python3
import os
import sys

start_path, estimate_path, listing, target = sys.argv[1:5]
label = os.environ.get("ECO_NAME", "eco2")
wanted = {line.split()[-1].replace("\\", "") for line in open(listing) if line.strip()}


def units(path):
    found = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                _, value, unit = line.split()
                found[line.split()[0]] = float(value) * {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}[unit]
            if line.startswith("*D_NET"):
                break
    if set(found) != {"*C_UNIT", "*R_UNIT"}:
        sys.exit(f"{label}_spef: no capacitance or resistance unit in {path}")
    return found


start_units = units(start_path)
estimate_units = units(estimate_path)
cap_scale = estimate_units["*C_UNIT"] / start_units["*C_UNIT"]
res_scale = estimate_units["*R_UNIT"] / start_units["*R_UNIT"]

# EXTRACTED NETS, LESS THE LISTED
name_map = {}
dropped = 0
with open(start_path) as spef, open(target, "w") as out:
    skipping = False
    in_map = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*"):
            fields = line.split(maxsplit=1)
            if fields[0][1:].isdigit():
                name_map[fields[0]] = fields[1].strip().replace("\\", "")
            else:
                in_map = False
        if line.startswith("*D_NET"):
            key = line.split()[1]
            skipping = name_map.get(key, key.replace("\\", "")) in wanted
            dropped += skipping
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False

    # LISTED NETS, ESTIMATED
    taken = set()
    with open(estimate_path) as estimate:
        section = None
        keep = False
        for line in estimate:
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                keep = name.replace("\\", "") in wanted
                if keep:
                    taken.add(name.replace("\\", ""))
                    out.write(f"*D_NET {name} {float(total) * cap_scale:.6g}\n")
                section = None
                continue
            if not keep:
                continue
            stripped = line.strip()
            if stripped in ("*CONN", "*CAP", "*RES", "*END"):
                section = stripped
                out.write(line)
            elif section == "*CAP" and stripped:
                fields = stripped.split()
                fields[-1] = f"{float(fields[-1]) * cap_scale:.6g}"
                out.write(" ".join(fields) + "\n")
            elif section == "*RES" and stripped:
                fields = stripped.split()
                fields[-1] = f"{float(fields[-1]) * res_scale:.6g}"
                out.write(" ".join(fields) + "\n")
            else:
                out.write(line)
            if stripped == "*END":
                keep = False
missing = sorted(wanted - taken)
if missing:
    sys.exit(f"{label}_spef: {len(missing)} listed nets have no estimate: {' '.join(missing[:10])}")
print(f"{label}_spef: {target}: {dropped} extracted nets replaced and {len(taken) - dropped} new nets added from the estimates")
