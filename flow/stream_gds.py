import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY
# The layer map comes from the platform's .lyt. Its LEF path counts from the
# DEF's folder, so the LEFs are named here with full paths instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )
]

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("dcu")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell("dcu").copy_tree(top)

# The fakeram has no layout and stays a black box.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != "dcu" and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    raise SystemExit(1)

final.write(gds_file)
print(f"wrote {gds_file}")
