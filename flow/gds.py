import glob
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
top_name = "qujing_slh"

# TECHNOLOGY AND LAYER MAP
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, which loses
# the signal vias without an error when the DEF lies elsewhere, so every LEF
# is named here by its full path.
config.read_lef_with_def = False
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x256.lef",
    f"{platform}/lef/fakeram_256x64.lef",
]

# CELL LAYOUTS
# Cells stay instances of the kit's own layouts. The SRAMs have no layout and
# are left as empty cells, so sign-off takes them as black boxes.
config.macro_layout_files = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_[LSR]*_220121a.gds"))
black_boxes = re.compile(r"fakeram.*")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if black_boxes.fullmatch(cell.name):
        cell.clear()
    elif cell.bbox().empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# STREAM OUT
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds: {top_name} with {len(list(top.each_inst()))} instances of {len(top.called_cells())} cells")
