import sys

import pya

# klayout -zz -r flow/gds.py -rd tech=LYT -rd map=MAP -rd lefs="..." -rd def_file=DEF -rd gds="..." -rd top=NAME -rd out=GDS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# absolute LEF paths: a relative one counts from the DEF's folder, and a miss only warns and drops the vias
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = map

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells keep only their LEF views until the kit's layouts are read in
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_") or cell.name == top and cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
final.write(out)
print(f"gds: {out} written, {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
