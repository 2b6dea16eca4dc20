import glob
import os
import re
import sys

import klayout.db as db

# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=IN.def -rd gds_file=OUT.gds
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]
# The fake memories come with views for timing and layout but no GDS.
allowed_empty = re.compile(r"fake.*")

# TECHNOLOGY
# The lyt gives the layer map. Its LEF paths count from the DEF's folder, so
# the LEFs are named here with their full paths.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46")]
)
# Cells are left as empty shells for the GDS to fill, never drawn from LEF.
lefdef.macro_resolution_mode = 2

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for path in cell_gds:
    layout.read(path)

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
missing = [name for name in empty if not allowed_empty.fullmatch(name)]
print(f"GDS {len(empty)} cells without layout: {' '.join(empty)}")
if missing:
    print(f"GDS no layout for {' '.join(missing)}")
    sys.exit(1)

# Cells that the DEF does not use stay out of the file.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used and layout.is_valid_cell_index(cell.cell_index()):
        layout.delete_cell(cell.cell_index())

layout.write(gds_file)
print(f"GDS wrote {gds_file}, top cell {top.name}")
