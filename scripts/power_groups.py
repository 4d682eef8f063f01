import gzip
import itertools
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ORIGIN_HEADER = ["instance", "cell", "area_um2", "stage", "origin"]
ORIGINS = [
    ("synthesized", "synthesized logic (clock gates included)"),
    ("scan", "scan flops (synthesized flops, scan twins)"),
    ("tie", "tie cells"),
    ("spare", "spare groups (cells and their ties)"),
    ("port", "port buffers"),
    ("placement", "buffers of timing-driven placement"),
    ("repair", "design repair (slew, capacitance, wire)"),
    ("setup", "setup repair (rebuffer, split, clone)"),
    ("load_split", "load split clones (global route)"),
    ("tree", "clock tree"),
    ("hold", "hold cells"),
    ("eco", "ECO 1 cells"),
]
BANK = re.compile(r"g_rf_level\[(\d+)\]\.u_level\.u_(even|odd)\.")
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
TOLERANCE_MW = 0.001


def fail(message):
    print(f"power_groups FAIL ({message})")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as file:
            return file.read()
    return path.read_text()


# LIBERTY
# Groups with their simple and complex attributes; enough of the format for
# the units, the pins' internal power tables and the flops' ff groups.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
                continue
            if token == ";":
                position += 1
                continue
            following = tokens[position + 1]
            if following == ":":
                # A value runs to the semicolon, or to the next statement where one is missing
                end = position + 3
                while tokens[end] not in (";", "}") and tokens[end + 1] not in (":", "("):
                    end += 1
                stack[-1].attrs[token] = unquote(" ".join(tokens[position + 2:end]))
                position = end + 1 if tokens[end] == ";" else end
                continue
            if following != "(":
                raise ValueError(f"unexpected {token!r}")
            end = tokens.index(")", position)
            args = [unquote(word) for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex[token] = args
                position = end + 1
    except (IndexError, ValueError) as error:
        fail(f"cannot read the Liberty file {path}: {error}")
    if len(stack) != 1 or not root.groups:
        fail(f"cannot read the Liberty file {path}: unbalanced groups")
    return root.groups[0]


def unit_scale(text, unit, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([fpnum]?)" + unit + r"\s*", text, re.I)
    if not match:
        fail(f"{path}: unit {text!r}")
    return float(match.group(1)) * SCALE[match.group(2).lower()]


class Library:
    def __init__(self, path):
        self.path = path
        self.group = parse_liberty(read_text(path), path)
        attrs = self.group.attrs
        load = self.group.complex.get("capacitive_load_unit")
        if "voltage_unit" not in attrs or "time_unit" not in attrs or not load or len(load) != 2:
            fail(f"{path}: no voltage, time or capacitance unit")
        volt = unit_scale(attrs["voltage_unit"], "V", path)
        capacitance = float(load[0]) * SCALE[load[1][0].lower()] if load[1][0].lower() in SCALE else None
        if capacitance is None:
            fail(f"{path}: capacitance unit {load}")
        # The timer scales internal power tables by the voltage unit squared
        # times the capacitance unit
        self.energy_j = volt * volt * capacitance
        self.time_s = unit_scale(attrs["time_unit"], "s", path)
        self.cells = {group.args[0]: group for group in self.group.find("cell")}


def table_value(group, slew_s, library, where):
    values = [float(value) for text in group.complex.get("values", []) for value in text.split(",")]
    index = [float(value) for text in group.complex.get("index_1", []) for value in text.split(",")]
    if not values:
        fail(f"{library.path}: {where} has no values")
    if len(values) == 1 or len(set(values)) == 1:
        return values[0]
    if len(index) != len(values):
        fail(f"{library.path}: {where} is not a table of one index")
    if slew_s is None:
        fail(f"{where}: its power depends on the slew, and sign-off's timing gives none")
    slew = slew_s / library.time_s
    for upper in range(1, len(index)):
        if slew <= index[upper] or upper == len(index) - 1:
            lower = upper - 1
            return values[lower] + (values[upper] - values[lower]) * (slew - index[lower]) / (index[upper] - index[lower])
    return values[-1]


# WHEN CONDITIONS
# Probability of a condition from the pins' duties taken as independent,
# which is how the timer weighs a conditional power table.
CONDITION = re.compile(r"\s*([A-Za-z_]\w*|[01!*&+|()'^])")


def parse_condition(text, where):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = CONDITION.match(text, position)
        if not match:
            fail(f"{where}: condition {text!r} not understood")
        tokens.append(match.group(1))
        position = match.end()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = product()
        while peek() in ("+", "|", "^"):
            node = (take(), node, product())
        return node

    def product():
        node = factor()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("*", node, factor())
        return node

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("!", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"{where}: condition {text!r} not understood")
        elif token in ("0", "1"):
            node = int(token)
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = token
        else:
            fail(f"{where}: condition {text!r} not understood")
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"{where}: condition {text!r} not understood")
    return tree


def evaluate(node, values):
    if isinstance(node, int):
        return node
    if isinstance(node, str):
        return values[node]
    if node[0] == "!":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"*": left & right, "+": left | right, "|": left | right, "^": left ^ right}[node[0]]


