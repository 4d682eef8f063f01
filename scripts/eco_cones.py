#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import itertools
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
MACRO = re.compile(r"^fake")
FUNCTIONS = {}         # cell -> {output pin: Liberty function}
DIRECTIONS = {}        # cell -> {pin: direction}
WIDTH = 8192           # random patterns simulated at once
MASK = (1 << WIDTH) - 1


def python_function(function):
    """A Liberty function as a Python expression over W-bit integers."""
    if "!(" in function.replace(" ", ""):
        raise SystemExit(f"eco_cones: cannot read the function '{function}'")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", function)
    expression = re.sub(r"!\s*(v\['\w+'\])", r"(MASK ^ \1)", expression)
    expression = expression.replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        return "MASK" if expression.strip() == "1" else "0"
    return expression


ROUNDS = 8             # the first unbiased, the others with a bias drawn per leaf
ROUND = [0]


def leaf_value(key):
    """The random patterns of one leaf, the same for the same leaf in both
    netlists. Beyond the first round each leaf is biased towards 0 or 1
    (probability of a 1: 1/16, 1/4, 1/2, 3/4 or 15/16), so that conditions
    on many leaves at once (a counter at its last value) are met often."""
    seed = int.from_bytes(hashlib.sha256(f"{ROUND[0]}:{key}".encode()).digest()[:8], "little")
    draw = random.Random(seed)
    if ROUND[0] == 0:
        return draw.getrandbits(WIDTH)
    bias = draw.choice(("and4", "and2", "plain", "or2", "or4"))
    words = [draw.getrandbits(WIDTH) for _ in range(4)]
    if bias == "and4":
        return words[0] & words[1] & words[2] & words[3]
    if bias == "and2":
        return words[0] & words[1]
    if bias == "or2":
        return words[0] | words[1]
    if bias == "or4":
        return words[0] | words[1] | words[2] | words[3]
    return words[0]


