Spare cells: first placements
=============================

The spare clusters of doc/spec.rst (Spare cells) were first placed in a
scratch copy of the flow from route-9's power-grid database, at four threads,
and taken through placement and the clock tree before the plan was reviewed.
Four things failed on the way, and each changed the script.

Abutting spares and the padding
-------------------------------

The first placement stopped in legalization::

   [WARNING DPL-0011] Padding check failed (880).
   [ERROR DPL-0033] detailed placement checks failed.

The flow pads every cell by one site on each side, and the spare cells abut
inside their clusters on purpose. ``set_cell_padding`` (flow/pnr_setup.tcl)
now gives the ``spare_*`` cells no padding, in placement and after the tree.

A flop clock left open
----------------------

The spare flop's ``CLK`` is marked ``USE CLOCK`` in the kit's LEF, and the
script tied only ``USE SIGNAL`` inputs, so it stayed unconnected. Sign-off's
structure check on that placed database said::

   fail undriven: 40 undriven nets and pins not listed under [[allow]] what = "undriven":
        spare_c00_dfrbp_1_0.CLK, spare_c01_dfrbp_1_0.CLK, ...

Tying it low as planned would have made 40 unclocked registers, which the
review then showed to fail the ``constrained`` check (doc/design_review.rst,
finding 13). The spare flop is now a scan flop whose ``CLK`` is on the clock
net before the tree is built.

Review changes
--------------

With 40 clusters on the 8 by 5 grid, the tree stage read -1.09 ns at
``u_wedge.chan_product_1[17]`` (route-9's tree stage: -0.50 ns). The review
then moved the clusters out of the strips and the loop regions and added the
antenna diodes (findings 13 to 18). With the loop regions kept free, the
clusters' x no longer started on the site grid::

   [WARNING DPL-0006] Site aligned check failed (150).

so each cluster's x is now counted from the core's origin.

Run route-10: the reviewed plan
-------------------------------

The reviewed script placed 27 clusters of 312.1 um2, 8,426 um2 in all::

   spares: 27 clusters of 45.12 um, 810 cells, 8426 um2, grid 8 x 5 at 235.1 x 235.1 um

================  ========  ========  ===================================
Stage             route-9   route-10  Worst endpoint in route-10
================  ========  ========  ===================================
Placement         -0.47     -0.24     flow's estimate
Tree              -0.50     -1.13     ``u_wedge.chan_product_1[17]``
Global repair     -0.309    -0.240    ``u_wedge.chan_product_1[17]``
================  ========  ========  ===================================

Six of the tree stage's 16 leaf buffers went to groups that hold spare
flops, which the tree builder had left on branch nets like any register. The route stage then stopped in
antenna repair::

   [INFO GRT-0012] Found 97 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net7851

``net7851`` drives ``A_ADDR[4]`` of ``u_sram_a_odd``. The clock stage marks
the nets into the buffer macros' ``A_ADDR`` dont_touch, so that hold repair
puts no delay cell on the row-position loop, and route-9 happened to need no
diode on them. A diode is no delay cell, so antenna repair now frees the
dont_touch nets for its run and marks them again after it
(``repair_antennas_with_held_nets`` in flow/pnr_setup.tcl). This holds for the
spares' tie nets too.
