import json
import re
import sys

stat = json.load(open(sys.argv[1]))
modules = stat["modules"]


# Cells and area of a module with everything below it. Yosys gives each
# module's own area only.
def totals(name, seen=()):
    module = modules[name]
    cells = {}
    area = module["area"]
    for cell_type, count in module["num_cells_by_type"].items():
        if cell_type in modules and cell_type not in seen:
            sub_cells, sub_area = totals(cell_type, seen + (name,))
            area += count * sub_area
            for sub_type, sub_count in sub_cells.items():
                cells[sub_type] = cells.get(sub_type, 0) + count * sub_count
        else:
            cells[cell_type] = cells.get(cell_type, 0) + count
    return cells, area


top = [name for name in modules if name.lstrip("\\") == "meuse_mcr"][0]
cells, area = totals(top)
standard = {t: n for t, n in cells.items() if t.startswith("sg13g2_")}
buffers = sum(n for t, n in standard.items() if re.match(r"sg13g2_buf_\d+$", t))
flops = sum(n for t, n in standard.items() if re.match(r"sg13g2_s?dfr", t))
gates = sum(n for t, n in standard.items() if "lgcp" in t)
macros = sum(n for t, n in cells.items() if t.startswith("RM_IHPSG13"))
count = sum(standard.values())

print(f"standard cells            {count}")
print(f"buffers                   {buffers}")
print(f"cells without buffers     {count - buffers}")
print(f"flip-flops                {flops}")
print(f"clock gates               {gates}")
print(f"macros                    {macros}")
print(f"cell area um2             {area:.0f}")

units = {}
for cell_type, count in modules[top]["num_cells_by_type"].items():
    if cell_type in modules:
        units[cell_type] = count
for name in sorted(units):
    sub_cells, sub_area = totals(name)
    sub_count = sum(n for t, n in sub_cells.items() if t.startswith("sg13g2_"))
    sub_buffers = sum(n for t, n in sub_cells.items() if re.match(r"sg13g2_buf_\d+$", t))
    label = name.lstrip("\\").split("$")[0]
    print(f"unit {label:20s} cells {sub_count - sub_buffers:7d}  area um2 {sub_area:9.0f}")
