# Ventnor-AGU GDS from the final DEF and the cell libraries' layouts
#
# Run as: klayout -b -r flow/stream.py -rd def_file=... -rd gds_file=... -rd platform=...

import glob
import os
import re
import sys

import pya

design = "ventnor_agu"
allow_empty = re.compile(r"fakeregfile_64x64$")

# The platform's technology and layer map, read in place. Its LEF path is
# relative and would be looked up beside the DEF, where the vias would be
# lost with only a warning, so every LEF is named here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs.append(os.path.join(lef_dir, "fakeregfile_64x64.lef"))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells take their layout from the libraries' GDS, not from LEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"{cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

final.write(gds_file)
print(f"wrote {gds_file} with {final.cells()} cells")
sys.exit(1 if errors else 0)
