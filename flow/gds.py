"""Stream the final layout to GDS."""

import re
import sys

import pya

# Arguments: technology file, DEF, output, then LEF and GDS files
tech_file, def_file, out_file = sys.argv[1:4]
lefs = [path for path in sys.argv[4:] if path.endswith(".lef")]
cell_gds = [path for path in sys.argv[4:] if path.endswith(".gds")]
design = "malabo_ftr"

# Read the DEF with the kit's layer map and every LEF by full path
# The technology file names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Empty the cells taken from LEF, keeping the via cells
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' own layouts
for path in cell_gds:
    print(f"Reading {path}")
    layout.read(path)

# Copy the design's tree to a clean layout
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Stop on any cell without layout, except the SRAM abstracts
# The kit ships the SRAMs as LEF and Liberty only, so they stay black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print(f"Black box {cell.name}: no layout in the kit")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

result.write(out_file)
print(f"Wrote {out_file}")
