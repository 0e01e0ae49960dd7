import os
import sys

import pya

# KLayout hands the -rd values over as globals
lef_files = lef_files.split()
gds_files = gds_files.split()

# DEF READER
# the technology's layer map and every LEF by full path, so that vias and pins
# keep their layers wherever the DEF lies
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# each kit cell's drawn layout replaces the abstract that the LEF gave it
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name not in drawn and not name.startswith(config.via_cellname_prefix):
        missing.add(name)
if missing:
    print("no layout for: %s" % " ".join(sorted(missing)))
    sys.exit(1)

# the libraries' unused cells would stand as extra top cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# no time stamp, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("wrote %s: top %s, %d cells placed, %d kinds drawn" % (out_file, top.name, top.child_instances(), len(drawn)))
