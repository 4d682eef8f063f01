import glob
import json
import os
import re
import statistics
import sys

import klayout.db as db

# Sign-off's drc clips the GDS into windows of a grid over the die and runs the
# deck on a sample. A clip is put on the grid by the median of its shapes on
# the cells' diffusion layer, so its halo and cells sticking out don't move it.
COLUMNS = 11
ROWS = 16
DIE = (108.81, 152.28)
LAYER = (2, 0)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # A window over a macro has no diffusion: every layer but the outline then serves
    index = layout.find_layer(*LAYER)
    layers = [index] if index is not None and not top.shapes(index).is_empty() else [
        other for other in layout.layer_indexes()
        if (layout.get_info(other).layer, layout.get_info(other).datatype) != (235, 0)]
    xs, ys = [], []
    for layer in layers:
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            xs.append((box.left + box.right) / 2 * layout.dbu)
            ys.append((box.bottom + box.top) / 2 * layout.dbu)
    if not xs:
        raise SystemExit(f"drc_windows: {path} holds no shapes")
    column = int(statistics.median(xs) // (DIE[0] / COLUMNS))
    row = int(statistics.median(ys) // (DIE[1] / ROWS))
    return column, row


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drc_windows.py TABLE SIGNOFF_OUT [SIGNOFF_OUT ...]")
    table_path, runs = sys.argv[1], sys.argv[2:]
    covered = {}
    hashes = set()
    lines = ["run\tseed\tverdict\twindows\tnew\tcovered\tmarkers\tstock_markers\twindows_drawn"]
    for run in runs:
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            raise SystemExit(f"drc_windows: {run} has no report.json")
        report = json.load(open(report_path))
        check = report["checks"].get("drc")
        if check is None:
            raise SystemExit(f"drc_windows: {run} ran no drc check")
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda path: int(re.findall(r"(\d+)\.gds$", path)[0]))
        if not clips:
            raise SystemExit(f"drc_windows: {run} has no clips")
        windows = sorted({window_of(path) for path in clips})
        if len(windows) != len(clips):
            raise SystemExit(f"drc_windows: {run}: {len(clips)} clips fall in {len(windows)} windows")
        new = [window for window in windows if window not in covered]
        for window in windows:
            covered.setdefault(window, os.path.basename(run.rstrip("/")))
        gds = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
        if not gds:
            raise SystemExit(f"drc_windows: {run} names no GDS among its inputs")
        hashes.add(tuple(sorted(gds.items())))
        if len(hashes) > 1:
            raise SystemExit(f"drc_windows: {run} judged another GDS than the runs before it")
        seed = re.findall(r"seed(\d+)", run)
        figures = check.get("figures", {})
        markers = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        lines.append("\t".join(str(item) for item in (
            os.path.basename(run.rstrip("/")), seed[0] if seed else "none", check["status"], len(windows),
            len(new), len(covered), markers, stock, " ".join(f"{c},{r}" for c, r in windows))))
        print(f"{run}: drc {check['status']}, {len(windows)} windows, {len(new)} new, "
              f"{len(covered)} of {COLUMNS * ROWS} covered, {markers} markers")
    never = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in covered]
    lines.append(f"# windows never drawn: {len(never)}: " + " ".join(f"{c},{r}" for c, r in never))
    lines.append("# GDS: " + " ".join(f"{name} sha256 {digest}" for name, digest in next(iter(hashes))))
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"drc_windows: {len(covered)} of {COLUMNS * ROWS} windows drawn, {len(never)} never")
    sys.exit(0 if not never else 1)


if __name__ == "__main__":
    main()
