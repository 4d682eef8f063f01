import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
UNIT = re.compile(r"^([A-Za-z0-9_]+(?:\[[0-9]+\])?)\.")


def plain(name):
    return name.replace("\\", "").strip()


def unit_of(name):
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if name.endswith("_reg"):
        return "top"
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: power_units.py NETLIST FIGURE=INSTANCES ...")
    netlist, lists = sys.argv[1], sys.argv[2:]

    # CONNECTIVITY
    outputs = defaultdict(list)
    loads = defaultdict(list)
    with open(netlist) as file:
        text = file.read()
    for _cell, name, body in INSTANCE.findall(text):
        name = plain(name)
        for pin, net in CONNECTION.findall(body):
            net = plain(net)
            if pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                loads[net].append(name)

    # UNITS
    # Flops and clock gates keep their unit in the name (g_lane[3].u_lane..., u_merge...), while
    # most logic cells are numbered. A numbered cell takes the unit that most of its loads have.
    units = {}
    for name in set(outputs) | {load for names in loads.values() for load in names}:
        unit = unit_of(name)
        if unit:
            units[name] = unit
    changed = True
    while changed:
        changed = False
        for name, nets in outputs.items():
            if name in units:
                continue
            found = [units[load] for net in nets for load in loads.get(net, []) if load in units]
            if found:
                units[name] = max(set(found), key=found.count)
                changed = True

    # POWER BY UNIT
    figures = []
    power = defaultdict(lambda: defaultdict(float))
    for argument in lists:
        figure, path = argument.split("=", 1)
        figures.append(figure)
        with open(path) as file:
            for line in file:
                name, _cell, watts = line.split()
                power[units.get(plain(name), "ports")][figure] += 1e3 * float(watts)
    totals = {figure: sum(power[unit][figure] for unit in power) for figure in figures}
    print("%-14s" % "unit" + "".join("%14s" % (figure + " mW") for figure in figures))
    for unit in sorted(power, key=lambda unit: -power[unit][figures[0]]):
        print("%-14s" % unit + "".join("%14.3f" % power[unit][figure] for figure in figures))
    print("%-14s" % "total" + "".join("%14.3f" % totals[figure] for figure in figures))


if __name__ == "__main__":
    main()
