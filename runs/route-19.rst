Run route-19: release 1.7, one rebuild that signs off all four levels
====================================================================

Run route-19 is ``make signoff PNR_THREADS=4 SIGNOFF_JOBS=4`` of commit
``858e358`` in a fresh clone with an empty ``build/``, in one pass with
nothing done by hand, from 11:44:24 to 13:45:03 UTC on 2026-12-27, exit 0.
It is the run of release 1.7 (runs/release-1.7.rst). Against route-18 it
has three mends, each with a bad case in the own checks:

* The route stage and the ECO stage repeat rounds of antenna repair (diodes,
  then a route) while ``check_antennas`` finds a violation, up to four, and
  ``require_no_antennas`` fails the stage if one is left. Route-18's ECO
  stage ran one round, wrote only a report, and saved the base with
  ``net8377`` over the Metal3 limit (212.12 against 200). One more round on
  route-18's database, run apart from the flow, cleared it with two diodes.
* The clock stage saves the built tree and runs ``flow/tree_size.tcl``
  (``TREE_STAGE=cts``) in an OpenROAD session of its own, which counts and
  sizes the root buffers as the clock stage did; the clock stage only puts
  in the buffers that it lists, and repairs in a session that never read
  the constraints a second time or wrote a timing model.
* ``make signoff`` builds the base through its ECO stage in the base's own
  process, then starts the base's sign-off and, once the ECO level's layout
  is done, the ECO level's. Every layout stage and the GDS hold a ``flock``
  on their stage in the level's folder.

``make lp-checks`` also holds the low-power level's margins now (``make
lp-margins``).

Cause of the low-power level's setup fall
-----------------------------------------

Route-18 gave the low-power level +0.065 ns of setup slack, against
+0.141 ns in route-15, on the same class, and its tree settings had not
changed. Its placements were the same file in both runs. Its clock-stage
databases were not. The clock stage's log differed in one line, the last
endpoint of the hold repair at equal slack::

   route-15:  final |  21 |  226 |  0 |  +0.5% |  0.050 |  0.000 | u_ingress.in_data[57]$_SDFF_PP0_/D
   route-18:  final |  21 |  226 |  0 |  +0.5% |  0.050 |  0.000 | u_ring.u_sram_ring_b.u_macro/A_DIN[4]

Route-18's routed DEF had route-15's cells with route-15's sizes, but 27
hold buffers stood elsewhere, so the routes and the ECO stage's extraction
differed. The ECO stage's sizing then ended
differently (setup repair from -0.308 ns against the 0.2 ns margin in
route-15, from -0.076 ns in route-18): it sized ``fanout13545``,
``in_data[47]``'s fanout buffer into the ring's ``RING_B`` sums, from
``buf_1`` to ``buf_2`` in route-15 and left it at ``buf_1`` in route-18,
where it drove 197 fF at 1.24 ns of slew::

   route-18:  8  196.6086  1.2419  1.2153  4.5182 ^ fanout13545/X (sg13g2_buf_1)
              0.0647   slack (MET)
   route-15:  8    0.198   0.635    0.848   4.191 ^ fanout13545/X (sg13g2_buf_2)
              (path through it +0.497 ns; worst path +0.141 ns)

The one change of release 1.6 in that stage's session was the insertion
measure: since ``829e97f`` the clock stage read the flow's SDC with the tree
built and wrote ``write_timing_model`` at both corners before its repair,
even where it then added no root buffer. Two runs on route-18's placed
database of the low-power level, apart from the flow, showed it: route-15's
``flow/cts.tcl`` and ``858e358``'s both give route-15's ``5_cts.odb`` byte
for byte (MD5 ``d91493d7``), where route-18's gave ``6566b957``. In this run
the level's ``5_cts.odb`` is that file again.

How it ran
----------

All four layouts ran side by side at four threads, the sign-off runs at
four jobs each. Beside them ran a CI run of the same commit (at nice 19,
from 11:45), a two-thread timing report on the low-power level's final
database at 12:38, and the density trial from 13:18. Stages, by the time each database was
written (UTC):

