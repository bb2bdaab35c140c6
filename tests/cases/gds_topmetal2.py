# A copy of the hand-off GDS with one TopMetal2 strap, which check_gds.py must reject
#
# klayout -zz -r tests/cases/gds_topmetal2.py -rd source=VIEW.gds -rd target=BAD.gds

import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell("kaweah_rbn")
strap = pya.DBox(100.0, 20.0, 105.0, 1190.0)
top.shapes(layout.layer(134, 0)).insert(strap)
layout.write(target)
print(f"gds_topmetal2: {target} holds a TopMetal2 strap at {strap}")
