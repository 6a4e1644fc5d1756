import os
import sys

import klayout.db as db

design = os.environ["LEVEL"]
def_file = os.environ["DEF"]
output = os.environ["GDS"]

# the platform's layer map and reader settings, with the design's own LEF views
technology = db.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
# The reader takes LEF paths from the DEF's folder, so they are made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()]
missing_lefs = [path for path in options.lefdef_config.lef_files if not os.path.isfile(path)]
if missing_lefs:
    sys.exit(f"no LEF file {' '.join(missing_lefs)}")
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

# The cells stay instances. A cell that no GDS gave is left empty, as the SRAMs are.
top = layout.cell(design)
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design)
allowed = os.environ.get("GDS_ALLOW_EMPTY", "").split()
missing = [name for name in empty if not any(name.startswith(prefix) for prefix in allowed)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
print(f"{design}: {merged.cells()} cells, empty: {' '.join(empty)}")
# no timestamps, so that a rebuild of the same layout gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(output, options)
