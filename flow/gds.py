import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]

# LAYOUT FROM DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = platform + "/sg13g2.map"
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefdef.lef_files += [kit + "/sg13g2_sram/lef/" + macro + ".lef" for macro in macros]
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells from LEF are emptied and filled again from the kit's GDS; vias stay as the DEF drew them.
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.append(cell.name)
for gds in [platform + "/gds/sg13g2_stdcell.gds"] + [kit + "/sg13g2_sram/gds/" + macro + ".gds" for macro in macros]:
    layout.read(gds)
empty = [name for name in abstracts if layout.cell(name).is_empty()]
if empty:
    sys.exit("GDS cells without a layout: " + " ".join(sorted(empty)[:20]))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)
merged.write(gds_path)
print(f"GDS {gds_path}: {merged.top_cell().name}, {len(list(top.called_cells()))} cells")
