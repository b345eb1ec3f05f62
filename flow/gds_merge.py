import glob
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]

# TECHNOLOGY AND LEF
# The layer map comes from the platform's technology. Its LEF paths count from the DEF's folder,
# where they would not resolve, so the LEFs are named here with their full paths. A via whose
# LEF is missing would drop out of the stream with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell from the kit's GDS takes the place of its LEF abstract. The SRAM has no
# GDS in the kit and stays an abstract, a black box for sign-off.
sources = {}
for path in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, cell))

abstracts = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name not in sources:
        if cell.child_cells() == 0 and not cell.name.startswith("VIA"):
            abstracts.append(cell.name)
        continue
    library, source = sources[cell.name]
    cell.clear()
    cell.copy_tree(source)

print(f"Top {top.name}: {len(list(layout.each_cell()))} cells, abstracts left: {sorted(set(abstracts))}")
layout.write(gds_file)
