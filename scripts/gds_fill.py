# Trial fill of Activ to TopMetal1 by the kit's fill procedures, for density planning
#
# klayout -zz -r scripts/gds_fill.py -rd target=TRIAL.gds FINAL.gds

import os
import sys
import time

import pya

top_name = "kaweah_rbn"
sram_prefix = "RM_IHPSG13_"
macros = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "macros")

view = pya.CellView.active()
layout = view.layout()
top = layout.cell(top_name)
if top is None:
    print(f"gds_fill: no cell {top_name} in {view.filename()}")
    sys.exit(1)

# Fill region
# The kit's procedures fill the holes of the seal ring (EdgeSeal, 39/0), which
# a block has none of. A ring on the outline stands in for it while they run.
# Its hole keeps 3 um from the edge, the largest fill spacing to drawn metal
# (TopMetal1), so that fill stays clear of anything the chip draws at the edge.
edge_margin = 3.0
die_layer = layout.find_layer(189, 4)
die = top.bbox_per_layer(die_layer) if die_layer is not None else top.bbox()
margin = int(round(edge_margin / layout.dbu))
ring = pya.Region(die) - pya.Region(die.enlarged(-margin, -margin))
seal_layer = layout.layer(39, 0)
if not top.shapes(seal_layer).is_empty():
    print("gds_fill: the layout already holds EdgeSeal shapes")
    sys.exit(1)
top.shapes(seal_layer).insert(ring)

# The SRAMs carry their own Activ, GatPoly and Metal1 to Metal4 density, so
# those layers get no fill over them. Metal5 and TopMetal1 are filled over them.
sram_boxes = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(sram_prefix):
        sram_boxes.insert(instance.bbox())
if sram_boxes.count() != 6:
    print(f"gds_fill: expected 6 SRAM instances, found {sram_boxes.count()}")
    sys.exit(1)
nofill_layers = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23)]
for layer, datatype in nofill_layers:
    top.shapes(layout.layer(layer, datatype)).insert(sram_boxes)

# Kit fill procedures
# They run flat and single-threaded as shipped, about 30 minutes on this
# block, most of it in the sizing of Activ, GatPoly and the wells. Their
# hierarchical mode was no faster here.
for name in ["sg13g2_filler_ActGatP", "sg13g2_filler_Metal", "sg13g2_filler_TopMetal"]:
    start = time.time()
    pya.Macro(os.path.join(macros, name + ".lym")).run()
    print(f"gds_fill: {name} in {time.time() - start:.0f} s", flush=True)

# TopMetal2 fill belongs to the chip
for layer, datatype in [(134, 22)]:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        layout.clear_layer(index)
tm2_fill = layout.cell("TM2_FILL_CELL")
if tm2_fill is not None:
    layout.delete_cell(tm2_fill.cell_index())

# Markers off again
top.shapes(seal_layer).clear()
for layer, datatype in nofill_layers:
    top.shapes(layout.layer(layer, datatype)).clear()

fill_cells = [cell.name for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]
print(f"gds_fill: fill cells {' '.join(sorted(fill_cells))}")
layout.write(target)
print(f"gds_fill: {target} written")
