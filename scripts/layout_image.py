# usage: python3 scripts/layout_image.py [--highlight REGEX] [--mark REGEX] DEF PNG LEF [LEF ...]
# --highlight takes instance names, --mark master names
import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
highlight = None
mark = None
while arguments[0] in ("--highlight", "--mark"):
    if arguments[0] == "--highlight":
        highlight = re.compile(arguments[1])
    else:
        mark = re.compile(arguments[1])
    arguments = arguments[2:]
design, picture, lefs = arguments[0], arguments[1], arguments[2:]

sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(design).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
pins = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dbf")
names = ["die", "macro", "cell", "pin", "highlight", "mark"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))

columns = max(1, round((die[2] - die[0]) / 100))
rows = max(1, round((die[3] - die[1]) / 100))
bin_width = (die[2] - die[0]) / columns
bin_height = (die[3] - die[1]) / rows
cell_area = [[0.0] * columns for _ in range(rows)]
macro_area = [[0.0] * columns for _ in range(rows)]

for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    is_macro = master.startswith("RM_")
    kind = "macro" if is_macro else "cell"
    drawn = box
    if mark and mark.search(master):
        kind = "mark"
        drawn = box.enlarged(6.0, 6.0)
    elif highlight and highlight.search(name):
        kind = "highlight"
        drawn = box.enlarged(3.0, 3.0)
    top.shapes(layers[kind]).insert(drawn)
    grid = macro_area if is_macro else cell_area
    for row in range(int(box.bottom // bin_height), min(rows, int(box.top // bin_height) + 1)):
        for column in range(int(box.left // bin_width), min(columns, int(box.right // bin_width) + 1)):
            overlap = box & db.DBox(column * bin_width, row * bin_height, (column + 1) * bin_width, (row + 1) * bin_height)
            if not overlap.empty():
                grid[row][column] += overlap.area()

for entry in re.split(r"\n\s*- ", pins)[1:]:
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
    if "USE POWER" in entry or "USE GROUND" in entry or not placed:
        continue
    x, y = (float(value) / units for value in placed.groups())
    marker = 4.0
    top.shapes(layers["pin"]).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {"die": (0x000000, 0xffffff, 1), "macro": (0x404040, 0xa0a0a0, 0), "cell": (0x2050a0, 0x2050a0, 0),
          "pin": (0xd02020, 0xd02020, 0), "highlight": (0xe08000, 0xe08000, 0), "mark": (0x108010, 0x108010, 0)}
for number, name in enumerate(names, 1):
    frame, fill, dither = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)

# standard-cell density of the free area of each bin, north at the top
print(f"cell density in {columns} x {rows} bins of {bin_width:.0f} x {bin_height:.0f} um, percent of the area not covered by macros")
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        free = bin_width * bin_height - macro_area[row][column]
        line.append(" --" if free < 0.1 * bin_width * bin_height else f"{100 * cell_area[row][column] / free:3.0f}")
    print(" ".join(line))
