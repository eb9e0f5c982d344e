# ============================================================================
# stream.py : GDS of the final DEF with the cell layouts
# ============================================================================

import os
import re
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
top_name = os.environ.get("STREAM_TOP", "mca")
lef_files = os.environ["STREAM_LEFS"].split()
cell_gds_files = os.environ["STREAM_CELL_GDS"].split()
black_boxes = re.compile(os.environ.get("STREAM_BLACK_BOXES", "^$"))

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so the
# LEF files are given here by full path, or the vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell drawn in the kit's GDS loses its LEF view and takes the drawn
# one. The SRAMs have no layout and stay empty, as black boxes.
drawn = set()
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

used = set(top.called_cells())
for index in used:
    cell = layout.cell(index)
    if cell.name in drawn or black_boxes.match(cell.name):
        cell.clear()

for path in cell_gds_files:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not black_boxes.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(gds_file, save_options)

black_box_count = sum(1 for index in top.called_cells() if black_boxes.match(layout.cell(index).name))
print(f"stream: wrote {gds_file}, {len(top.called_cells())} cells under {top_name}, "
      f"{black_box_count} black boxes")
