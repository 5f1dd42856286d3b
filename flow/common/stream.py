import os
import re
import sys

import klayout.db as db

tech_file, def_file, gds_out = sys.argv[1:4]
lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()
empty_allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# layer map of the kit
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
# cells come as empty placeholders, filled from the kit's GDS below
options.lefdef_config.macro_resolution_mode = 2

# the kit's cells are drawn at 0.25 nm, so the layout takes their unit first
layout = db.Layout()
layout.dbu = 0.00025
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: {def_file} read, top cell {top.name}")

placed_masters = {layout.cell(index).name for index in top.called_cells()}
# A block's own GDS holds the kit's cells again, so a cell that an earlier
# file has drawn is not read a second time.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cell_gds_files:
    layout.read(path, cell_options)

# keep only what the design uses
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
unexpected = [name for name in empty if not empty_allowed.match(name)]
print(f"stream: {len(placed_masters)} masters, without layout: {' '.join(empty) or 'none'}")
if unexpected:
    sys.exit(f"stream: no layout for {' '.join(unexpected)}")

# no date in the library header, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"stream: {gds_out} written")
