#!/usr/bin/env python3
import argparse
import re
import sys

from rst_tables import list_table, replace_tables

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
TITLE = "Timing model arcs"
SCAN_PORTS = re.compile(r"scan_(en|in|out)\b")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse(items, position=0):
    # Groups as (kind, arguments, children), attributes as (name, values)
    children = []
    while position < len(items) and items[position] != "}":
        name = items[position]
        position += 1
        if items[position] == ":":
            value = items[position + 1].strip('"')
            children.append((name, [value]))
            position += 2
            # write_timing_model ends the cell's area without a semicolon
            if items[position] == ";":
                position += 1
            continue
        arguments = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                arguments.append(items[position].strip('"'))
            position += 1
        position += 1
        if items[position] == "{":
            body, position = parse(items, position + 1)
            children.append((name, arguments, body))
            position += 1
        else:
            children.append((name, arguments))
            position += 1
    return children, position


def read_library(path):
    # A file cut short leaves a group open, so the parse must end exactly at its last token
    items = tokens(open(path).read())
    try:
        library, position = parse(items)
    except IndexError:
        position = None
    if position != len(items) or len(library) != 1 or len(library[0]) != 3:
        sys.exit(f"liberty_arcs: {path} does not parse to its end as one library")
    return library[0]


def groups(children, kind):
    return [child for child in children if len(child) == 3 and child[0] == kind]


def attribute(children, name):
    for child in children:
        if len(child) == 2 and child[0] == name:
            return child[1]
    return None


def numbers(children, name):
    values = attribute(children, name)
    return [float(value) for value in ",".join(values).split(",")]


def at_load(table, load):
    # Linear in the load, extrapolated past the table's ends
    loads = numbers(table[2], "index_1")
    delays = numbers(table[2], "values")
    if len(delays) == 1:
        return delays[0]
    upper = next((i for i in range(1, len(loads)) if loads[i] >= load), len(loads) - 1)
    lower = upper - 1
    share = (load - loads[lower]) / (loads[upper] - loads[lower])
    return delays[lower] + share * (delays[upper] - delays[lower])


def arcs(path, load, scan):
    library = read_library(path)
    cell = groups(library[2], "cell")[0]
    pins = groups(cell[2], "pin")
    for bus in groups(cell[2], "bus"):
        pins += groups(bus[2], "pin")
    found = {"setup": [], "hold": [], "output": []}
    for pin in pins:
        name = pin[1][0]
        if bool(SCAN_PORTS.match(name)) != scan:
            continue
        for timing in groups(pin[2], "timing"):
            kind = attribute(timing[2], "timing_type")[0]
            tables = {table[0]: table for table in timing[2] if len(table) == 3}
            if kind in ("setup_rising", "hold_rising"):
                worst = max(numbers(tables[edge][2], "values")[0] for edge in ("rise_constraint", "fall_constraint"))
                found[kind.split("_")[0]].append((worst, name))
            elif kind == "rising_edge":
                delays = [at_load(tables[edge], load) for edge in ("cell_rise", "cell_fall")]
                found["output"].append((max(delays), min(delays), name))
    if not all(found.values()):
        sys.exit(f"liberty_arcs: {path} lacks setup, hold or clock-to-output arcs")
    longest = max(found["output"])
    shortest = min(found["output"], key=lambda arc: arc[1])
    return {
        "setup": max(found["setup"]),
        "hold": max(found["hold"]),
        "longest": (longest[0], longest[2]),
        "shortest": (shortest[1], shortest[2]),
    }


def table(views, run, load):
    rows = [["Corner", "Ports", "Worst setup", "Worst hold",
             f"Longest clock to output at {load:g} fF", f"Shortest clock to output at {load:g} fF"]]
    for corner, kit_corner in CORNERS:
        for scan in (False, True):
            found = arcs(f"{views}/bse_{corner}.lib", load, scan)
            cells = [f"{found[key][0]:.1f} ps (``{found[key][1]}``)" for key in ("setup", "hold", "longest", "shortest")]
            rows.append([kit_corner, "scan" if scan else "functional"] + cells)
    return list_table(f"{TITLE}, run {run}", rows)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Worst input and output arcs of the block's timing models")
    parser.add_argument("views", help="folder with bse_slow.lib, bse_typical.lib and bse_fast.lib")
    parser.add_argument("--run", required=True, help="run that wrote the views, named in the table's title")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--doc", help="replace the table in this document instead of printing it")
    options = parser.parse_args()

    lines = table(options.views, options.run, options.load)
    if options.doc:
        replace_tables(options.doc, [(TITLE, lines)], "liberty_arcs")
    else:
        print("\n".join(lines))
