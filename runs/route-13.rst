Run route-13: release 1.3 from one clean make signoff of one commit
====================================================================

Run route-13 is ``make signoff`` of commit ``384286d`` in a fresh clone with
an empty ``build/``, in one piece. Nothing in the clone was changed while it
ran, and no stage was run by hand on its databases. It is the run of
release 1.3 (runs/release-1.3.rst).

How it ran
----------

* Command, in the clone's top folder: ``make signoff``, with the Makefile's
  defaults: each layout at four threads (``PNR_THREADS`` = 4), each sign-off
  run at five jobs (``SIGNOFF_JOBS`` = 5), the same counts as route-12.
* Start 2026-12-26 02:37:14 UTC, end 05:54:32 UTC (3 h 17 min), exit 0.
* During the first 30 minutes, CI ran on the same machine in two other
  clones (``.ci/run`` of ``384286d``, 19 min 54 s, 18 of 18 steps passed;
  and of ``239a583``, 9 min 47 s, 18 of 18). They shared the cores, not any
  file; the layout's results do not depend on the load at a fixed thread count.

Stages, by the time each file was written (UTC):

======================  ========  ========
Stage                   Base      Grade
======================  ========  ========
floorplan, scan, grid   02:38:28  02:38:29
placement               02:43:20  02:43:41
clock tree              02:46:00  02:46:07
route                   03:37:29  03:44:20
timing ECO              04:08:34  04:15:24
GDS                     04:10:08  04:17:08
ECO 1 stage, its GDS    04:25:41
sign-off report         05:13:17  05:23:11
======================  ========  ========

The ECO level's sign-off report was written at 05:33:18, and the own checks
of all three levels and the manifest ran from then until 05:54:30.

Verdicts
--------

