# A copy of the hand-off GDS with one Metal1 shape added, which check_gds.py must reject as not the signed-off GDS
#
# klayout -zz -r tests/cases/gds_extra_shape.py -rd source=VIEW.gds -rd target=BAD.gds

import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell("kaweah_rbn")
shape = pya.DBox(10.0, 10.0, 10.5, 10.5)
top.shapes(layout.layer(8, 0)).insert(shape)
layout.write(target)
print(f"gds_extra_shape: {target} holds an extra Metal1 shape at {shape}")