TRUE_ROWS = {}


def condition_probability(when, duties, where):
    if when not in TRUE_ROWS:
        tree = parse_condition(when, where)
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
        rows = [values for values in itertools.product((0, 1), repeat=len(names))
                if evaluate(tree, dict(zip(names, values)))]
        TRUE_ROWS[when] = (names, rows)
    names, rows = TRUE_ROWS[when]
    for name in names:
        if name not in duties:
            fail(f"{where}: no activity for pin {name} of the condition {when}")
    probability = 0.0
    for values in rows:
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duties[name] if value else 1.0 - duties[name]
        probability += weight
    return probability


def pin_energy(library, cell, pin, slews, duties, where):
    """Energy per transition of an input pin, in J, as the timer charges it: each
    internal power group's rise and fall energies averaged, weighted by its condition."""
    groups = cell.find("pin", pin)
    if len(groups) != 1:
        fail(f"{library.path}: cell {cell.args[0]} has no pin {pin}")
    powers = [group for group in groups[0].find("internal_power") if "related_pin" not in group.attrs]
    if not powers:
        fail(f"{library.path}: pin {pin} of {cell.args[0]} has no internal power")
    energy = 0.0
    for power in powers:
        edges = []
        for edge, slew in zip(("rise_power", "fall_power"), slews):
            tables = power.find(edge)
            edges.append(table_value(tables[0], slew, library, f"{where} {edge}") if tables else 0.0)
        weight = condition_probability(power.attrs["when"], duties, where) if "when" in power.attrs else 1.0
        energy += weight * sum(edges) / 2
    return energy * library.energy_j


# SIGN-OFF FOLDER
def read_power_script(folder):
    text = read_text(folder / "power.tcl")
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    annotate = re.search(r'set ::so::annotate "(.*?)"', text)
    if not libraries or not annotate:
        fail(f"{folder / 'power.tcl'}: no Liberty list or activity file")
    return re.findall(r'"([^"]+)"', libraries.group(1)), Path(annotate.group(1))


def read_instances(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number}: {len(fields)} fields, {len(HEADER)} expected")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power figure is not a number")
            if not all(math.isfinite(value) and value >= 0.0 for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number}: a power figure is negative or not finite")
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-18:
                fail(f"{path} line {number}: total is not internal + switching + leakage")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_origins(path):
    rows = {}
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    if not lines or lines[0].rstrip("\n").split("\t") != ORIGIN_HEADER:
        fail(f"{path}: header is not {' '.join(ORIGIN_HEADER)}")
    known = {key for key, _ in ORIGINS} | {"macro", "physical"}
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip("\n").split("\t")
        try:
            area = float(fields[2])
        except (ValueError, IndexError):
            area = None
        if len(fields) != len(ORIGIN_HEADER) or fields[4] not in known or area is None:
            fail(f"{path} line {number}: not an instance, cell, area, stage and origin")
        rows[fields[0]] = (fields[1], area, fields[3], fields[4])
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{([-+.eE0-9]+) ([-+.eE0-9]+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path} line {number}: not a pin's density and duty")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_slews(path):
    slews = {}
    if not path.is_file():
        fail(f"no timing facts {path}")
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "register":
                continue
            try:
                slews.setdefault(fields[1], (1e-9 * float(fields[6]), 1e-9 * float(fields[7])))
            except (ValueError, IndexError):
                fail(f"{path}: register line of {fields[1:2]} has no slews")
    if not slews:
        fail(f"{path}: no register clock pins")
    return slews


def macro_power(config):
    """The specification's power of each macro master, in mW, from the
    configuration's [power.macro_mw] and the files it includes."""
    root = config.resolve().parents[1]
    found = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"no sign-off configuration {path}")
        with open(path, "rb") as file:
            data = tomllib.load(file)
        found.update(data.get("power", {}).get("macro_mw", {}))
        included = data.get("include", [])
        pending += [root / name for name in ([included] if isinstance(included, str) else included)]
    return found


