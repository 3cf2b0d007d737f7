"""GDS of a routed block: python3 merge_gds.py DEF GDS TOP MAP LEF,LEF,... LAYOUT.gds ..."""

import sys

import klayout.db as db

def_file, gds_file, top_name, layer_map, lef_list, *layouts = sys.argv[1:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_list.split(",")
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.produce_lef_pins = True
lefdef.produce_pins = True
lefdef.dbu = 0.001

layout = db.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.cell(top_name)

# The LEF views of the cells and macros are cleared, and their own layouts
# read in their place. Vias made from the DEF keep their shapes, and so does
# the cell that the reader makes for the DEF's fill.
fill_name = f"{top_name}_DEF_FILL"
for cell in layout.each_cell():
    own = cell.cell_index() == top.cell_index() or cell.name == fill_name
    if not own and not cell.name.lower().startswith("via"):
        cell.clear()

# A hardened block's GDS holds vias of the same names with other plates
# (the grid's Via3 arrays differ between the levels), and reading it would
# replace this level's own. So this level's vias take its name first.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name.lower().startswith("via"):
        cell.name = f"{top_name}_{cell.name}"

# Fill shapes go into the top cell itself, where the sign-off's holding of
# the GDS to the database takes extra shapes.
fill_cell = layout.cell(fill_name)
if fill_cell is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    layout.delete_cell(fill_cell.cell_index())

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts:
    layout.read(path, merge)

empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"merge_gds: no layout for {', '.join(empty)}")

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
# Without dates the same layout gives the same file, which sign-off of the
# level above compares with the block's own run.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(gds_file, save)
print(f"merge_gds: {gds_file} with {len(layouts)} layouts")