=====================  ========  ========  ========  ==========
Stage                  Base      ECO       Grade     Low-power
=====================  ========  ========  ========  ==========
floorplan, scan, grid  11:45:12  11:45:10  11:45:08  11:45:12
placement              11:48:42  11:48:00  11:48:40  11:48:24
clock tree             11:54:44  11:51:37  11:54:57  11:51:02
route                  12:32:31  12:17:47  12:24:53  12:23:41
ECO                    12:48:54  12:32:46  12:35:36  12:32:08
GDS                    12:49:47  12:33:35  12:36:25  12:32:56
=====================  ========  ========  ========  ==========

The ECO level's layout was done at 12:33:35, and its sign-off started at
12:49:39, after the base's ECO stage had ended (database at 12:48:54, its
log at 12:49:35).
Its make found every base stage up to date. Each level's make output
shows each of its eight stages started once, and no stage met another's
lock.

Antenna rounds (diodes put in by each stage's repairs, the route stage's
first ones before its detailed route included):

=====================  ============  ==========  ======
Level                  Route stage   ECO stage   Diodes
=====================  ============  ==========  ======
``kaweah_rbn``         3 rounds      1 round     238 and 1
``kaweah_rbn_eco1``    1 round       1 round     181 and 2
``kaweah_rbn_125mhz``  1 round       none        167
``kaweah_rbn_lp``      2 rounds      none        130
=====================  ============  ==========  ======

Every stage ended with ``antennas: no violation``. Route-15's low-power
route stage had left one violation after its one round, which its ECO
stage's routes then cleared; here the route stage's second round cleared
it.

What the layouts share with earlier runs: the ECO level's and the grade's
final DEF hold exactly route-18's masters, places and orientations under
other instance names (the clock stage no longer puts in and takes out a
trial root buffer, so the name counters moved), their sign-off figures are
route-18's, and their layout pictures are route-18's byte for byte. The
low-power level's final DEF has route-15's components byte for byte, and
the wires of a few nets differ by the extra antenna round. The base's final
DEF differs from route-18's in four of its 122,483 instances (diodes and
fill of the extra rounds) and in the wires that those rounds routed again;
its setup slack rose by 0.011 ns.

Insertion delay
---------------

Mean of the four clock-tree arcs (ns, slow / fast): the clock stage's
session of ``flow/tree_size.tcl`` (placement estimates), the ECO stage's on
the extraction of the routed database with the views' constraints, and the
models' (``scripts/check_lef_dropin.py``):

=====================  =============  =============  =============  =============  =====================
Level                  Clock stage    Routed         After sizing   Models         Models less reference
=====================  =============  =============  =============  =============  =====================
``kaweah_rbn``         1.979 / 0.842  1.841 / 0.778  1.897 / 0.793  (none)
``kaweah_rbn_eco1``    1.958 / 0.851  1.801 / 0.776  1.860 / 0.792  1.859 / 0.791  -0.021 / -0.012
``kaweah_rbn_125mhz``  1.956 / 0.860  1.804 / 0.780  1.858 / 0.792  1.848 / 0.789  -0.032 / -0.015
``kaweah_rbn_lp``      2.177 / 0.945  1.874 / 0.811  1.874 / 0.811  1.876 / 0.811  -0.004 / +0.007
=====================  =============  =============  =============  =============  =====================

The clock stage chose route-18's root buffers at every level (base two, ECO
level one, grade two, low-power level none). The models' spreads are
0.446 / 0.214, 0.493 / 0.216 and 0.433 / 0.187 ns against the reference's
0.542 / 0.234 ns; every mean and spread is within the tolerance.

Verdicts
--------

