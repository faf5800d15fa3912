# ============================================================================
# stream.py  GDS of the top, with the partition's own layout placed in it
# ============================================================================
#
# Run by KLayout in batch mode (klayout -zz -r), with these -rd variables:
#   design_name  top cell name
#   in_def       the top's final DEF
#   tech_file    KLayout technology file (LEF files for the DEF reader)
#   kit_files    the kit's standard cell GDS files, space separated
#   block_files  GDS files of the partitions, space separated
#   allow_empty  regular expression of cells that may stay empty (the SRAMs)
#   out_file     GDS written
#
# The DEF reader makes a cell for every LEF macro and every via. The macros'
# cells are emptied and marked as ghost cells, so that the GDS read next
# fills them, while the vias keep the shapes of the top's DEF.
#
# A partition's GDS holds its own copies of the standard cells and of the
# vias that both levels use under the same names. Read with KLayout's
# default (AddToCell), each such cell would get the partition's shapes on
# top of its own, and the stream would hold them twice (184 cells of runs r13
# to r15). The partition's GDS is therefore read with SkipNewCell: a cell
# that the layout already holds keeps its content, and only ghost cells (the
# partition's own cell) and cells new to the layout are read. The own check
# scripts/check_gds_assembly.py then compares every cell of the partition's
# hierarchy in this stream with the partition's GDS, shape for shape.

import re
import sys

import pya

errors = 0


def fail(message):
    global errors
    print(f"[ERROR] {message}")
    errors += 1


tech = pya.Technology()
tech.load(tech_file)  # noqa: F821
def_options = tech.load_layout_options

layout = pya.Layout()
layout.read(in_def, def_options)  # noqa: F821
top_cell = layout.cell(design_name)  # noqa: F821
if top_cell is None:
    print(f"[ERROR] {in_def} has no cell {design_name}")  # noqa: F821
    sys.exit(1)

emptied = 0
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    cell.ghost_cell = True
    emptied += 1
print(f"[INFO] {emptied} macro cells of the DEF emptied for the GDS")

# The kit's cells fill the ghost cells
for path in kit_files.split():  # noqa: F821
    print(f"[INFO] kit GDS {path}")
    layout.read(path)

# A partition's GDS fills only its own cell and the cells new to the layout
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in block_files.split():  # noqa: F821
    print(f"[INFO] partition GDS {path}, cells that the layout holds are kept")
    before = {cell.name for cell in layout.each_cell()}
    layout.read(path, block_options)
    added = [cell.name for cell in layout.each_cell() if cell.name not in before]
    renamed = [name for name in added if re.search(r"\$\d+$", name)]
    print(f"[INFO] {len(added)} cells new to the layout")
    if renamed:
        fail(f"{len(renamed)} cells of {path} read under a new name, first {renamed[0]}")

# Only the top cell's tree is written
out = pya.Layout()
out.dbu = layout.dbu
written = out.create_cell(design_name)  # noqa: F821
written.copy_tree(top_cell)

allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
for cell in out.each_cell():
    if cell.cell_index() == written.cell_index():
        continue
    if cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"[WARNING] cell {cell.name} has no layout; allowed for the SRAMs")
        else:
            fail(f"cell {cell.name} has no layout")
    if re.search(r"\$\d+$", cell.name):
        fail(f"cell {cell.name} was renamed in the copy")

if errors:
    print(f"[ERROR] {errors} errors, no GDS written")
    sys.exit(1)
out.write(out_file)  # noqa: F821
print(f"[INFO] {out_file} written, {sum(1 for _ in out.each_cell())} cells")  # noqa: F821
