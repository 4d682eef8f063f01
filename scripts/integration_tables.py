#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import liberty_arcs
from rst_tables import list_table, replace_tables

PROGRAM = "integration_tables"
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))

# Port groups of the hand-off SDC, each found by a pattern of its inputs and
# one of its outputs
PORT_GROUPS = (
    ("``post_*``", "func", "375 ps", "post_valid*", "post_ready*"),
    ("``cmd_*``, ``res_*``", "func", "470 ps", "cmd_valid", "cmd_ready"),
    ("``rst_n``, ``scan_*``", "func", "half the period", "rst_n", "scan_out*"),
    ("every port", "shift", "40% of 5 ns", "all_inputs -no_clocks", "all_outputs"),
)


def fail(message):
    sys.exit(f"{PROGRAM}: {message}")


def number(text):
    return f"{float(text):,.1f}"


class Run:
    def __init__(self, name, build, signoff, log):
        self.name = name
        self.build = Path(build)
        self.signoff = Path(signoff)
        self.log = Path(log)
        self.report = None

    def text(self, path):
        if not path.is_file():
            fail(f"run {self.name}: {path} is missing")
        return path.read_text()

    def item(self, check, name):
        if self.report is None:
            path = self.signoff / "report.json"
            try:
                self.report = json.loads(self.text(path))
            except json.JSONDecodeError as error:
                fail(f"run {self.name}: {path} is not JSON ({error})")
        items = self.report.get("checks", {}).get(check, {}).get("items", [])
        texts = [item["text"] for item in items if item.get("name") == name]
        if len(texts) != 1:
            fail(f"run {self.name}: {self.signoff / 'report.json'} has {len(texts)} items {check} {name}, where it must have one")
        return texts[0]

    def check_output(self, script):
        # Make echoes each own check's command before its lines; the check of
        # this build's final database is the last such command in the log.
        lines = self.text(self.log).splitlines()
        database = f"{self.build.name}/6_final.odb"
        command = re.compile(r"CHECK_ODB=(\S*/)?" + re.escape(database))
        starts = [i for i, line in enumerate(lines) if line.split() and command.fullmatch(line.split()[0]) and script in line]
        if not starts:
            fail(f"run {self.name}: {self.log} has no run of {script} on {database}")
        output = []
        for line in lines[starts[-1] + 1:]:
            if "scripts/" in line:
                break
            output.append(line)
        return output


def parsed(pattern, text, source):
    match = re.fullmatch(pattern, text)
    if not match:
        fail(f"{source}: cannot read {text!r}")
    return match.groups()


# STATIC IR DROP
def ir_rows(run):
    rows = []
    for rail in ("VDD", "VSS"):
        text = run.item("ir", f"drop/{rail}")
        percent, limit, millivolts, place, x, y = parsed(
            r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text,
            f"run {run.name}: sign-off ir drop/{rail}")
        rows.append(([rail, f"drop (limit {float(limit):g}%)"], [f"{float(percent):.2f}% ({float(millivolts):.2f} mV)"]))
        rows.append(([rail, "worst point (um)"], [f"``{place}`` at ({x}, {y})"]))
    return rows


# POWER BY GROUP
def power_rows(run):
    path = run.build / "reports" / "power_groups.txt"
    lines = run.text(path).splitlines()
    if len(lines) < 2 or not lines[1].startswith("group "):
        fail(f"{path}: no group table at its head")
    groups = []
    for index, line in enumerate(lines[2:], 3):
        if line == "":
            break
        label, value = parsed(r"(\S.*?)\s{2,}(-?\d+\.\d{4})(?:\s{2}.*)?", line, f"{path} line {index}")
        groups.append((label, float(value)))
    labels = [group[0] for group in groups]
    if "difference" not in labels:
        fail(f"{path}: the group table ends before its difference line")

    def total(pattern, count=None):
        found = [(re.fullmatch(pattern, label), value) for label, value in groups]
        found = [(match, value) for match, value in found if match]
        if not found or (count is not None and len(found) != count):
            fail(f"{path}: {len(found)} lines match {pattern!r}")
        return sum(value for _, value in found), found[0][0]

    clock_pins, _ = total(r"register-file clock pin, .*")
    pin_count = sum(1 for label in labels if label.startswith("register-file clock pin, "))
    register_files, _ = total(r"register-file (data, address and enable pins|leakage)", 2)
    assumed, _ = total(r"specification's assumed macro power, .*")
    table_macro, _ = total(r"length table macro, .*", 3)
    buffers, buffer_match = total(r"clock buffers \((\d+)\), internal and switching", 1)
    gates, gate_match = total(r"clock gates \((\d+)\), internal and switching", 1)
    flop_pins, _ = total(r"flop clock pins \(\d+ flops\), internal", 1)
    other, _ = total(r"other standard-cell internal and switching", 1)
    leakage, _ = total(r"standard-cell leakage", 1)
    signoff_power, _ = total(r"sign-off power_mw", 1)
    return [
        ([f"register-file clock pins, all {pin_count}"], [f"{clock_pins:.3f}"]),
        (["register-file data, address and enable pins, and leakage"], [f"{register_files:.3f}"]),
        (["specification's assumed macro power (8 x 1.5 + 2)"], [f"{assumed:.3f}"]),
        (["length table macro (clock pin, other pins, leakage)"], [f"{table_macro:.3f}"]),
        (["clock buffers"], [f"{buffers:.3f} ({int(buffer_match.group(1)):,} buffers)"]),
        (["clock gates"], [f"{gates:.3f} ({int(gate_match.group(1)):,} gates)"]),
        (["flop clock pins (estimate)"], [f"{flop_pins:.3f}"]),
        (["other standard-cell power (remainder)"], [f"{other:.3f}"]),
        (["standard-cell leakage"], [f"{leakage:.3f}"]),
        (["total, sign-off's power"], [f"{signoff_power:.3f}"]),
    ]


