# ==========================================================================
# handoff_gds.py: partition and top GDS for the hand-off
# ==========================================================================

# Run by KLayout in batch mode, with these variables given on its command
# line: pair_gds, top_gds, pair_out, top_out, instances, empty_cells.

import shutil
import sys

import klayout.db as db


# KLayout ends with status 0 on sys.exit with a message, so the message
# goes to stderr and the status is given as a number.
def fail(message):
    print(f"handoff_gds: {message}", file=sys.stderr)
    sys.exit(1)


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.setdefault((info.layer, info.datatype), []).append(str(shape))
    return shapes


def placements(layout, cell):
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in cell.each_inst())


def empty_cells_under(layout, top):
    return sorted(layout.cell(index).name for index in top.called_cells()
                  if layout.cell(index).is_empty())


# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

black_boxes = set(empty_cells.split())

pair = db.Layout()
pair.read(pair_gds)
if len(pair.top_cells()) != 1:
    fail(f"{pair_gds} has {len(pair.top_cells())} top cells, 1 expected")
pair_top = pair.top_cell()
if pair_top.is_empty():
    fail(f"{pair_gds}: {pair_top.name} is empty")
missing = [name for name in empty_cells_under(pair, pair_top) if name not in black_boxes]
if missing:
    fail(f"{pair_gds}: no layout for {len(missing)} cells, such as {missing[:5]}")

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

top = db.Layout()
top.read(top_gds)
if len(top.top_cells()) != 1:
    fail(f"{top_gds} has {len(top.top_cells())} top cells, 1 expected")
top_cell = top.top_cell()
held = top.cell(pair_top.name)
if held is None or held.cell_index() not in top_cell.called_cells():
    fail(f"{top_gds}: {top_cell.name} places no {pair_top.name}")

placed = sum(1 for inst in top_cell.each_inst() if inst.cell_index == held.cell_index())
if placed != int(instances):
    fail(f"{top_gds}: {placed} instances of {pair_top.name}, {instances} expected")

merged = held.is_empty()
if merged:
    # Each cell of the partition's file replaces its namesake, so that the
    # kit's cells are not laid twice over themselves.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    top.read(pair_gds, options)
    print(f"handoff_gds: {pair_top.name} merged into {top_cell.name} from {pair_gds}")

# --------------------------------------------------------------------------
# Partition inside the top
# --------------------------------------------------------------------------

# Every cell of the partition's file must carry the same shapes and
# placements in the top. A cell that holds each shape more than once is
# noted: the top's stream reads the kit's cells and then the partition's
# copies of them, which adds the second copy into the first.
differ = []
repeated = 0
repeated_shapes = 0
for index in [pair_top.cell_index()] + list(pair_top.called_cells()):
    name = pair.cell(index).name
    if name in black_boxes:
        continue
    theirs = top.cell(name)
    if theirs is None:
        differ.append(name)
        continue
    ours_shapes = own_shapes(pair, pair.cell(index))
    their_shapes = own_shapes(top, theirs)
    same_shapes = {key: set(value) for key, value in ours_shapes.items()} == \
        {key: set(value) for key, value in their_shapes.items()}
    if not same_shapes or placements(pair, pair.cell(index)) != placements(top, theirs):
        differ.append(name)
        continue
    extra = sum(len(value) for value in their_shapes.values()) - \
        sum(len(value) for value in ours_shapes.values())
    if extra:
        repeated += 1
        repeated_shapes += extra
if differ:
    fail(f"{len(differ)} cells differ between {pair_gds} and the top, such as {differ[:5]}")
if repeated:
    print(f"handoff_gds: note: {repeated} cells of the partition hold their shapes more than once "
          f"in {top_gds} ({repeated_shapes} coincident shapes)")

missing = [name for name in empty_cells_under(top, top_cell) if name not in black_boxes]
if missing:
    fail(f"{top_gds}: no layout for {len(missing)} cells, such as {missing[:5]}")

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

shutil.copyfile(pair_gds, pair_out)
if merged:
    top.write(top_out)
else:
    shutil.copyfile(top_gds, top_out)

boxes = ", ".join(sorted(black_boxes & set(empty_cells_under(top, top_cell)))) or "none"
print(f"handoff_gds: {top_out} with {placed} x {pair_top.name}, "
      f"{'merged here' if merged else 'as streamed'}; black boxes: {boxes}")
