# Hand-off GDS: one top cell, nothing outside the die or on the chip's TopMetal2, fill on the block's layers
#
# klayout -zz -r scripts/check_gds.py -rd gds=VIEW.gds

import sys

import pya

top_name = "kaweah_rbn"

# TopMetal2 and the TopVia2 cuts under it belong to the chip, in every datatype.
chip_layers = {133: "TopVia2", 134: "TopMetal2"}
fill_layers = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               126: "TopMetal1"}
fill_datatype = 22

failed = 0


def verdict(name, ok, detail):
    global failed
    failed += 0 if ok else 1
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL  read: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
verdict("top cell", tops == [top_name], f"top cells {' '.join(tops)}")
top = layout.cell(top_name)
if top is None:
    sys.exit(1)

die_layer = layout.find_layer(189, 4)
die = top.bbox_per_layer(die_layer) if die_layer is not None else pya.Box()
verdict("die outline", not die.empty(), f"{die.to_dtype(layout.dbu)} on 189/4")
verdict("inside the die", die.contains(top.bbox().p1) and die.contains(top.bbox().p2),
        f"layout {top.dbbox()} within {die.to_dtype(layout.dbu)}")

for number, name in chip_layers.items():
    found = 0
    first = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if first is None:
                first = f"{layout.get_info(index)} in {shapes.cell().name} at {shapes.dtrans() * shapes.shape().dbbox()}"
            found += 1
            shapes.next()
    verdict(f"no {name}", found == 0, f"{found} shapes on layer {number}" + (f", first {first}" if first else ""))

for number, name in fill_layers.items():
    index = layout.find_layer(number, fill_datatype)
    present = index is not None and not top.begin_shapes_rec(index).at_end()
    verdict(f"{name} fill", present, f"{'shapes' if present else 'nothing'} on {number}/{fill_datatype}")

print(f"check_gds: {gds}, {failed} failed")
sys.exit(1 if failed else 0)
