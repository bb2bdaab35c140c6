Parasitic estimate against the extraction
=========================================

Run route-4 left one setup miss (-0.46 ns) that the route stage's repair on
global-route wires had judged as met. This record compares the flow's wire
estimate with sign-off's extraction of the same routed design and gives the
figures that the flow now uses.

Method
------

``scripts/correlate_rc.py`` reads the routed DEF of route-4
(``build/pnr/6_route.def``) and sign-off's slow-corner SPEF of the same
database, whose capacitance carries sign-off's 1.12 scale. For every signal
net of 20 um or more (17,291 nets) it sums the routed length on each layer and
counts the vias, and fits the extracted total capacitance and the summed
resistance to those lengths by least squares, with the vias at sign-off's
20 ohm each. The fitted figures are written to ``flow/layer_rc.tcl``, which
every layout stage reads in place of the platform's ``setRC.tcl``::

   python3 scripts/correlate_rc.py build/pnr/6_route.def \
     build/signoff/kaweah_rbn/parasitics/slow_1p08V_125C.spef --tcl flow/layer_rc.tcl

Result
------

======  ============  ================  ==========  =================  ==========
Layer   Routed (mm)   C fitted (fF/um)  C platform  R fitted (ohm/um)  R platform
======  ============  ================  ==========  =================  ==========
Metal2  326           0.149             0.169       0.448              2.54
Metal3  624           0.188             0.183       0.448              1.54
Metal4  348           0.162             0.166       0.436              0.63
Metal5  588           0.210             0.086       0.442              0.68
Vias    172,155 cuts  n/a               n/a         20 ohm             2 ohm
======  ============  ================  ==========  =================  ==========

On the 2,237 nets longer than 200 um the fit predicts the extracted
capacitance with a mean error of +3.2% (spread 19.5%, the coupling that a
length alone cannot see) and the resistance within +0.1% (spread 1.4%).

The platform's figures read Metal5 at 0.086 fF/um, where the extraction
gives 0.210, because Metal5 signal wires run between the grid's Metal5
straps. The long nets of this floorplan (ring words, the row clamp's output
across the loop region, the channel's west-to-east words) are mostly on
Metal5, so the estimate saw them at less than half their capacitance, while
it read every layer's resistance and the vias' far from the extraction. That
is why the global-route repair judged the group_up path as met.

The fast corner takes the same fit scaled by 0.88 / 1.12, the two corners'
capacitance scales. Placement, which has no layers, uses 0.191 fF/um and
1.25 ohm/um with vias, the mean of the nets over 200 um.

What it changed
---------------

With the fitted figures, the placement estimate of route-4's own placed
database reads -0.48 ns where the platform's read -0.10 ns. The flow's
repairs now work against an estimate that agrees with sign-off's
extraction, so later stages see the long wires as they are. The effect on
the next runs is in their own records.

Library revision
----------------

With the same database and sign-off's own slow SPEF, OpenSTA in the flow
reads route-4's worst path at -0.67 ns without derate, where sign-off
reports -0.46 ns with its 5% derate. The wires agree, and the difference is
the standard-cell and SRAM Liberty: the flow reads the kit's files under
``libs.ref`` (revision 0.1.4 of the cell library), and sign-off reads the
flow platform's copies (revision 0.1.3), whose cells are a few percent
faster at the slow corner. We keep the kit's newer files in the flow, so its
timing stays on the safe side of sign-off's by about 0.2 ns on long paths.

Not checked: the fit is made on one routed design at the slow corner. The
typical and fast corners rest on sign-off's capacitance scales, and the
spread of 19.5% on single nets remains, so a single net can still be read
20% off.