# CLOCK ARRIVAL
def sdc_arrivals(run):
    path = run.build / "views" / "bse_func.sdc"
    text = run.text(path)
    found = re.search(r"late at SS \(([\d.]+) ps\) for -max and early at FF \(([\d.]+) ps\)", text.replace("\n# ", " "))
    register = re.search(r"register nearest the mean:\n#\s+(\S+)/\w+\n", text)
    if not found or not register:
        fail(f"{path}: no arrival of the register nearest the mean in the port budgets' comment")
    return found.group(1), found.group(2), register.group(1)


def insertion(run, library):
    path = run.build / "views" / f"bse_{library}.lib"
    run.text(path)
    library = liberty_arcs.read_library(path)
    cell = liberty_arcs.groups(library[2], "cell")[0]
    clock = [pin for pin in liberty_arcs.groups(cell[2], "pin") if pin[1][0] == "clk"]
    delays = {}
    for timing in liberty_arcs.groups(clock[0][2] if clock else [], "timing"):
        kind = (liberty_arcs.attribute(timing[2], "timing_type") or [None])[0]
        rise = liberty_arcs.groups(timing[2], "cell_rise")
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and rise:
            delays[kind] = liberty_arcs.numbers(rise[0][2], "values")[0]
    if len(delays) != 2:
        fail(f"{path}: pin clk lacks a min_clock_tree_path or max_clock_tree_path rise")
    return f"{delays['min_clock_tree_path']:.1f} to {delays['max_clock_tree_path']:.1f} ps"


def arrival_rows(run):
    late, early, register = sdc_arrivals(run)
    added = {"SS": ("-max", late), "FF": ("-min", early)}
    rows = []
    registers = set()
    for corner, library in CORNERS:
        text = run.item("clocks", f"port_skew/func/{corner}/clk")
        skew, limit, pin, at, mean, _, count = parsed(
            r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over", text,
            f"run {run.name}: sign-off clocks port_skew/func/{corner}/clk")
        registers.add(count)
        side = "early" if float(at) < float(mean) else "late"
        rows.append(([corner, "mean arrival at the port registers"], [f"{float(mean) * 1000:.1f} ps"]))
        rows.append(([corner, f"port skew (limit {float(limit) * 1000:.1f} ps)"],
                     [f"{float(skew) * 1000:.1f} ps, ``{pin.rsplit('/', 1)[0]}`` {side}"]))
        rows.append(([corner, "model insertion, rising edge, min to max"], [insertion(run, library)]))
        if corner in added:
            rows.append(([corner, f"arrival added to the {added[corner][0]} budgets"],
                         [f"{added[corner][1]} ps (``{register}``)"]))
    if len(registers) != 1:
        fail(f"run {run.name}: sign-off's clocks count {sorted(registers)} port registers at the three corners")
    rows.append((["all", "port registers"], [f"{int(registers.pop()):,}"]))
    return rows


