Second route: the street and the north and south strips
=======================================================

Run route-1 missed setup by 3.33 ns on the ring macros' reads, and we first
took the long ring nets for a placement fault (runs/route-1.rst). Reading the
routed DEF showed something else. The 253 um net from the reset gate after
``u_ring.u_sram_ring_a.u_macro/A_DOUT[42]`` to ``u_ring.entry_slope[18]``
was routed east over the B column on Metal5, down the far side on Metal4 and
back, about 1.6 mm in all::

   - _17075_ ( u_ring.entry_slope\[18\]$_SDFF_PP0_ D ) ( _42399_ Y ) + USE SIGNAL
     + ROUTED Metal4 ( 1118400 1033620 ) ( * 1055460 )
     NEW Metal4 ( 1801920 803460 ) ( * 1033620 )
     NEW Metal5 ( 1118400 1033620 ) ( 1801920 * )
     NEW Metal5 ( 1192280 803460 ) ( 1801920 * )

Placement had estimated 44.5 fF for it and sign-off extracted 426 fF. The
global router had reported overflow and removed it with detours. Counting
the placed nets explained why: 874 nets crossed the even macro row and 726
the odd row, because global placement had spread lanes and sequencer cells
into the strips north and south of the quad rows (the clock leaf of lane 0's
``high_h`` registers, 458 fF, was one of them). The ring words alone need
about 100 tracks each way, and a 40 um street gives about 100 on Metal2 and
Metal4 at the router's layer adjustments.

Fix
---

* The strips' rows are taken out for global placement and put back for
  repair and legalization (``flow/place.tcl``). A placement blockage did the
  same for the top level, but global placement counted the blockage in the
  loop regions' fixed area and diverged::

     [INFO GPL-0019] Utilization:                    -4.544 %
     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

* The street is 80 um (``flow/floorplan.tcl``, doc/spec.rst).
* The route stage repairs slew, setup and hold again on global-route
  parasitics before the detailed route, and repairs antennas with a 30%
  margin, with a second pass after the detailed route.

With these, 159 strip rows were out during global placement and the cells
stayed in the channel and the side strips (place-8). Two RTL changes followed
for the worst paths after the tree: the wedge's row-start compare and the
ring's plane-31 bound sums are now registers (place-9, cts-9), which keeps
the cycle behaviour.

Results
-------

Run route-2 routed the cts-9 database. The global-route repair ended at
-0.043 ns with one endpoint, and the detailed route had no violation. We
judged it with ``signoff run --only parasitics,slack,electrical,clocks,
antenna,rtl`` and, on a copy, ``--only drc,lvs,routing,grid,ir,power``.

==================================  ===============  ===============
Figure (sign-off)                   route-1          route-2
==================================  ===============  ===============
Setup WNS, func, slow               -3.33 ns         -0.51 ns
Setup endpoints over                120              6
Hold WNS, fast                      -0.14 ns         -0.022 ns
Slew / capacitance pins over        177 / 105        0 / 1
Clock slew at typical               534.5 ps         passes
Antenna nets                        13               1 (ratio 219.9)
rtl registers not shown equal       188              68
==================================  ===============  ===============

The remaining setup misses run from ``u_read_sched_a.z`` to
``u_view_buffer.group_up[1]``, through two small gates that drive 88 fF and
109 fF. The flow's repair after global routing had read the constraints
without the clock tree, because the route stage's database was loaded
before ``clock_tree_built`` was set, so it judged setup and hold with ideal
clocks. Every stage from the tree on now reads the constraints with
propagated clocks (``flow/pnr_setup.tcl``).

Sign-off extracts the slow corner with 1.12 times the nominal capacitance
and the fast corner with 0.88 times (the ``C_UNIT`` lines of its SPEF). We
tried the same scale on the flow's estimates (run route-3). Placement and the
tree then came out at -0.23 and -1.19 ns, against -0.10 and -0.31 ns, with
five ``rebuffer`` buffers in series on the wedge's worst product path, and
the global-route repair stopped at -1.03 ns with 17 endpoints. We stopped
that run and kept the nominal estimates. The scale is used only by the ECO
stage, which repairs on an extraction of the routed wires.