def mw(watts, digits=3):
    return f"{1e3 * watts:10.{digits}f}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_groups.py SIGNOFF_LEVEL CONFIG ORIGINS")
    level, config, origins_path = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    folder = level / "power"
    instances_path = Path(os.environ.get("POWER_INSTANCES", folder / "instances.tsv"))
    if not instances_path.is_file():
        fail(f"no instance table {instances_path}")

    # INPUTS
    report_path = level / "report.json"
    if not report_path.is_file():
        fail(f"no report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    signoff_mw = report.get("figures", {}).get("power_mw")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    run = [re.search(r"mode (\S+), corner (\S+)$", item.get("text", "")) for item in items if item.get("name") == "total"]
    if signoff_mw is None or not run or not run[0]:
        fail(f"{report_path}: no power figure or no mode and corner")
    mode, corner = run[0].groups()
    library_paths, activity_path = read_power_script(folder)
    instances = read_instances(instances_path)
    origins = read_origins(origins_path)
    activity = read_activity(activity_path)
    slews = read_slews(level / "timing" / mode / corner / "sta.tsv")
    clock_cells = set()
    clocks_log = read_text(folder / "clocks.log")
    if "SCRIPT FINISHED" not in clocks_log:
        fail(f"{folder / 'clocks.log'} did not finish")
    for line in clocks_log.splitlines():
        if line.startswith("GROUP clock "):
            clock_cells.add(line[len("GROUP clock "):])
    if not clock_cells:
        fail(f"{folder / 'clocks.log'}: no clock network cells")
    specification = macro_power(config)

    # INSTANCES AGAINST ORIGINS
    for name, (cell, *_power) in instances.items():
        if name not in origins:
            fail(f"{name} is not in the origin list {origins_path}")
        if origins[name][0] != cell:
            fail(f"{name} is {cell} in the power table and {origins[name][0]} in the origin list")
    extra = set(origins) - set(instances)
    if extra:
        fail(f"{len(extra)} instances of the origin list are not in the power table, {sorted(extra)[0]} first")
    missing = clock_cells - set(instances)
    if missing:
        fail(f"clock network cell {sorted(missing)[0]} is not in the power table")

    # LIBERTY OF THE CELLS USED
    # Only the macros' and the flops' views are read
    needed = {cell for cell, *_ in instances.values() if cell.startswith(("SDF", "DFF"))}
    needed |= {instances[name][0] for name in instances if origins[name][3] == "macro"}
    wanted = re.compile(r"\bcell\s*\(\s*\"?(" + "|".join(map(re.escape, sorted(needed))) + r")\"?\s*\)")
    libraries = {}
    for path in library_paths:
        if wanted.search(read_text(path)):
            library = Library(path)
            for cell in library.cells:
                libraries.setdefault(cell, library)

    def liberty(cell):
        if cell not in libraries:
            fail(f"no Liberty cell {cell} among sign-off's power views")
        return libraries[cell], libraries[cell].cells[cell]

    def pin_activity(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity for {name}/{pin}")
        return activity[key]

    def duties(name, cell_group):
        found = {}
        for pin in cell_group.find("pin"):
            key = f"{name}.{pin.args[0]}"
            if key in activity:
                found[pin.args[0]] = activity[key][1]
        return found

    # MACROS
    macros = {name: row for name, row in instances.items() if origins[name][3] == "macro"}
    for master in specification:
        if master not in {row[0] for row in macros.values()}:
            fail(f"power.macro_mw names {master}, which is not a macro of the layout")
    banks, tables = [], []
    for name in sorted(macros):
        _library, cell_group = liberty(macros[name][0])
        pins = {pin.args[0] for pin in cell_group.find("pin")}
        (banks if {"rclk", "wclk"} <= pins else tables).append(name)
    if len(banks) != 8:
        fail(f"{len(banks)} register-file banks with rclk and wclk, 8 expected")

    rows = []
    bank_pins = []
    for name in sorted(banks, key=lambda name: BANK.search(name).groups() if BANK.search(name) else (name, "")):
        library, cell_group = liberty(macros[name][0])
        match = BANK.search(name)
        label = f"level {match.group(1)} {match.group(2)}" if match else name
        for pin in ("rclk", "wclk"):
            density, _duty = pin_activity(name, pin)
            slew = slews.get(f"{name}/{pin}", (None, None))
            energy = pin_energy(library, cell_group, pin, slew, duties(name, cell_group), f"{name}/{pin}")
            rows.append((f"register-file clock pin, {label} {pin}", density * energy, ""))
            bank_pins.append((name, label, pin, energy, density))
    bank_clock = sum(energy * density for *_rest, energy, density in bank_pins)
    bank_dynamic = sum(macros[name][1] + macros[name][2] for name in banks)
    if bank_clock > bank_dynamic * (1 + 1e-6):
        fail(f"the bank clock pins ({1e3 * bank_clock:.3f} mW) exceed the banks' internal and switching power")
    rows.append(("register-file data, address and enable pins", bank_dynamic - bank_clock, "remainder"))
    rows.append(("register-file leakage", sum(macros[name][3] for name in banks), ""))
    for name in tables:
        library, cell_group = liberty(macros[name][0])
        label = "length table" if "ltable" in name else name
        clocks = [pin.args[0] for pin in cell_group.find("pin") if pin.attrs.get("clock") == "true"]
        clock_watts = 0.0
        for pin in clocks:
            density, _duty = pin_activity(name, pin)
            slew = slews.get(f"{name}/{pin}", (None, None))
            clock_watts += density * pin_energy(library, cell_group, pin, slew, duties(name, cell_group), f"{name}/{pin}")
        rows.append((f"{label} macro, clock pin ({', '.join(clocks)})", clock_watts, ""))
        rows.append((f"{label} macro, other pins", macros[name][1] + macros[name][2] - clock_watts, "remainder"))
        rows.append((f"{label} macro, leakage", macros[name][3], ""))
    by_master = defaultdict(int)
    for name in macros:
        by_master[macros[name][0]] += 1
    bank_masters = {macros[name][0] for name in banks}
    for kind, masters in (("register files", bank_masters), ("length table", set(by_master) - bank_masters)):
        milliwatts = sum(by_master[master] * specification.get(master, 0.0) for master in masters)
        count = sum(by_master[master] for master in masters)
        rows.append((f"specification's assumed macro power, {kind} ({count} {'macro' if count == 1 else 'macros'})",
                     1e-3 * milliwatts, "added by sign-off"))

    # STANDARD CELLS
    cells = {name: row for name, row in instances.items() if origins[name][3] not in ("macro", "physical")}
    gates = [name for name in cells if name in clock_cells and cells[name][0].startswith("ICG")]
    buffers = [name for name in cells if name in clock_cells and not cells[name][0].startswith("ICG")]
    for name in clock_cells:
        if name not in cells:
            fail(f"clock network cell {name} is not a standard cell")
    flop_clock = 0.0
    flops = 0
    quiet = [0, 0.0, 0.0]
    for name, (cell, internal, _switching, _leakage) in cells.items():
        if name in clock_cells:
            continue
        library, cell_group = liberty(cell) if cell.startswith(("SDF", "DFF")) else (None, None)
        if cell_group is None or not (cell_group.find("ff") or cell_group.find("ff_bank")):
            continue
        pin = [group.args[0] for group in cell_group.find("pin") if group.attrs.get("clock") == "true"]
        if len(pin) != 1:
            fail(f"{cell} has no single clock pin")
        density, _duty = pin_activity(name, pin[0])
        slew = slews.get(f"{name}/{pin[0]}")
        if slew is None:
            fail(f"no slew for {name}/{pin[0]} in sign-off's timing")
        pin_duties = duties(name, cell_group)
        watts = density * pin_energy(library, cell_group, pin[0], slew, pin_duties, f"{name}/{pin[0]}")
        flop_clock += watts
        flops += 1
        # Flops whose other pins never switch: their whole internal power is the clock pin's
        others = [activity.get(f"{name}.{group.args[0]}", (1.0, 0.0))[0] for group in cell_group.find("pin") if group.args[0] != pin[0]]
        if density > 0 and not any(others):
            quiet[0] += 1
            quiet[1] += internal
            quiet[2] += watts
    if flops == 0:
        fail("no flops found")
    clock_buffers = sum(cells[name][1] + cells[name][2] for name in buffers)
    clock_gates = sum(cells[name][1] + cells[name][2] for name in gates)
    dynamic = sum(row[1] + row[2] for row in cells.values())
    rows.append((f"clock buffers ({len(buffers)}), internal and switching", clock_buffers, ""))
    rows.append((f"clock gates ({len(gates)}), internal and switching", clock_gates, ""))
    rows.append((f"flop clock pins ({flops} flops), internal", flop_clock, "estimate"))
    rows.append(("other standard-cell internal and switching", dynamic - clock_buffers - clock_gates - flop_clock, "remainder"))
    rows.append(("standard-cell leakage", sum(row[3] for row in cells.values()), ""))

    # GROUP TABLE
    print(f"Power by group, {level.name}, mode {mode}, corner {corner}, mW")
    print(f"{'group':<72}{'mW':>10}  note")
    for label, watts, note in rows:
        print(f"{label:<72}{mw(watts, 4)}  {note}")
    total = sum(watts for _label, watts, _note in rows)
    print(f"{'sum of the groups':<72}{mw(total, 4)}")
    print(f"{'sign-off power_mw':<72}{signoff_mw:10.4f}")
    difference = 1e3 * total - signoff_mw
    print(f"{'difference':<72}{difference:10.4f}")
    bank_buffers = [name for name in buffers if re.match(r"clk(buf|delay)_macro_", name)]
    print()
    print(f"Within the clock buffers, the register-file pin buffers and their delay chains "
          f"(clkbuf_macro_*, clkdelay_macro_*, {len(bank_buffers)} cells): "
          f"{1e3 * sum(cells[name][1] + cells[name][2] for name in bank_buffers):.3f} mW")
    by_cell = defaultdict(lambda: [0, 0.0])
    for name in buffers:
        by_cell[cells[name][0]][0] += 1
        by_cell[cells[name][0]][1] += cells[name][1] + cells[name][2]
    print("Clock buffers by cell: " + ", ".join(f"{cell} {count} ({1e3 * watts:.3f} mW)"
                                                 for cell, (count, watts) in sorted(by_cell.items(), key=lambda item: -item[1][1])))
    delay = [name for name in buffers if name.startswith("delaybuf_")]
    print(f"Within the clock buffers, the tree builder's delay buffers (delaybuf_*, {len(delay)} cells): "
          f"{1e3 * sum(cells[name][1] + cells[name][2] for name in delay):.3f} mW")
    ratio = quiet[2] / quiet[1] if quiet[1] else float("nan")
    print(f"Flop clock pin estimate on the {quiet[0]} flops whose other pins never switch: "
          f"{1e3 * quiet[2]:.4f} mW against sign-off's {1e3 * quiet[1]:.4f} mW of internal power (ratio {ratio:.5f})")
    tree = {name for name in cells if origins[name][3] == "tree"}
    print(f"Clock network cells: {len(tree & set(buffers))} of the {len(tree)} clock tree cells, "
          f"{len(gates)} clock gates, {len(set(buffers) - tree)} other buffers")

    # GATED BANK CLOCKS
    # Each bank pin clocked only on cycles with its enable high, at the
    # enable's duty in the same window
    enables = {"rclk": "ren_in", "wclk": "wen_in"}
    clock_density = activity.get("clk", (None, None))[0]
    if not clock_density:
        fail("no activity on the clk port")
    print()
    print("Register-file clock pins clocked only with their enable high (estimate), mW")
    print(f"{'pin':<30}{'enable duty':>12}{'now':>10}{'gated':>10}")
    gated_total = 0.0
    for name, label, pin, energy, density in bank_pins:
        _density, duty = pin_activity(name, enables[pin])
        gated = energy * duty * clock_density
        gated_total += gated
        print(f"{label + ' ' + pin:<30}{duty:12.4f}{mw(energy * density)}{mw(gated)}")
    print(f"{'all 16 pins':<30}{'':12}{mw(bank_clock)}{mw(gated_total)}")

    # ORIGIN TABLE
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, set()])
    for name, (cell, internal, switching, leakage) in instances.items():
        _cell, area, stage, origin = origins[name]
        entry = sums[origin]
        entry[0] += 1
        entry[1] += area
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        entry[5].add(stage)
    print()
    print(f"Cells by origin, {level.name}")
    print(f"{'origin':<46}{'cells':>8}{'area um2':>11}{'internal':>10}{'switching':>10}{'leakage':>10}{'total mW':>10}  first stage")
    standard = [0, 0.0, 0.0, 0.0, 0.0]

    def line(label, entry, stages=""):
        print(f"{label:<46}{entry[0]:8d}{entry[1]:11.1f}{mw(entry[2])}{mw(entry[3])}{mw(entry[4])}{mw(entry[2] + entry[3] + entry[4])}  {stages}")

    for key, label in ORIGINS:
        entry = sums.get(key, [0, 0.0, 0.0, 0.0, 0.0, set()])
        line(label, entry, ", ".join(sorted(entry[5])))
        for index in range(5):
            standard[index] += entry[index]
    line("standard cells", standard)
    line("macros (Liberty)", sums["macro"])
    everything = [standard[index] + sums["macro"][index] for index in range(5)]
    line("all instances of sign-off's table", everything)
    print(f"Fill and tap cells: {sums['physical'][0]}, {1e3 * sum(sums['physical'][2:5]):.3f} mW")

    if abs(difference) > TOLERANCE_MW:
        fail(f"the groups add up to {1e3 * total:.3f} mW, sign-off gives {signoff_mw:.3f} mW")


if __name__ == "__main__":
    main()
