Release 1.3 run: three levels in one make signoff
==================================================

Run route-12 is ``make signoff`` in a fresh clone with an empty ``build/``,
with each layout at four threads and each sign-off run at five jobs. It
built the base and, beside it, the 125 MHz grade to GDS, signed off the
base, the ECO level and the grade side by side, wrote the views of the ECO
level and of the grade, and ran the own checks of all three levels.

How it was made
---------------

* Two earlier starts were stopped by hand. The first (21:51, ``66eb8dc``)
  would have crashed in the grade's ECO on a buffer run that only the third
  grade run showed. The second (22:19, ``2b1ab43``) carried a removal of
  that run that stopped the incremental global router. Neither got past
  the route stage.
* The run was started at 22:41:22 on ``5803a8e`` and was not stopped. Its
  clone was moved forward twice while it ran, each time before any step
  read the changed lines:

  - at 23:18, to ``f6ffd7b``, while both levels were in the route stage:
    the nested make of the grade's views kept the base's ``VIEW_DIR``,
    which the top make exports, and would have written the grade's views
    over the base's;
  - at 23:25, to ``c54543e``: the grade's drop-in check held each clock-tree
    arc of the models and would have failed a tree that is better balanced
    than the base's (runs/grade-125.rst). The grade's source description and
    netlist were touched then, since ``flow/grade.mk`` is one of their
    inputs and a rebuild would have run beside the grade's sign-off. Their
    contents did not change.

So the run is one uninterrupted ``make signoff`` from a clean clone, but it
is not a clean run of one commit: its layout and sign-off took the files of
``5803a8e``, which ``f6ffd7b`` and ``c54543e`` leave as they are, and its
views and own checks took those of ``c54543e``. A ``make signoff`` of
``c54543e`` from its start was not run.

Base and ECO level
------------------

Both came out exactly as in route-11: the base's final DEF is route-11's
line for line, and ``--record`` left their rows of ``runs/signoff.csv``
unchanged. Neither the ECO's rebuffer-run removal nor its upsizing found
anything to change at the base (``eco: 32 instances new, resized or moved,
73 nets routed again``, as in route-11).

::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=28296 cell_area_um2=5.663e+05 wire_length_um=2.1439e+06 power_mw=30.434
            period_ns=8.333 setup_slack_ns=0.14422 hold_slack_ns=0.038487
   SIGNOFF PASS kaweah_rbn_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: synth_cells=28283 cell_area_um2=5.663e+05 wire_length_um=2.145e+06 power_mw=30.441
            period_ns=8.333 setup_slack_ns=0.13454 hold_slack_ns=0.038443

The grade
---------

The grade's layout is grade-3's (its final DEF is the same line for line),
with the timing ECO's removal of the 28-buffer run in column A's
recurrence. Every check passed but ``electrical``::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ring.u_sram_ring_a.u_macro/A_WEN
              0.6264 ns (at most 0.5952), u_ring.u_sram_ring_b.u_macro/A_DIN[21] 0.6176 ns (at most 0.5952)
   PASS  slack        30 of 30 items passed
   SIGNOFF FAIL kaweah_rbn_125mhz (not signed off): 27 passed; failed: electrical
   figures: synth_cells=28391 cell_area_um2=5.7044e+05 wire_length_um=2.1294e+06 power_mw=32.561
            period_ns=8 setup_slack_ns=0.17939 hold_slack_ns=0.030836

Both pins are driven by a ``buf_2`` over a long net, and the ECO's own
report had listed them. The ECO repaired capacitance only, so it now also
gives the driver of a pin over its slew limit the next drive strength
(``ea266da``). That ECO stage, run again on route-12's routed grade with its
GDS, is run grade-4 (runs/grade-125.rst).

======================  ===========  ===========  ===========  ===========
Figure (sign-off)       route-11     route-12     route-12     grade-4
                        base         base         grade        grade
======================  ===========  ===========  ===========  ===========
Period                  8.333 ns     8.333 ns     8.0 ns       8.0 ns
Setup slack, slow       +0.144 ns    +0.144 ns    +0.179 ns    +0.179 ns
Hold slack, fast        +0.038 ns    +0.038 ns    +0.031 ns    +0.031 ns
Power, typical          30.43 mW     30.43 mW     32.56 mW     32.56 mW
Cell area               566,303 um2  566,303 um2  570,436 um2  570,447 um2
Clock skew, slow        0.424 ns     0.424 ns     0.267 ns     0.267 ns
Clock slew, typical     119 ps       119 ps       127 ps       127 ps
Electrical              met          met          2 slew pins  met
======================  ===========  ===========  ===========  ===========

Grade-4 gave ``SIGNOFF PASS kaweah_rbn_125mhz: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` (lock included, in the working tree).

Release 1.3 was then made again as one clean run of one commit, route-13
(runs/route-13.rst), which gave route-12's base and ECO level and grade-4's
grade line for line.
