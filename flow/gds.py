# Streams the routed DEF to GDS with the kit's cell layouts, in KLayout batch mode:
#   klayout -zz -r flow/gds.py -rd design=TOP -rd def_file=IN.def -rd gds=OUT.gds -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds"
import collections
import os
import re

import pya

platform = "/opt/orfs/flow/platforms/ihp-sg13g2"

# LEF paths in a .lyt count from the DEF's folder, and a via that no LEF
# defines is dropped with only a warning, so the LEFs are given here with
# absolute paths and the platform's .lyt lists none.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: {def_file} has no cell {design}")

# CELL LAYOUTS
# The LEF abstracts are cleared and the kit's GDS is read into the same
# cells by name. Vias made from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# CHECKS
errors = []
placed = {inst.cell_index for inst in stream_top.each_inst()}
for index in placed:
    cell = stream.cell(index)
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
for cell in stream.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# Every via that the DEF's signal routing names must come out as a via cell,
# as often as it is used there.
with open(def_file) as source:
    text = source.read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS")
names = re.findall(r"\)\s+([A-Za-z_][\w]*)", text[start:end]) if start >= 0 else []
wanted = collections.Counter(name for name in names if name not in ("NEW", "RECT", "VIRTUAL", "MASK"))
found = collections.Counter(stream.cell(inst.cell_index).name for inst in stream_top.each_inst())
if not wanted:
    errors.append("the DEF has no routed signal via")
for name, count in sorted(wanted.items()):
    if found["VIA_" + name] < count:
        errors.append(f"via {name}: {count} in the DEF, {found['VIA_' + name]} in the stream")
print(f"gds: {sum(wanted.values())} signal vias of {len(wanted)} kinds in the DEF")

if errors:
    for error in errors:
        print(f"gds: {error}")
    raise RuntimeError(f"gds: {len(errors)} errors, nothing written")
stream.write(gds)
print(f"gds: wrote {gds}")