The lock line is not applicable in a clone with no lock folder beside it,
and ``record`` is judged only by ``--release`` (runs/release-1.3.rst)::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_125mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures that sign-off recorded (``runs/signoff.csv`` is the file that this
run's ``--record`` wrote)::

   kaweah_rbn         setup +0.14422 ns, hold +0.038487 ns, 30.434 mW, cell area 5.663e+05 um2, 28,296 cells
   kaweah_rbn_eco1    setup +0.13454 ns, hold +0.038443 ns, 30.441 mW, cell area 5.663e+05 um2, 28,283 cells
   kaweah_rbn_125mhz  setup +0.17939 ns, hold +0.030837 ns, 32.561 mW, cell area 5.7045e+05 um2, 28,391 cells

Own checks
----------

Every own check passed, and each of the 23 bad cases failed as it must
(the six broken proofs, two four-state cases, two broken chains, the square
outline, the fast clock on the loop, the clock-slew SDC, the top-layer wire
on the floorplan, the TopMetal2 strap and the extra shape in the GDS, the
LEF without antenna values, the unscaled SPEF, the slow model as the fast
one, the moved pin, the grown outline, the late model, and the ECO level's
views with the base's GDS):

* Four-state reset, the five proofs (15 of 15 runs over the three levels'
  RTL), scan shift through all eight chains (0 mismatches at each level),
  outline and floorplan targets at each level.
* Loop slack at the four macros, on sign-off's database and slow SPEF:
  base +0.434, +0.504, +0.592, +0.491 ns; ECO level +0.434, +0.504, +0.593,
  +0.492 ns; grade +0.337, +0.514, +0.362, +0.408 ns (``u_sram_a_even``,
  ``a_odd``, ``b_even``, ``b_odd``).
* The grade's drop-in check: LEF size, 168 of 168 pins, obstruction layers,
  83 TopMetal1 shapes; clock-tree mean +0.013 ns slow (tolerance 0.1) and
  +0.015 ns fast (0.05), spread 0.332 against 0.542 ns slow and 0.143
  against 0.233 ns fast.
* The hand-off manifest: ``PASS  manifest: 3 levels, each handed-off GDS is
  the judged one``.

Against route-11, route-12 and grade-4
--------------------------------------

``runs/compare_runs.py`` compared the results file by file: DEFs and
report excerpts line by line, GDS record by record with the dates of
BGNLIB and BGNSTR set to zero (the streamer writes the time of each write
there), and sign-off's ``report.json`` figure by figure. Its output, as
run on the four runs' build folders::

   SAME  base-DEF-route11: 759807 lines equal
   SAME  base-DEF-route12: 759807 lines equal
   SAME  base-GDS-route11: 4692087 records equal apart from dates (raw files differ in dates only)
   SAME  base-GDS-route12: 4692087 records equal apart from dates (raw files differ in dates only)
   DIFF  base-figures-route11: 1 of 83 figures differ
         rtl_simulation_s: 4.838999999999999 -> 5.186
   DIFF  base-figures-route12: 1 of 83 figures differ
         rtl_simulation_s: 4.987 -> 5.186
   SAME  eco1-DEF-route11: 759981 lines equal
   SAME  eco1-DEF-route12: 759981 lines equal
   SAME  eco1-GDS-route11: 4693129 records equal apart from dates (raw files differ in dates only)
   SAME  eco1-GDS-route12: 4693129 records equal apart from dates (raw files differ in dates only)
   DIFF  eco1-figures-route11: 1 of 88 figures differ
         rtl_simulation_s: 4.880999999999999 -> 5.734
   DIFF  eco1-figures-route12: 1 of 88 figures differ
         rtl_simulation_s: 5.662 -> 5.734
   SAME  grade-DEF-grade4: 762098 lines equal
   SAME  grade-GDS-grade4: 4707651 records equal apart from dates (raw files differ in dates only)
   DIFF  grade-figures-grade4: 1 of 83 figures differ
         rtl_simulation_s: 5.75 -> 5.3260000000000005
   SAME  grade-routeDEF-route12: 762216 lines equal
   DIFF  grade-DEF-route12: 507 changed lines of 762069/762098
   SAME  base-loop-route11: 8 lines equal
   SAME  base-loop-route12: 8 lines equal
   SAME  eco1-loop-route11: 8 lines equal
   SAME  grade-loop-grade4: 8 lines equal
   SAME  grade-classes-grade4: 41 lines equal
   SAME  eco1-slow-lib-route12: 4105 lines equal
   DIFF  grade-slow-lib-route12: 24 changed lines of 4105/4105
   SAME  grade-slow-lib-grade4: 4105 lines equal

(file paths shortened). The differences and their causes:

* ``rtl_simulation_s`` is the wall time of the rtl check's simulation, not
  a property of the design; it follows the machine's load.
* The grade's final DEF differs from route-12's in 507 lines: the ECO stage
  of ``ea266da`` (``flow/eco.tcl``) upsizes the two drivers over their slew
  limit, ``place7945`` and ``place8232`` from ``sg13g2_buf_2`` to
  ``sg13g2_buf_4``; legalization moved ``place7945`` 27.8 um west and
  30.2 um south and ``place8232`` by one site, which changes the fillers
  around them and reroutes their nets. The routed DEF before the ECO is
  route-12's line for line, and the final DEF, GDS records, figures, loop
  slack, path classes and slow model are grade-4's, which is route-12's
  route with that ECO. The grade's slow model differs from route-12's in
  its last digits for the same reason.
* The raw GDS files differ from the earlier runs' only in the BGNLIB and
  BGNSTR dates.

So route-13 gives route-11's base and ECO level and grade-4's grade, with
setup +0.144, +0.134 and +0.179 ns, hold +0.038, +0.038 and +0.031 ns,
power 30.43, 30.44 and 32.56 mW, and on the grade clock skew 0.267 ns (port
skew 0.151 ns), clock slew 127 ps, IR drop 0.91 mV, 28,391 synthesized
cells and 570,447 um2 of cell area, all as in grade-4.

Layout pictures: ``runs/route-13.png`` (ECO level, made by ``flow/image.tcl``
on ``build/eco1/pnr/1_eco1.odb``; byte for byte route-11's picture) and
``runs/route-13-g125.png`` (grade, on ``build/g125/pnr/7_eco.odb``).

Integration figures
-------------------

After the release runs, ``make integration-figures`` (with the trial fill,
05:54 to 06:33 UTC on one thread) and ``make g125-figures`` ran in the
same clone. Compared with route-11's tables and grade-4's by
``runs/compare_runs.py``, every table (pins, clock, port timing, chains,
and for the ECO level density) is the same line for line but for its
header lines, which name the database's time and the commit::

   -Database build/eco1/pnr/1_eco1.odb (written 2026-12-25 17:17), scripts at commit 4657618
   +Database build/eco1/pnr/1_eco1.odb (written 2026-12-26 04:24), scripts at commit 384286d with local changes

"With local changes" is ``runs/signoff.csv``, which sign-off's ``--record``
writes in the clone. doc/integration.rst gives route-13's figures.
