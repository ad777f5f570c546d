import os
import sys

import pya

# INPUTS
# klayout -b -r scripts/gds_merge.py with -rd for each of these; lists are separated by spaces.
technology_file = tech
def_file = layout_def
lef_files = [os.path.abspath(name) for name in lefs.split()]
cell_gds_files = gds.split()
block_gds_files = blocks.split()
design = top
output = out

# DEF ON THE PLATFORM'S LAYER MAP
# The technology's LEF paths are relative to the DEF's folder, so every LEF is named in full here;
# without them the DEF loses its vias with only a warning.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(design)
if top_cell is None:
    sys.exit(f"no cell {design} in {def_file}")

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF. Those drawings are cleared, and the kit's GDS files fill the
# cells by name. A hardened block's GDS then replaces its cell whole, with the kit's cells inside it.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_gds_files:
    layout.read(name)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in block_gds_files:
    layout.read(name, block_options)

# CHECKS
# Only a macro without a layout of its own may stay empty.
used = [layout.cell(index) for index in top_cell.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty())
for name in empty:
    print(f"empty cell {name}")
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"{len(missing)} cells have no layout: {' '.join(missing)}")

# OUTPUT
# Only the design's own tree is written, with every cell kept as an instance. The file carries no time stamp,
# so that the same layout always gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top_cell.cell_index())
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"wrote {output}: {design} with {len(used)} cells below it")