def read_liberty_directions(paths):
    """Pin directions of every cell in the Liberty files: {cell: {pin: dir}}."""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            # The cell's body ends at the next cell or the end of the file
            following = re.compile(r"\bcell\s*\(").search(text, start)
            body = text[start:following.start() if following else len(text)]
            pins = directions.setdefault(cell, {})
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin_match.end():pin_match.end() + 4000]
                rest = rest[:re.compile(r"\bpin\s*\(").search(rest).start()] if re.compile(r"\bpin\s*\(").search(rest) else rest
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", rest)
                if direction:
                    pins[pin_match.group(1)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest)
                if function and direction and direction.group(1) == "output":
                    FUNCTIONS.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
            # Bus pins of the macros: bus (NAME) { ... direction : input
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                rest = body[bus_match.end():bus_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", rest)
                if direction:
                    pins[bus_match.group(1)] = direction.group(1)
    return directions


TOKEN = r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}        # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}       # net -> (cell, pin) or ("PORT", name)
        self.sinks = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("wire", "input", "output"):
                match = re.match(r"(wire|input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                if not match:
                    raise SystemExit(f"eco_cones: cannot read '{statement[:80]}' in {path}")
                kind, _, high, low, name = match.groups()
                name = clean(name)
                if kind == "wire":
                    continue
                names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(names)
                continue
            if head == "assign":
                raise SystemExit(f"eco_cones: an assign statement in {path}: '{statement[:80]}'")
            match = re.match(r"([\w]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_cones: cannot read '{statement[:80]}' in {path}")
            master, name, connections = match.groups()
            name = clean(name)
            if master not in directions:
                raise SystemExit(f"eco_cones: cell {master} ({name}) has no Liberty view")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                value = value.strip()
                if value.startswith("{"):
                    # A concatenation on a bus pin: most significant bit first
                    bits = [clean(bit) for bit in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    if not re.fullmatch(TOKEN, value):
                        raise SystemExit(f"eco_cones: cannot read the connection .{pin}({value}) of {name}")
                    pins[pin] = clean(value)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin) or directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"eco_cones: pin {master}/{pin} has no direction")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        self.memo = {}
        self.values = {}
        self.alias = {}
        self.hide_unnamed = False

    def master(self, cell):
        return self.cells[cell][0]

    def is_leaf_cell(self, cell):
        master = self.master(cell)
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def leaf(self, net):
        """The leaf that a net is, or None for a net driven by logic."""
        driver = self.driver.get(net)
        if driver is None:
            return ("UNDRIVEN", net)
        cell, pin = driver
        if cell == "PORT":
            return ("PORT", pin)
        master = self.master(cell)
        if TIE.match(master):
            return ("CONST", "1" if "HI" in master else "0")
        if self.is_leaf_cell(cell):
            if cell in self.alias:
                return ("CELL", f"{self.alias[cell]}/{pin}")
            if self.unnamed(cell) and self.hide_unnamed:
                return ("UNNAMED", f"{self.clock_source(cell)}/{pin}")
            return ("CELL", f"{cell}/{pin}")
        return None

    @staticmethod
    def unnamed(cell):
        """Flops that synthesis left with a generated name (recoded state bits)."""
        return re.fullmatch(r"_\d+_", cell) is not None

    def signature(self, net):
        """Hash of the cone that drives a net, in terms of its leaves."""
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            text = ":".join(leaf)
        else:
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            parts = [f"{master}.{pin}"]
            for input_pin in sorted(pins):
                if input_pin != pin:
                    parts.append(f"{input_pin}={self.signature(pins[input_pin])}")
            text = "(" + ",".join(parts) + ")"
        digest = hashlib.sha256(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def value(self, net):
        """Simulated patterns of a net, from random patterns on its cone's leaves."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf[0] == "CONST":
                    self.values[top] = MASK if leaf[1] == "1" else 0
                else:
                    self.values[top] = leaf_value(":".join(leaf))
                stack.pop()
                continue
            cell, pin = self.driver[top]
            master, pins = self.cells[cell]
            missing = [input_net for input_pin, input_net in pins.items()
                       if input_pin != pin and input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTIONS.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_cones: {master}/{pin} has no function")
            v = {input_pin: self.values[input_net] for input_pin, input_net in pins.items() if input_pin != pin}
            self.values[top] = eval(python_function(function), {"MASK": MASK, "v": v}) & MASK
            stack.pop()
        return self.values[net]

    def cone(self, net, cells, leaves):
        """Collects the logic cells and leaf nets of a net's cone."""
        leaf = self.leaf(net)
        if leaf is not None:
            leaves[net] = leaf
            return
        cell, pin = self.driver[net]
        if cell in cells:
            return
        cells.add(cell)
        for input_pin, input_net in self.cells[cell][1].items():
            if input_pin != pin:
                self.cone(input_net, cells, leaves)

    def endpoints(self):
        """{endpoint: net}: flop D, clock gate enable, macro inputs, output ports."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if MACRO.match(master):
                for pin, net in pins.items():
                    if (pin, net) and net in self.sinks and (name, pin) in self.sinks[net]:
                        points[f"{name}/{pin}"] = net
            elif CLOCK_GATE.match(master):
                points[f"{name}/ENA"] = pins["ENA"]
            elif SEQUENTIAL.match(master):
                points[f"{name}/D"] = pins["D"]
        for port in self.outputs:
            points[f"PORT:{port}"] = port
        return points

    def clock_source(self, cell):
        """The clock gate or port behind a flop's clock pin."""
        net = self.cells[cell][1].get("CLK")
        driver = self.driver.get(net)
        return "none" if driver is None else driver[0] if driver[0] != "PORT" else f"port {driver[1]}"


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Changed fan-in cones between the released and the ECO's synthesis netlists")
    parser.add_argument("--old", required=True, help="the released synthesis netlist")
    parser.add_argument("--new", required=True, help="the ECO's synthesis netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--out", required=True, help="prefix of the files written")
    args = parser.parse_args()

    directions = read_liberty_directions(args.lib)
    DIRECTIONS.update(directions)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    # Flops with generated names (recoded state bits) get a new number in
    # every synthesis: pair them within each clock by the function of their D
    # pins, trying every pairing of a group.
    def anonymous_groups(netlist):
        groups = defaultdict(list)
        for cell, (master, pins) in netlist.cells.items():
            if netlist.unnamed(cell) and SEQUENTIAL.match(master) and not CLOCK_GATE.match(master):
                groups[(master, netlist.clock_source(cell))].append(cell)
        return groups
    old_groups = anonymous_groups(old)
    new_groups = anonymous_groups(new)
    for key, new_cells in sorted(new_groups.items()):
        old_cells = sorted(old_groups.get(key, []))
        if len(old_cells) != len(new_cells) or len(new_cells) > 7:
            print(f"eco_cones: flops with generated names on {key} can't be paired "
                  f"({len(old_cells)} before, {len(new_cells)} after)")
            continue
        found = []
        for order in itertools.permutations(sorted(new_cells)):
            new.alias.update(dict(zip(order, old_cells)))
            new.values = {}
            if all(new.value(new.cells[cell][1]["D"]) == old.value(old.cells[partner][1]["D"])
                   for cell, partner in zip(order, old_cells)):
                found.append(order)
        if len(found) == 1:
            new.alias.update(dict(zip(found[0], old_cells)))
        else:
            for cell in new_cells:
                new.alias.pop(cell, None)
            print(f"eco_cones: flops with generated names on {key}: {len(found)} pairings fit")
        new.values = {}
    unpaired = sorted(cell for cells in new_groups.values() for cell in cells if cell not in new.alias)
    if unpaired:
        print(f"eco_cones: {len(unpaired)} flops with generated names have no partner: {unpaired[:10]}")

    old_points = old.endpoints()
    new_points = {}
    for point, net in new.endpoints().items():
        cell, _, pin = point.rpartition("/")
        new_points[f"{new.alias.get(cell, cell)}/{pin}" if cell in new.alias else point] = net
    flops = lambda netlist: {name for name, (master, _) in netlist.cells.items()
                             if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master)}
    new_flops = {new.alias.get(cell, cell) for cell in flops(new)}
    removed = sorted(flops(old) - new_flops)
    added = sorted(new_flops - flops(old))
    vanished = sorted(set(old_points) - set(new_points) - {f"{name}/D" for name in removed})
    if vanished:
        raise SystemExit(f"eco_cones: endpoints other than removed flops vanished: {vanished[:10]}")

    # An endpoint has changed when its cone reads a removed or an added flop,
    # or when any round of patterns gives it other values than before.
    changed = set()
    for point in sorted(new_points):
        if point not in old_points:
            changed.add(point)
            continue
    def reached(netlist, flops_from, points):
        """Endpoints whose cones read any of the given flops."""
        point_of_net = defaultdict(list)
        for point, net in points.items():
            point_of_net[net].append(point)
        nets = [net for name in flops_from for pin, net in netlist.cells[name][1].items()
                if pin in ("Q", "QN")]
        seen = set(nets)
        found = set()
        while nets:
            net = nets.pop()
            found.update(point_of_net.get(net, []))
            for cell, pin in netlist.sinks.get(net, []):
                if netlist.is_leaf_cell(cell):
                    continue
                for output_pin, output_net in netlist.cells[cell][1].items():
                    direction = DIRECTIONS[netlist.master(cell)].get(output_pin)
                    if direction == "output" and output_net not in seen:
                        seen.add(output_net)
                        nets.append(output_net)
        return found
    new_names = {new.alias.get(cell, cell): cell for cell in new.cells}
    by_reach = (reached(old, removed, old_points) | reached(new, [new_names[name] for name in added], new_points))
    by_reach &= set(new_points)
    print(f"eco_cones: {len(by_reach)} endpoints read a removed or an added flop")
    changed.update(by_reach)
    by_rounds = defaultdict(int)
    for round_number in range(ROUNDS):
        ROUND[0] = round_number
        old.values = {}
        new.values = {}
        for point in sorted(new_points):
            if point in old_points and point not in changed:
                if new.value(new_points[point]) != old.value(old_points[point]):
                    changed.add(point)
                    by_rounds[round_number] += 1
    print("eco_cones: endpoints first found changed by pattern round: "
          + ", ".join(f"round {number}: {count}" for number, count in sorted(by_rounds.items())))
    changed = sorted(changed)

    cells = set()
    leaves = {}
    for point in changed:
        new.cone(new_points[point], cells, leaves)
    cell_list = sorted(cells)
    masters = defaultdict(int)
    for cell in cell_list:
        masters[new.master(cell)] += 1
    undriven = sorted(net for net, leaf in leaves.items() if leaf[0] == "UNDRIVEN")
    if undriven:
        raise SystemExit(f"eco_cones: the changed cones read undriven nets: {undriven[:10]}")

    result = {
        "old": args.old,
        "new": args.new,
        "endpoints_changed": changed,
        "endpoint_nets": {point: new_points[point] for point in changed},
        "registers_removed": removed,
        "registers_added": {name: {"master": new.master(name), "clock": new.clock_source(name)} for name in added},
        "flops_paired": dict(sorted(new.alias.items())),
        "cone_cells": {cell: {"master": new.master(cell), "pins": new.cells[cell][1]} for cell in cell_list},
        "cone_masters": dict(sorted(masters.items())),
        "leaves": {net: list(leaf) for net, leaf in sorted(leaves.items())},
        "counts": {
            "old_cells": len(old.cells), "new_cells": len(new.cells),
            "endpoints": len(new_points), "endpoints_changed": len(changed),
            "cone_cells": len(cell_list), "leaves": len(leaves),
            "registers_removed": len(removed), "registers_added": len(added),
        },
    }
    with open(args.out + ".json", "w") as handle:
        json.dump(result, handle, indent=1)

    with open(args.out + ".tcl", "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}; do not edit\n")
        handle.write("set eco_endpoints {\n")
        for point in changed:
            handle.write(f"  {{{point}}} {{{new_points[point]}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_registers_removed {tcl_list(removed)}\n")
        handle.write(f"set eco_registers_added {tcl_list(added)}\n")
        handle.write("set eco_cells {\n")
        for cell in cell_list:
            master, pins = new.cells[cell]
            pin_text = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{cell}}} {{{master} {{{pin_text}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            handle.write(f"  {{{net}}} {{{leaf[0]} {{{leaf[1]}}}}}\n")
        handle.write("}\n")

    with open(args.out + ".txt", "w") as handle:
        handle.write(f"ECO cones: {args.old} -> {args.new}\n")
        for key, value in result["counts"].items():
            handle.write(f"  {key}: {value}\n")
        handle.write("registers removed: " + ", ".join(removed) + "\n")
        handle.write("registers added: " + ", ".join(f"{name} (clock from {info['clock']})"
                                                     for name, info in result["registers_added"].items()) + "\n")
        handle.write("endpoints changed:\n")
        for point in changed:
            handle.write(f"  {point}\n")
        handle.write("cone cells by master:\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master}: {count}\n")
        handle.write("leaves by kind:\n")
        kinds = defaultdict(int)
        for leaf in leaves.values():
            kinds[leaf[0]] += 1
        for kind, count in sorted(kinds.items()):
            handle.write(f"  {kind}: {count}\n")
    print(open(args.out + ".txt").read().split("endpoints changed")[0].rstrip())
    print(f"eco_cones: {len(changed)} endpoints changed, {len(cell_list)} cells in their cones")


if __name__ == "__main__":
    main()
