# Run in KLayout batch mode:
#   klayout -zz -r scripts/eco_layers.py -rd design=TOP -rd start=START.gds -rd eco=ECO.gds -rd out=LAYERS.txt
import collections
import os
import re
import sys

import pya

platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
masks = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def fail(message):
    print(f"eco layers: {message}")
    sys.exit(1)


# LAYER NAMES
# GDS layer numbers of the metal and via masks, from the platform's map.
mask_of_number = {}
with open(os.path.join(platform, "sg13g2.map")) as source:
    for line in source:
        words = line.split()
        if len(words) == 4 and words[0] in masks and words[2].isdigit():
            mask_of_number[int(words[2])] = words[0]
if set(mask_of_number.values()) != set(masks):
    fail(f"the map names only {sorted(set(mask_of_number.values()))} of the masks")


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        fail(f"{path} has no cell {design}")
    return layout, top


def shape_key(shape):
    return shape.to_s()


# Shapes of each cell by layer, instances of the top cell, and the layers
# that each placed cell covers with its hierarchy.
def census(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    top_shapes = {}
    cell_shapes = {}
    for key, index in layers.items():
        shapes = collections.Counter(shape_key(shape) for shape in top.shapes(index).each())
        if shapes:
            top_shapes[key] = shapes
    instances = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        instances[(name, instance.cplx_trans.to_s(), instance.na, instance.nb, instance.a.to_s(), instance.b.to_s())] += 1
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        content = {}
        for key, index in layers.items():
            shapes = collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())
            if shapes:
                content[key] = shapes
        children = collections.Counter((layout.cell(child.cell_index).name, child.cplx_trans.to_s()) for child in cell.each_inst())
        covered = {key for key, index in layers.items() if not cell.bbox_per_layer(index).empty()}
        cell_shapes[cell.name] = (content, children, covered)
    return top_shapes, instances, cell_shapes


start_layout, start_top = read(start)
eco_layout, eco_top = read(eco)
start_shapes, start_instances, start_cells = census(start_layout, start_top)
eco_shapes, eco_instances, eco_cells = census(eco_layout, eco_top)

# COMPARISON
changed = collections.defaultdict(list)
for key in set(start_shapes) | set(eco_shapes):
    before = start_shapes.get(key, collections.Counter())
    after = eco_shapes.get(key, collections.Counter())
    if before != after:
        removed = sum((before - after).values())
        added = sum((after - before).values())
        changed[key].append(f"{removed} top-level shapes removed, {added} added")

moved = (start_instances - eco_instances) + (eco_instances - start_instances)
for (name, *_), count in moved.items():
    cells = start_cells if name in start_cells else eco_cells
    for key in cells[name][2]:
        changed[key].append(f"instances of {name} differ")

for name in set(start_cells) | set(eco_cells):
    if name not in start_cells or name not in eco_cells:
        continue
    before, after = start_cells[name], eco_cells[name]
    if before[0] != after[0] or before[1] != after[1]:
        for key in before[2] | after[2]:
            changed[key].append(f"cell {name} differs")

# REPORT
every = sorted(set(start_shapes) | set(eco_shapes) | {key for cell in start_cells.values() for key in cell[2]}
               | {key for cell in eco_cells.values() for key in cell[2]})
if not every:
    fail("no layer holds any shape")
print(f"eco layers: {len(every)} layers compared, {sum(start_instances.values())} and {sum(eco_instances.values())} top-level instances")
changed_masks = []
base_changes = []
for key in every:
    name = mask_of_number.get(key[0], "base")
    state = "changed" if key in changed else "same"
    detail = "; ".join(sorted(set(changed[key])))[:160] if key in changed else ""
    print(f"{key[0]:>4}/{key[1]:<3} {name:<10} {state:<8} {detail}")
    if key in changed:
        if name == "base":
            base_changes.append(key)
        elif name not in changed_masks:
            changed_masks.append(name)
changed_masks.sort(key=masks.index)
with open(out, "w") as target:
    target.write("".join(f"{name}\n" for name in changed_masks))
print(f"eco layers: changed masks {' '.join(changed_masks) if changed_masks else 'none'}, written to {out}")
if base_changes:
    fail(f"base layers changed ({' '.join(f'{layer}/{datatype}' for layer, datatype in base_changes)}), so the change is not metal-only")
