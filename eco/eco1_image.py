import sys

import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = 900
zoom_width = 600
zoom_margin = 4000                       # database units around the changed cells

colours = {
    "macro": 0xff606060,
    "unit": 0xffc8a8e0,
    "other": 0xffd8d8d8,
    "removed": 0xff2060ff,
    "added": 0xffe02020,
}
order = ["other", "macro", "unit", "removed", "added"]

with open(boxes_path) as lines:
    _, die_x, die_y = next(lines).split()
    boxes = []
    for line in lines:
        kind, *corners = line.split()
        boxes.append((kind, [int(value) for value in corners]))
boxes.sort(key=lambda item: order.index(item[0]))


def draw(path, x_min, y_min, x_max, y_max, pixels):
    scale = pixels / (x_max - x_min)
    height = round((y_max - y_min) * scale)
    image = lay.PixelBuffer(pixels, height)
    image.fill(0xffffffff)
    for kind, (x0, y0, x1, y1) in boxes:
        left = int((x0 - x_min) * scale)
        right = max(left + 1, int((x1 - x_min) * scale))
        bottom = int((y0 - y_min) * scale)
        top = max(bottom + 1, int((y1 - y_min) * scale))
        for x in range(max(left, 0), min(right, pixels)):
            for y in range(max(bottom, 0), min(top, height)):
                image.set_pixel(x, height - 1 - y, colours[kind])
    image.write_png(path)
    print(f"image: {path}")


draw(png_path, 0, 0, int(die_x), int(die_y), width)

# The changed cells and their surroundings, enlarged
changed = [corners for kind, corners in boxes if kind in ("added", "removed")]
x_min = max(0, min(box[0] for box in changed) - zoom_margin)
y_min = max(0, min(box[1] for box in changed) - zoom_margin)
x_max = min(int(die_x), max(box[2] for box in changed) + zoom_margin)
y_max = min(int(die_y), max(box[3] for box in changed) + zoom_margin)
draw(png_path.replace(".png", "_zoom.png"), x_min, y_min, x_max, y_max, zoom_width)
