# GDS of the routed block: the DEF's wires and vias with the cells' own
# layouts. The SRAM macro has no layout in the kit, so its cell stays empty
# and the sign-off reads the macro from its LEF.
#
# klayout -zz -r flow/gds.py -rd def=FILE -rd gds=FILE -rd platform=DIR -rd macro_lef=FILE

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths in the technology file count from the DEF's folder, so they are
# given here in full
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.abspath(macro_lef)]

# Cell layouts
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

block = pya.Layout()
block.read(os.path.abspath(globals()["def"]), options)

top = block.top_cells()
if len(top) != 1:
    print("gds: expected one top cell, found %d" % len(top))
    sys.exit(1)

# Cells without a layout
macro = os.path.splitext(os.path.basename(macro_lef))[0]
missing = []
for cell in block.each_cell():
    if not cell.is_ghost_cell():
        continue
    if cell.name == macro:
        cell.ghost_cell = False
    else:
        missing.append(cell.name)
if missing:
    print("gds: cells without a layout: %s" % " ".join(sorted(missing)))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
block.write(os.path.abspath(gds), save)
print("gds: wrote %s, top cell %s, %d cells" % (gds, top[0].name, block.cells()))
