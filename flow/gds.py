# ----------------------------------------------------------------------------
# gds.py : stream the final layout with the kit's cell GDS
# ----------------------------------------------------------------------------

# Run as: klayout -zz -rd def_in=F -rd gds_out=F -rd top=T -rd platform=P
#         -rd black_boxes="A B" -rd blocks="B.gds" -rd block_lefs="B.lef"
#         -r flow/gds.py

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
black_boxes = set(black_boxes.split())
block_files = blocks.split() if "blocks" in globals() else []
block_lef_files = block_lefs.split() if "block_lefs" in globals() else []

# ---- DEF with the platform's layer map --------------------------------------

# The LEF paths count from the DEF's folder, so they are given here as
# absolute paths, or the vias are lost with only a warning. The cell LEFs
# give each cell its size, without which a flipped cell lands a row off.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(lef_dir, name + ".lef") for name in sorted(black_boxes)]
    + [os.path.abspath(path) for path in block_lef_files])

layout = pya.Layout()
layout.read(def_in, options)
if layout.cell(top) is None:
    sys.exit(f"gds.py: no cell {top} in {def_in}")

# ---- Cell layouts -----------------------------------------------------------

# Each cell's LEF view is emptied and filled from the kit's GDS, and the
# SRAMs stay empty.
libraries = [path for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
             if "_SRAM_" not in path]
kit_cells = set()
for library in libraries:
    kit = pya.Layout()
    kit.read(library)
    kit_cells.update(cell.name for cell in kit.each_cell())

for cell in layout.each_cell():
    if cell.name in kit_cells or cell.name in black_boxes:
        cell.clear()

for library in libraries:
    layout.read(library)

# ---- Hardened blocks --------------------------------------------------------

# A block's own GDS replaces its LEF view; the kit cells inside it are the
# same as those read above and overwrite them unchanged.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_files:
    layout.read(path, block_options)

# ---- Top cell and its tree --------------------------------------------------

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

empty = []
for cell in final.each_cell():
    if cell.name != top and cell.is_empty() and cell.name not in black_boxes:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds.py: no layout for {len(empty)} cells, first {sorted(empty)[:5]}")

final.write(gds_out)
print(f"gds.py: {gds_out} with {final.cells()} cells")
