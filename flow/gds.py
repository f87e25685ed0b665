# ------------------------------------------------------------------
# gds.py           GDS of a routed level from its DEF
# ------------------------------------------------------------------

import os
import sys

import pya

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def_file    = os.environ["GDS_DEF"]
gds_file    = os.environ["GDS_OUT"]
tech_file   = os.environ["GDS_TECH"]
lef_files   = os.environ["GDS_LEFS"].split()
cell_layout = os.environ["GDS_CELLS"].split()
empty_cells = os.environ.get("GDS_EMPTY", "").split()

# ------------------------------------------------------------------
# Read the design
# ------------------------------------------------------------------

# The technology gives the layer map of the DEF reader. Cell layouts
# replace the LEF views of the cells, so that the GDS holds devices.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in cell_layout]
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------
# Cells without a layout
# ------------------------------------------------------------------

# Memories with no layout of their own stay as empty cells of their
# name, so that the decks treat them as black boxes.
for name in empty_cells:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

missing = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.name not in empty_cells:
        missing.append(child.name)
if missing:
    print("cells with no layout: " + " ".join(sorted(set(missing))))
    sys.exit(1)

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

layout.write(gds_file)
print("wrote %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