# CLOCK TREE AT SS
def tree_rows(run):
    output = run.check_output("scripts/clock_tree_check.tcl")
    skew = [line for line in output if line.startswith("clock_skew_ps ")]
    latest = [line for line in output if line.startswith("insertion_delay_ps ")]
    if len(skew) != 1 or len(latest) != 1:
        fail(f"run {run.name}: {run.log} lacks the clock tree check's clock_skew_ps or insertion_delay_ps line")
    source = f"run {run.name}: {run.log}"
    spread, skew_limit, _, flops, earliest, last, mean = parsed(
        r"clock_skew_ps ([\d.]+) limit ([\d.]+) (PASS|FAIL) \((\d+) flops from ([\d.]+) to ([\d.]+) ps, mean ([\d.]+) ps at SS, .*\)",
        skew[0], source)
    delay, delay_limit, _, pin = parsed(r"insertion_delay_ps ([\d.]+) limit ([\d.]+) (PASS|FAIL) \(latest at (\S+)\)",
                                        latest[0], source)
    return [
        (["skew over the flops", f"{skew_limit} ps"],
         [f"{spread} ps ({int(flops):,} flops from {earliest} to {last} ps, mean {mean} ps)"]),
        (["insertion at the latest flop", f"{delay_limit} ps"], [f"{delay} ps (``{pin.rsplit('/', 1)[0]}``)"]),
    ]


# PORT BUDGETS
def budget(run, sdc, command, ports):
    path = run.build / "views" / sdc
    found = {}
    for line in run.text(path).splitlines():
        words = line.split()
        if words[:3] == [command, "-clock", "clk"] and len(words) > 5 and ports in line.partition("[")[2]:
            found.setdefault(words[3], []).append(words[4])
    if sorted(found) != ["-max", "-min"] or any(len(values) != 1 for values in found.values()):
        fail(f"{path}: no single {command} -max and -min on {ports}")
    for values in found.values():
        parsed(r"-?\d+(\.\d+)?", values[0], f"{path}: {command} on {ports}")
    return f"{number(found['-max'][0])} / {number(found['-min'][0])} ps"


def budget_rows(run):
    rows = []
    for ports, mode, external, inputs, outputs in PORT_GROUPS:
        sdc = f"bse_{mode}.sdc"
        rows.append(([ports, mode, external],
                     [budget(run, sdc, "set_input_delay", inputs), budget(run, sdc, "set_output_delay", outputs)]))
    return rows


# SCAN CHAINS
def scan_rows(run):
    output = run.check_output("scripts/scan_chain_check.tcl")
    summary = [line for line in output if line.startswith("scan_chains ")]
    if len(summary) != 1:
        fail(f"run {run.name}: {run.log} lacks the scan chain check's scan_chains line")
    count = int(parsed(r"scan_chains (\d+) flops .*", summary[0], f"run {run.name}: {run.log}")[0])
    chains = {}
    for line in output:
        if line.startswith("scan_chain "):
            chain, flops, inversions, _ = parsed(r"scan_chain (\d+) flops (\d+) inversions (\d+) end (\S+)",
                                                   line, f"run {run.name}: {run.log}")
            chains[int(chain)] = (int(flops), int(inversions))
    if sorted(chains) != list(range(count)):
        fail(f"run {run.name}: {run.log} lists chains {sorted(chains)} of the check's {count}")
    return [([str(chain)], [f"{flops:,}", "as shifted in" if inversions % 2 == 0 else "inverted"])
            for chain, (flops, inversions) in sorted(chains.items())]


# VIEWS READBACK
def readback_rows(run):
    path = run.build / "views" / "readback.txt"
    text = run.text(path).splitlines()
    lines = [line for line in text if line.startswith("readback: ")]
    if "views_readback PASS" not in text:
        fail(f"{path}: no views_readback PASS line")

    def line(pattern):
        matches = [re.fullmatch("readback: " + pattern, entry) for entry in lines]
        matches = [match for match in matches if match]
        if not matches:
            fail(f"{path}: no line matches {pattern!r}")
        return matches

    abstract = line(r"abstract bse ([\d.]+ x [\d.]+) um, (\d+) signal pins")[0]
    supplies = {match.group(1): match.group(2) for match in line(r"abstract supply pin (\w+) with (\d+) shapes on M7")}
    models = {match.group(1) for match in line(r"bse_\w+\.lib cell bse with (\d+) signal ports")}
    netlist = line(r"netlist bse with (\d+) ports and (\d+) cells")[0]
    modes = {match.group(1): match for match in line(r"(func|shift) setup ([\d.-]+) ps at SS, hold ([\d.-]+) ps at FF")}
    layers = line(r"gds top cell bse, (\d+) layers: .*")[0]
    outline = line(r"gds matches the abstract's ([\d.]+ x [\d.]+) um")[0]
    if sorted(supplies) != ["VDD", "VSS"] or len(models) != 1 or sorted(modes) != ["func", "shift"]:
        fail(f"{path}: supplies {sorted(supplies)}, models with {sorted(models)} ports, modes {sorted(modes)}")
    rows = [
        (["abstract"], [f"{abstract.group(1)} um, {abstract.group(2)} signal pins, "
                        f"VDD on {supplies['VDD']} and VSS on {supplies['VSS']} M7 shapes"]),
        (["timing models"], [f"{models.pop()} signal ports at each corner"]),
        (["netlist"], [f"{netlist.group(1)} ports, {int(netlist.group(2)):,} cells"]),
    ]
    for mode in ("func", "shift"):
        match = modes[mode]
        rows.append(([f"``bse_{mode}.sdc`` on the SPEF"],
                     [f"setup {number(match.group(2))} ps at SS, hold {number(match.group(3))} ps at FF"]))
    rows.append((["GDS"], [f"{layers.group(1)} layers, outline {outline.group(1)} um as the abstract's"]))
    rows.append((["result"], ["views_readback PASS"]))
    return rows


