# GDS from the routed DEF, with the kit's cell and SRAM layouts merged in
#
# klayout -zz -r flow/gds.py -rd routed_def=ROUTED.def -rd gds=OUT.gds

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")
top_name = "kaweah_rbn"
sram_masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# The SRAM layouts hold empty placeholder cells of the bit-cell kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

# LEF paths are given whole, since a technology file counts them from the
# DEF's folder and a GDS streamed from elsewhere would lose its vias.
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
gds_files = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", master + ".gds") for master in sram_masters]
missing = [path for path in lef_files + gds_files + [routed_def] if not os.path.isfile(path)]
if missing:
    print(f"gds: missing {' '.join(missing)}")
    sys.exit(1)

technology = pya.Technology()
technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(klayout_tech, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Routed design with abstract cells
layout = pya.Layout()
layout.read(routed_def, options)
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell layouts
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

merged.write(gds)
print(f"gds: {gds} written, {errors} errors")
sys.exit(1 if errors else 0)