The lock line is not applicable in a clone with no lock folder beside it,
and ``record`` is judged only by ``--release``::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_125mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ECO level's frozen check passed 8 of 8 items against the base's final
database. Figures that sign-off recorded (the clone's ``runs/signoff.csv``,
committed as written by this run's ``--record``)::

   kaweah_rbn         setup +0.21139 ns,  hold +0.035966 ns, 29.712 mW, cell area 562,571 um2, 28,296 cells
   kaweah_rbn_eco1    setup +0.21034 ns,  hold +0.03157 ns,  30.530 mW, cell area 565,146 um2, 28,370 cells
   kaweah_rbn_125mhz  setup +0.16511 ns,  hold +0.02998 ns,  31.862 mW, cell area 575,341 um2, 28,502 cells
   kaweah_rbn_lp      setup +0.1406 ns,   hold +0.038838 ns, 24.955 mW, cell area 565,060 um2, 28,462 cells

=====================  ===============  ===============
Level                  Route-18         Route-19
=====================  ===============  ===============
``kaweah_rbn``         FAIL (antenna),  PASS,
                       setup +0.201     setup +0.211
``kaweah_rbn_eco1``    PASS, +0.210     PASS, +0.210
``kaweah_rbn_125mhz``  PASS, +0.165     PASS, +0.165
``kaweah_rbn_lp``      PASS, +0.065     PASS, +0.141
=====================  ===============  ===============

Own checks
----------

Every own check passed at all four levels: four-state reset, the proofs (21
runs, every one ``DONE (PASS)``), scan shift through all eight chains,
outline and floorplan targets, loop slack, views and GDS, the LEF checks,
the insertion checks of the three handed-off levels (table above), the path
classes, the low-power level's margins and the manifest::

   PASS  setup                                0.141  u_ingress.in_data[41]$_SDFF_PP0_/Q -> u_ring.offset_end[24]$_SDFF_PP0_/D
   PASS  loop slack u_sram_a_even: 0.502 ns at u_view_buffer.u_sram_a_even.u_macro/A_ADDR[6], arrival 9.998 ns, 0 delay cells, margin 0.30 ns
   PASS  hold                                 0.039  g_lane[0].u_lane.base_h[2]$_DFF_P_/Q -> g_lane[0].u_lane.product_2[1]$_DFF_P_/SCD
   PASS  manifest: 4 levels, each handed-off GDS is the judged one (build/manifest.txt)

Every other path class of the low-power level has +0.28 ns or more (plane
sequencer +0.289), and hold into the macros +0.043 ns, in both modes.

Each of the 37 bad cases failed as it must, among them the three new ones::

   antenna_left: fails as it must
   stage_lock: fails as it must
   lp_setup_margin: fails as it must

``antenna_left`` lowers Metal3's cumulative-area limit on the base's final
database by bisection until one net breaks it (181.250 in this run) and
must see ``require_no_antennas`` stop;
``stage_lock`` starts the floorplan stage of a scratch folder while the
make holds its lock; ``lp_setup_margin`` times the level's sign-off with
the period shortened until the worst path keeps +0.05 ns. The margin check
on route-18's sign-off folder (run apart from the flow) failed as it
should::

   FAIL  setup                                0.065  u_ingress.in_data[47]$_SDFF_PP0_/Q -> u_ring.offset_end[24]$_SDFF_PP0_/D, below the margin of 0.10 ns

Loop slack at the four macros (``a_even``, ``a_odd``, ``b_even``,
``b_odd``; ns, sign-off's extraction): base +0.421, +0.629, +0.610, +0.495;
ECO level +0.371, +0.775, +0.548, +0.913; grade +0.174, +0.600, +0.433,
+0.471; low-power level +0.502, +0.554, +0.662, +0.591.

Not run or not compared
-----------------------

* The base's models are not written by make, so its tree is given by the
  ECO stage's measure after sizing, not by models.
* The base's antenna rounds and the ECO level's second diode were not
  traced to a cause; each round ran as the stage's loop asked.
* ``make density-trial`` (13:18 to 13:34, beside the sign-off runs),
  ``make -o density-trial integration-figures``, ``make lp-figures``, ``make
  g125-figures`` and the layout pictures (``flow/image.tcl``, run by hand
  with the make rule's settings) ran in the clone for doc/integration.rst
  and runs/.
