# Draws the spare-cell groups of a DEF over its die, macros and keep-out, in KLayout batch mode:
#   klayout -zz -r scripts/spare_map.py -rd def_file=IN.def -rd png=OUT.png -rd lefs="A.lef B.lef"
import re
import sys

import pya

units = None
die = None
macros = []
keepouts = []
groups = {}
section = None
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
component = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

with open(def_file) as source:
    for line in source:
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            corners = [tuple(map(int, pair)) for pair in point.findall(line)]
            die = pya.Box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("BLOCKAGES"):
            section = "blockages"
        elif line.startswith("END COMPONENTS") or line.startswith("END BLOCKAGES"):
            section = None
        elif section == "components":
            found = component.match(line)
            if not found:
                continue
            name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
            if master.startswith("RM_IHPSG13"):
                macros.append((x, y, master))
            group = re.match(r"spare_(g\d+)_", name)
            if group:
                groups.setdefault(group.group(1), []).append((x, y))
        elif section == "blockages" and line.startswith("- PLACEMENT RECT"):
            corners = [tuple(map(int, pair)) for pair in point.findall(line)]
            keepouts.append(pya.Box(corners[0][0], corners[0][1], corners[1][0], corners[1][1]))

if units is None or die is None or not groups:
    print("spare map: no units, die or spare group in %s" % def_file)
    sys.exit(1)

macro_sizes = {}
for lef in lefs.split():
    with open(lef) as source:
        name = None
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                macro_sizes[name] = (float(words[1]), float(words[3]))
                name = None

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spare_map")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
keepout_layer = layout.layer(3, 0)
group_layer = layout.layer(4, 0)
reach_layer = layout.layer(5, 0)

top.shapes(die_layer).insert(die)
for x, y, master in macros:
    width, height = macro_sizes[master]
    top.shapes(macro_layer).insert(pya.Box(x, y, x + int(width * units), y + int(height * units)))
for box in keepouts:
    top.shapes(keepout_layer).insert(box)

# Each group is drawn as its bounding box, with the 150 um diamond that it
# must reach around the centre.
reach = 150 * units
for cells in groups.values():
    xs = [x for x, _ in cells]
    ys = [y for _, y in cells]
    box = pya.Box(min(xs), min(ys), max(xs) + 4 * units, max(ys) + int(3.78 * units))
    top.shapes(group_layer).insert(box.enlarged(int(6 * units), int(6 * units)))
    centre = box.center()
    diamond = pya.Polygon([pya.Point(centre.x - reach, centre.y), pya.Point(centre.x, centre.y + reach),
                           pya.Point(centre.x + reach, centre.y), pya.Point(centre.x, centre.y - reach)])
    top.shapes(reach_layer).insert(diamond)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "spare_map"
for layer, colour, pattern, width in ((1, 0x000000, 1, 2), (2, 0x4060c0, 5, 1), (3, 0xc04040, 5, 1),
                                      (4, 0x20a020, 0, 1), (5, 0xb0b0b0, 1, 1)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer, index + 1)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 1000)
print("spare map: %d groups drawn into %s" % (len(groups), png))
