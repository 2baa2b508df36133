import json
import re
import sys

stat = json.load(open(sys.argv[1]))
modules = stat["modules"]


# Cells of a module with everything below it. A submodule is named without
# the backslash that its own entry carries. The area of a module already
# includes its submodules.
def totals(name):
    cells = {}
    for cell_type, count in modules[name]["num_cells_by_type"].items():
        sub = "\\" + cell_type
        if sub in modules:
            for sub_type, sub_count in totals(sub).items():
                cells[sub_type] = cells.get(sub_type, 0) + count * sub_count
        else:
            cells[cell_type] = cells.get(cell_type, 0) + count
    return cells


top = [name for name in modules if name.lstrip("\\") == "meuse_mcr"][0]
cells = totals(top)
area = modules[top]["area"]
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

units = [cell_type for cell_type in modules[top]["num_cells_by_type"] if "\\" + cell_type in modules]
for unit in sorted(units):
    sub_cells = totals("\\" + unit)
    sub_count = sum(n for t, n in sub_cells.items() if t.startswith("sg13g2_"))
    sub_buffers = sum(n for t, n in sub_cells.items() if re.match(r"sg13g2_buf_\d+$", t))
    label = unit.split("$")[0]
    unit_area = modules["\\" + unit]["area"]
    print(f"unit {label:12s} cells without buffers {sub_count - sub_buffers:6d}  area um2 {unit_area:8.0f}")
