import sys

import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = 900

# UNIT COLOURS
colours = {
    "macro": 0xff606060,
    "u_merge": 0xffe6a020,
    "u_ltable": 0xff8a5a20,
    "g_lane[0]": 0xff1f4e99, "g_lane[1]": 0xff3a78c8, "g_lane[2]": 0xff1f4e99, "g_lane[3]": 0xff3a78c8,
    "g_lane[4]": 0xff1f4e99, "g_lane[5]": 0xff3a78c8, "g_lane[6]": 0xff1f4e99, "g_lane[7]": 0xff3a78c8,
    "u_sum": 0xff30a0a0,
    "u_heap": 0xffc04040,
    "u_cmd": 0xff40a040,
    "u_result": 0xff8040b0,
    "pin": 0xff000000,
}
other = 0xffb0b0b0

with open(boxes_path) as lines:
    _, die_x, die_y = next(lines).split()
    scale = width / int(die_x)
    height = round(int(die_y) * scale)
    image = lay.PixelBuffer(width, height)
    image.fill(0xffffffff)
    for line in lines:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        colour = colours.get(unit, colours.get(unit.split("[")[0], other))
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        bottom, top = int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))
        for x in range(max(left, 0), min(right, width)):
            for y in range(max(bottom, 0), min(top, height)):
                image.set_pixel(x, height - 1 - y, colour)
image.write_png(png_path)
print(f"image: {png_path}")
