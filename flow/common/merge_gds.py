import sys

import klayout.db as db

# ARGUMENTS
# DEF, output GDS, layer map, then LEF files up to "--" and GDS libraries after it.
def_file, out_file, map_file = sys.argv[1:4]
rest = sys.argv[4:]
split = rest.index("--")
lef_files = rest[:split]
gds_files = rest[split + 1:]

# ROUTED DESIGN
# The kit's layer map puts every pin shape on the drawing and the pin datatype, and its
# name on the text datatype.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells read from LEF are abstracts. They are emptied and filled from the libraries.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.add(cell.name)
for gds_file in gds_files:
    layout.read(gds_file)

empty = sorted(name for name in abstracts
               if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
if empty:
    sys.exit("no layout for cells: " + " ".join(empty))

# OUTPUT
# Without time stamps the same layout gives the same file, which the top's sign-off relies on
# when it matches the partition's GDS with the partition's own run.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"wrote {out_file}: top cell {top.name}, {len(abstracts)} cells from {len(gds_files)} libraries")
