import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

kind, source, png_path = sys.argv[1], sys.argv[2], sys.argv[3]
width = 900


def routed(gds_path, marks_path=None):
    # Routed layout: metal from M2 up, one colour a layer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, False)
    view.clear_layers()
    colours = {20: 0x3060ff, 30: 0xe03030, 40: 0x20a040, 50: 0xf0a000, 60: 0x9040c0, 70: 0x00b0c0, 235: 0x000000}
    for layer, colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if layer != 235 else 1
        view.insert_layer(view.end_layers(), properties)
    if marks_path:
        mark(view, marks_path)
    view.max_hier()
    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    view.save_image(png_path, width, round(width * box.height() / box.width()))


def mark(view, marks_path):
    # Cells named in the marks file (name and box in um), each drawn as a
    # square of 4 um on a layer of its own so that a single cell shows
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    layer = layout.layer(999, 0)
    count = 0
    with open(marks_path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"image: unreadable mark line in {marks_path}: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in words[1:])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            top.shapes(layer).insert(db.DBox(x - 2, y - 2, x + 2, y + 2))
            count += 1
    if count == 0:
        sys.exit(f"image: no marks in {marks_path}")
    properties = lay.LayerPropertiesNode()
    properties.source = "999/0"
    properties.fill_color = 0xff00ff
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"image: {count} cells marked")


def congestion(guide_path, adjustment):
    # Guides of the global routes against the tracks of each routing cell, on
    # the worst layer of each cell. Guides stack at pins and overstate the
    # router's own usage, so the scale runs from white (empty) to red at the
    # 99th percentile: the map shows where routes crowd, not overflow.
    pitch = {"M2": 0.270 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
    boxes = []
    with open(guide_path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 5 and words[4] in pitch:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                boxes.append((x0, y0, x1, y1, words[4]))
    cell = collections.Counter(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes).most_common(1)[0][0]
    demand = collections.Counter()
    for x0, y0, x1, y1, layer in boxes:
        for i in range(x0 // cell, (x1 - 1) // cell + 1):
            for j in range(y0 // cell, (y1 - 1) // cell + 1):
                demand[(i, j, layer)] += 1
    load = collections.defaultdict(float)
    for (i, j, layer), count in demand.items():
        tracks = cell / 1000.0 / pitch[layer] * (1.0 - adjustment)
        load[(i, j)] = max(load[(i, j)], count / tracks)
    ranked = sorted(load.values())
    top = ranked[int(0.99 * (len(ranked) - 1))]
    columns = max(i for i, _ in load) + 1
    rows = max(j for _, j in load) + 1
    scale = max(1, width // columns)
    image = lay.PixelBuffer(columns * scale, rows * scale)
    image.fill(0xffffffff)
    for (i, j), value in load.items():
        level = min(value / top, 1.0)
        if level < 0.5:
            colour = 0xff000000 | 0xffff00 | int(255 * (1 - 2 * level))
        else:
            colour = 0xff000000 | 0xff0000 | (int(255 * (2 - 2 * level)) << 8)
        for x in range(i * scale, (i + 1) * scale):
            for y in range(j * scale, (j + 1) * scale):
                image.set_pixel(x, rows * scale - 1 - y, colour)
    image.write_png(png_path)
    print(f"congestion: cell {cell / 1000.0:.3f} um, {len(load)} cells routed, guides over tracks at the 99th percentile {top:.2f}")


if kind == "routed":
    routed(source, sys.argv[4] if len(sys.argv) > 4 else None)
else:
    congestion(source, float(sys.argv[4]))
print(f"image: {png_path}")
