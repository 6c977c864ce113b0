# GDS of the final DEF, with the kit's cells merged in as instances
import fnmatch
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]

# The LEFs are named by absolute path: the platform's .lyt gives them relative to the DEF's folder.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
# Macros' LEFs come too: without its size, the reader placed a flipped tile (FN) from its corner
# instead of its far edge, one tile width west of its place.
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef",
                                   f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
                                   f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"] + \
    [os.path.abspath(lef) for lef in os.environ.get("EXTRA_LEFS", "").split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["INPUT"], options)
top = layout.cell(design)

# The DEF reader makes each cell from its LEF abstract. Those are emptied and filled from the
# kit's GDS, while the vias it made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

# keep only the design's tree
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

errors = 0
may_be_empty = os.environ.get("EMPTY_CELLS", "").split()
for cell in final.each_cell():
    if cell.is_empty() and cell.name != design and not any(fnmatch.fnmatch(cell.name, name) for name in may_be_empty):
        print(f"gds.py: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds.py: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(os.environ["OUTPUT"])
print(f"gds.py: {sum(1 for _ in final.each_cell())} cells written to {os.environ['OUTPUT']}")