# TABLES
def merge_chains(rows):
    # Consecutive chains with the same cells share a row
    merged = []
    for labels, cells in rows:
        if merged and merged[-1][1] == cells:
            merged[-1][0].append(labels[0])
        else:
            merged.append((list(labels), cells))
    names = []
    for chains, cells in merged:
        name = chains[0] if len(chains) == 1 else \
            f"{chains[0]} and {chains[1]}" if len(chains) == 2 else f"{chains[0]} to {chains[-1]}"
        names.append(([name], cells))
    return names


def table(title, label_headers, value_headers, rows_of, runs, merge=None):
    figures = [rows_of(run) for run in runs]
    if any(len(rows) != len(figures[0]) for rows in figures):
        fail(f"table {title}: the runs give different numbers of rows")
    names = [run.name for run in runs]
    if len(runs) > 1 and all(rows == figures[0] for rows in figures):
        names = [" and ".join(names)]
        figures = figures[:1]
    rows = [(labels, [cell for run_rows in figures for cell in run_rows[index][1]])
            for index, (labels, _) in enumerate(figures[0])]
    if merge:
        rows = merge(rows)
    header = label_headers + [value.format(run=name) for name in names for value in value_headers]
    return list_table(title, [header] + [labels + cells for labels, cells in rows])


TABLES = (
    ("Static IR drop, sign-off", ["Rail", "Figure"], ["{run}"], ir_rows, None),
    ("Power by group at TT, sustained workload (mW)", ["Group"], ["{run}"], power_rows, None),
    ("Clock arrival", ["Corner", "Figure"], ["{run}"], arrival_rows, None),
    ("Clock tree at SS, own check", ["Figure", "Plan's budget"], ["{run}"], tree_rows, None),
    ("Port budgets", ["Ports", "Mode", "External delay"],
     ["Input delay in the {run} SDC, max / min", "Output delay in the {run} SDC, max / min"], budget_rows, None),
    ("Scan chains", ["Chain"], ["Flops in {run}", "Data at ``scan_out`` in {run}"], scan_rows, merge_chains),
    ("Views readback", ["View"], ["{run}"], readback_rows, None),
)


parser = argparse.ArgumentParser(description="The measured tables of the integration notes from a run's folders")
parser.add_argument("--build", required=True, help="the run's build folder (reports/, views/)")
parser.add_argument("--signoff", required=True, help="the run's sign-off folder of the level (report.json)")
parser.add_argument("--log", required=True, help="the log of the make that ran the own checks on the build's final database")
parser.add_argument("--run", required=True, help="the run's name, in the column headers")
parser.add_argument("--beside", nargs=4, metavar=("RUN", "BUILD", "SIGNOFF", "LOG"),
                    help="a second run whose figures stand beside the first, where any of them differ")
parser.add_argument("--doc", help="replace the tables in this document instead of printing them")
options = parser.parse_args()

runs = [Run(options.run, options.build, options.signoff, options.log)]
if options.beside:
    runs.append(Run(*options.beside))

tables = [(title, table(title, labels, values, rows_of, runs, merge))
          for title, labels, values, rows_of, merge in TABLES]
tables.append((liberty_arcs.TITLE, liberty_arcs.table(runs[0].build / "views", runs[0].name, 4.0)))
if options.doc:
    replace_tables(options.doc, tables, PROGRAM)
else:
    print("\n\n".join("\n".join(lines) for _, lines in tables))
