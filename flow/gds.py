# =============================================================================
# gds.py    Stream bis to GDS with the cells' layouts
# =============================================================================

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file, out_file, top = sys.argv[1:4]
lefs = sys.argv[4].split()
gds_files = sys.argv[5].split()
allow_empty = re.compile(sys.argv[6])

# The technology's LEF paths are relative, so every LEF is named in full.
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# -----------------------------------------------------------------------------
# Cell layouts in place of the abstracts
# -----------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in gds_files:
    layout.read(gds)

# Only the top's tree goes out, with every cell as an instance.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

missing = [cell.name for cell in result.each_cell() if cell.is_empty() and not allow_empty.match(cell.name)]
if missing:
    print("GDS cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# No time stamps, so that the same layout always streams to the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print(f"GDS {out_file}: {result.cells()} cells")
