# Density of each layer in a GDS, drawn and fill, over the die and in 800 um windows
#
# klayout -zz -r scripts/gds_density.py -rd gds=TRIAL.gds -rd out=density.txt

import math
import os

import pya

top_name = "kaweah_rbn"
layers = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
          ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
drawn_datatype = 0
fill_datatype = 22

# The kit's local density rules judge 800 um windows. They are stepped by
# half a window here and cut at the die edge.
tile = 200.0
window_tiles = 4
step_tiles = 2

layout = pya.Layout()
layout.read(gds)
top = layout.cell(top_name)
die = top.dbbox_per_layer(layout.find_layer(189, 4))
columns = math.ceil(die.width() / tile)
rows = math.ceil(die.height() / tile)


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile_box, value, dbu, clip):
        self.values[(ix, iy)] = value * dbu * dbu


# Drawn and fill shapes together, merged tile by tile
results = {}
for name, number in layers:
    processor = pya.TilingProcessor()
    processor.threads = int(os.environ.get("PNR_THREADS", "3"))
    processor.tile_size(tile, tile)
    processor.tile_origin(die.left, die.bottom)
    processor.frame = die
    processor.input("drawn", layout, top.cell_index(), layout.layer(number, drawn_datatype))
    processor.input("fill", layout, top.cell_index(), layout.layer(number, fill_datatype))
    results[name] = Areas()
    processor.output("area", results[name])
    processor.queue("_output(area, ((drawn + fill) & _tile).area)")
    processor.execute(f"density of {name}")

# Fill shapes never overlap, so their areas add without a merge.
fill_areas = {}
for name, number in layers:
    area = 0.0
    shapes = top.begin_shapes_rec(layout.layer(number, fill_datatype))
    while not shapes.at_end():
        area += shapes.shape().polygon.transformed(shapes.trans()).area()
        shapes.next()
    fill_areas[name] = area * layout.dbu * layout.dbu


def tile_area(ix, iy):
    box = pya.DBox(die.left + ix * tile, die.bottom + iy * tile, die.left + (ix + 1) * tile, die.bottom + (iy + 1) * tile)
    return (box & die).area()


die_area = die.area()
lines = [f"GDS {gds}, die {die.width():.2f} x {die.height():.2f} um", ""]
header = ["Layer", "Drawn", "Fill", "Total", "Lowest window", "Highest window"]
rows_out = []
for name, _ in layers:
    values = results[name].values
    total = sum(values.values())
    windows = []
    for x in range(0, max(columns - window_tiles, 0) + step_tiles, step_tiles):
        for y in range(0, max(rows - window_tiles, 0) + step_tiles, step_tiles):
            cells = [(ix, iy) for ix in range(x, min(x + window_tiles, columns)) for iy in range(y, min(y + window_tiles, rows))]
            area = sum(tile_area(ix, iy) for ix, iy in cells)
            if area > 0:
                windows.append(sum(values.get(cell, 0.0) for cell in cells) / area)
    rows_out.append([name] + [f"{100 * value / die_area:.1f}%" for value in (total - fill_areas[name], fill_areas[name], total)]
                    + [f"{100 * min(windows):.1f}%", f"{100 * max(windows):.1f}%"])

widths = [max(len(row[column]) for row in [header] + rows_out) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows_out]
lines.append(rule)
open(out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
