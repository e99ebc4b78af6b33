# ==========================================================================
# stream.py: GDS of a level from its DEF and the kit's cell layouts
# ==========================================================================

# Run by KLayout in batch mode, with these variables given on its command
# line: def_file, gds_file, tech_file, lef_files, cell_files, empty_cells.

import sys

import klayout.db as db

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# The technology's LEF and DEF layer map puts wires on datatype 0, pins on
# 251 and labels on 2. Cells with a FOREIGN layout come in empty, to be
# filled from the cell files.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit(f"stream: {def_file} gives no single top cell")
masters = {layout.cell(index).name for index in top.called_cells()}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# A partition's GDS brings its own copy of every kit cell that it uses. A
# cell that is already filled keeps its first layout, or its shapes would
# stand twice.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cell_files.split():
    layout.read(path, cell_options)

# The cell files bring their whole libraries: keep what the design calls.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# A cell left empty has no layout in the cell files. Only the black boxes
# named in empty_cells may stay so.
black_boxes = set(empty_cells.split())
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in black_boxes:
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells, such as {sorted(empty)[:5]}")

layout.write(gds_file)
print(f"stream: {gds_file} with {len(masters)} cells under {top.name}")
