import sys

import pya

# KLayout's -rd options give tech_file, def_file, gds_file, design_top, leg_gds, leg_name, and lef_files and
# gds_files as lists.
lef_files = lef_files.split()
gds_files = gds_files.split()

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEFs are named here where they lie, since the technology's own LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design_top).cell_index()

# CELL LAYOUTS
# The cells that the LEFs gave are emptied and filled from the kit's GDS. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# LEG LAYOUT
# The stack's vias are renamed first, since the leg's GDS may hold vias of the same name and another shape.
# The leg's GDS then overwrites the abstract's cell, and the kit cells with the copies that it took from the kit.
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{cell.name}_{design_top}"
leg_options = pya.LoadLayoutOptions()
leg_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(leg_gds, leg_options)
if layout.cell(leg_name) is None or layout.cell(leg_name).child_cells() == 0:
    print(f"ERROR: {leg_gds} has no top cell {leg_name}")
    sys.exit(1)

# TOP CELL ONLY
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design_top)
top.copy_tree(layout.cell(design_top))

# EMPTY AND ORPHAN CELLS
# The SRAMs have only a LEF in the kit, so their cells stay empty and sign-off reads them as black boxes.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {design_top}")
        errors += 1
    if "$" in cell.name:
        print(f"ERROR: cell {cell.name} is a second copy of a cell")
        errors += 1

# No time stamps in the library and structure headers, so the same layout always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)
print(f"Streamed {def_file} with {leg_gds} to {gds_file}: {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
