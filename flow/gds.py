# ==============================================================================
#  gds.py : stream the final DEF to GDS with the kit's cell layouts
# ==============================================================================
# klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd platform=DIR
# LEF paths are given whole: the technology file's own paths count from the
# DEF's folder, and a GDS streamed elsewhere would lose its vias.
import glob
import os

import pya

platform = globals()["platform"]
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x32", "fakeram_256x128", "fakeram7_256x34")]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
design = [cell.name for cell in layout.top_cells()]
if len(design) != 1:
    raise RuntimeError(f"gds.py: the DEF gives {len(design)} top cells: {design}")
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# Each kit library brings all of its cells; those that the design does not
# place are top cells of their own and are dropped.
for cell in list(layout.top_cells()):
    if cell.name != design[0]:
        layout.prune_cell(cell.cell_index(), -1)
top = [cell.name for cell in layout.top_cells()]
if top != design:
    raise RuntimeError(f"gds.py: expected the one top cell {design[0]}, found {top}")
layout.write(globals()["out"])
print(f"gds.py: wrote {globals()['out']} with top cell {top[0]}")
