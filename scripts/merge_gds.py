# klayout -zz -r scripts/merge_gds.py -rd def=DEF -rd gds=OUT -rd lefs="TECH.lef CELLS.lef ..." \
#     -rd layouts="CELLS.gds SRAM.gds ..." -rd tech=PLATFORM.lyt
# streams a routed DEF to GDS with the kit's cell and SRAM layouts in place of their LEF views
import sys

import klayout.db as db

names = globals()
def_file = names["def"]
gds_file = names["gds"]
lef_files = names["lefs"].split()
layout_files = names["layouts"].split()

technology = db.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
config = options.lefdef_config
# the technology names its LEF relative to the DEF's folder; give every file by its full path instead, or the
# signal vias are lost with only a warning
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layout_files
# every macro takes the layout of its own name from the GDS files, never the LEF outline
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)

# pin shapes are streamed on datatype 16; a copy on the drawing datatype keeps wires that end on them joined
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in (67, 68, 69, 70, 71, 72):
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)

layout.write(gds_file)
print(f"merge_gds: {gds_file}, top cell {top.name}, {layout.cells()} cells, {copied} pin shapes copied to datatype 20")
