# ----------------------------------------------------------------------------
# render.py  Placement density picture of a DEF
# ----------------------------------------------------------------------------
# $PYTHON_EXE flow/render.py DEF PNG MACRO_LEF...
import re
import sys

import klayout.db as db
import klayout.lay as lay

PIXELS = 600
BIN_UM = 2.0

def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes

def main():
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    macros = macro_sizes(lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    scale = PIXELS / max(width, height)
    columns, rows = int(width * scale) + 1, int(height * scale) + 1

    # Cell count per pixel
    bins_x, bins_y = int(width / BIN_UM) + 1, int(height / BIN_UM) + 1
    density = [[0] * bins_x for _ in range(bins_y)]
    boxes = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for cell, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", section, re.M):
        x, y = float(x) / units, float(y) / units
        if cell in macros:
            size = macros[cell]
            if orient in ("E", "W", "FE", "FW"):
                size = size[::-1]
            boxes.append((x, y, x + size[0], y + size[1]))
        else:
            density[min(bins_y - 1, int(y / BIN_UM))][min(bins_x - 1, int(x / BIN_UM))] += 1
    peak = max(max(row) for row in density) or 1

    image = lay.PixelBuffer(columns, rows)
    for row in range(rows):
        for column in range(columns):
            count = density[min(bins_y - 1, int(row / scale / BIN_UM))][min(bins_x - 1, int(column / scale / BIN_UM))]
            shade = 255 - int(180 * min(1.0, count / (0.8 * peak)))
            image.set_pixel(column, rows - 1 - row, 0xff000000 | (shade << 16) | (shade << 8) | shade)
    for left, bottom, right, top in boxes:
        for row in range(int(bottom * scale), min(rows, int(top * scale) + 1)):
            for column in range(int(left * scale), min(columns, int(right * scale) + 1)):
                edge = row in (int(bottom * scale), int(top * scale)) or column in (int(left * scale), int(right * scale))
                image.set_pixel(column, rows - 1 - row, 0xff203080 if edge else 0xff6080c0)
    image.write_png(png_path)

main()
