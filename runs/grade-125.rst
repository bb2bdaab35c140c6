125 MHz grade: the attempts at 8.0 ns
=====================================

The grade ``kaweah_rbn_125mhz`` runs the base's layout scripts with the
functional clock at 8.0 ns (doc/spec.rst, 125 MHz speed grade). Every run
below used four threads. Slacks are at the slow corner with the 5% derate
and 250 ps of setup uncertainty. Placement figures are the flow's estimate
with ideal clocks, route figures the flow's own extraction of the routed
database, and ``make path-classes`` gives the class table.

grade-0: route-11 timed at 8.0 ns
---------------------------------

Route-11's signed-off base, with sign-off's slow extraction and the clock at
8.0 ns, nothing else changed. 13 endpoints fail, worst -0.189 ns, TNS
-1.09 ns. The classes are in doc/spec.rst (Where route-11 falls short). The
wedge's product paths split as -0.19 ns from ``row_start``, -0.13 ns from
``chan_diff_1`` and -0.02 ns from ``chan_acc`` into ``chan_product_1``, and
+0.42 ns into ``chan_product_0``.

grade-1: the flow at 8.0 ns
---------------------------

The ECO level's patched RTL (its synthesis is the same netlist, byte for
byte) through every stage at 8.0 ns.

===========================  ============  ==========================================
Stage                        Worst slack   Worst path
===========================  ============  ==========================================
Placement, loop left out     -0.174 ns     ``row_start`` to ``chan_product_1[17]``
Placement, all               -0.32 ns      column B's loop into ``A_ADDR`` (ideal clock)
Clock tree                   -1.45 ns      ``row_start`` to ``view_acc[23]``
Global route, after repair   -0.535 ns     ``chan_product_1[17]``
Detailed route               -0.182 ns     ``row_start`` to ``chan_product_1[12]``
Timing ECO                   -0.146 ns     ``row_start`` to ``chan_product_1[17]``
===========================  ============  ==========================================

After the ECO only five endpoints fail, all of them ``chan_product_1`` from
``row_start`` (TNS -0.56 ns), and every other class has +0.13 ns or more:
loop +0.27 to +0.56 ns, reads +0.13 to +0.35 ns, ring write data +1.03 ns,
ports +1.23 ns. At the tree, ``row_start`` reached the weight recurrences
through eight buffers in series (2.1 ns), which the route stage's repair
took apart.

The failing path, on the routed database::

   (140.6, 729.5)  2.477  row_start register
   (161.3, 567.0)  2.668  buf_16
   (202.6, 548.1)  2.808  weight select (mux2_2)
   (189.6, 582.1)  3.121  buf_8
   (123.4, 756.0)  3.300  buf_1
   ( 84.5, 793.8)  3.508  buf_4
   ( 46.6, 786.2)  3.714  first gate of channel 1's multiplier
   ...             9.727  chan_product_1[12]

The select sits 180 um south of ``row_start``, between the chan weight
recurrence and channel 0's multiplier, and its output runs 250 um north to
channel 1's multiplier: 1.24 ns from ``row_start`` to the multiplier's
first gate, where about 0.5 ns would do.

grade-2: both products in each channel
--------------------------------------

Each channel multiplied its difference by both candidate weights and
``row_start`` picked the product (the plan's first RTL lever). Synthesis gave
2,302 more cells and 23,654 um2 more area. The bench passed, and coverage
and mutants passed with the base's three survivors. The layout was worse at
every stage, since the two extra multipliers spread the wedge:

===========================  ============  ==========================================
Stage                        Worst slack   Worst path
===========================  ============  ==========================================
Placement                    -0.66 ns      ``chan_diff_1`` to ``chan_product_1[17]``
Clock tree                   -4.42 ns      ``view_weight_s3`` to ``view_product[17]``
Global route                 stopped       still removing overflow at iteration 38 of 50
===========================  ============  ==========================================

The view multiplier's gates drove 40 to 75 fF each (wires of 200 to 400 um).
The run was stopped in global routing and the change dropped.

Other trials
------------

* Global placement with ``-timing_driven_net_weight_max 5`` on grade-1's
  netlist: the same placement, to the last figure (-0.32 ns, TNS -2.12 ns,
  the same HPWL). Not kept.
* The wedge mapped by ABC at 4.0 ns and at 2.5 ns instead of 6.0 ns: a few
  gates changed drive, the cell count stayed, and the netlist timed the same.
  ABC already maps the wedge for delay, and the losses are in the layout
  (grade-0's product path takes 6.3 ns in the netlist alone and about
  7.5 ns placed). Not kept.

grade-3: a weight select for each multiplier
--------------------------------------------

``grade/weight_select.patch`` gives each channel multiplier its own copy of
the weight select, in a module of its own (``rbn_wedge_product``), so that
synthesis keeps both copies and placement can put each beside its
multiplier. No register is added or changed, and the bench, coverage and
mutants pass on it. Synthesis gives 108 more cells, since each multiplier
now also encodes its own weight.

===========================  ============  ==========================================
Stage                        grade-1       grade-3
===========================  ============  ==========================================
Placement, wedge products    -0.174 ns     -0.052 ns
Placement, wedge view stage  -0.084 ns     +0.043 ns
Clock tree, all              -1.45 ns      -0.59 ns
Global route, after repair   -0.535 ns     -0.004 ns
===========================  ============  ==========================================

On its routed database, with the flow's extraction, the wedge's products
had +0.088 ns, the loop +0.29 to +0.47 ns and the reads +0.36 to +0.45 ns.
One endpoint failed by 0.249 ns: ``u_read_sched_a.d[0][1]`` to ``z[0][17]``
in column A's row recurrence, where the route stage's setup repair had left
28 ``buf_1`` in series (``rebuffer15993`` to ``rebuffer16025``, 3.4 ns)
between two gates of the adder. The placement stage removes such chains
(``remove_rebuffer_chains``), the route stage does not, and route-11's base
has chains of 22 and 10 buffers on paths with slack to spare. So the timing
ECO now removes a run of five or more rebuffer cells only where it lies on a
path that fails on the ECO's first extraction, and routes the driving gate's
nets again. On route-11's base the same analysis finds no such run, so the
base's ECO is unchanged. On grade-3's route it removes this run and nothing
else, and the worst slack goes from -0.25 to +0.05 ns before any sizing.

The first form of the removal stopped the incremental global router
(``GRT-0703``), since the merged net still held the routed wire of one of
its parts. The run's wires are now removed first.

The ECO also gives a driver over its capacitance limit on the extraction the
next drive strength. Grade-1's sign-off failed on one such pin, a ``buf_1``
(``place9814``) driving a north status output's 385 um net with 323.5 fF
against 300. Route-11's base has none.

With both, grade-3's timing ECO (on the flow's extraction, ``scan_en`` held
low as in sign-off's functional mode) ends with every class met:

=============================  ==========  ===========
Class                          grade-1     grade-3
=============================  ==========  ===========
Wedge channel products         -0.146 ns   +0.179 ns
Wedge weight recurrences       +0.241 ns   +0.493 ns
Plane sequencer                +0.391 ns   +0.205 ns
Lanes                          +0.217 ns   +0.249 ns
Loop, four macros              +0.27 to    +0.34 to
                               +0.56 ns    +0.51 ns
Reads, four macros             +0.13 to    +0.36 to
                               +0.35 ns    +0.45 ns
Ring write data                +1.03 ns    +0.35 ns
Inputs, outputs                +1.77,      +1.55,
                               +1.23 ns    +1.35 ns
Endpoints below +0.2 ns        75 (5 < 0)  1
=============================  ==========  ===========

Grade-3 is what ``make signoff`` builds for the grade: the layout repeats
exactly at four threads, and the final run (route-12) took the same inputs.

grade-4: route-12's grade with the slew repair
----------------------------------------------

Route-12 (runs/route-12.rst) built grade-3 again exactly and signed it off:
setup +0.179 ns and hold +0.031 ns, but two ring-macro inputs had 0.626 and
0.618 ns of slew against 0.595, each from a ``buf_2`` over a long net. The
ECO's report had listed both, and its resize took only capacitance. With
``ea266da`` the ECO also upsizes the driver of a pin over its slew limit.
That stage, run again on route-12's routed grade (``make g125-layout`` in
the working tree, whose earlier stages were route-12's), turned both
``buf_2`` into ``buf_4`` and left no pin over a limit (``eco: place7945
sg13g2_buf_2 to sg13g2_buf_4 for its load``), with its GDS. ``signoff run
signoff/kaweah_rbn_125mhz.toml -j 5`` on it is run grade-4. The own checks
of the grade (``make g125-checks g125-checks-bad``, with the base's views
of route-12) passed on it, and each failed on its bad input.

The five worst paths at the slow corner, on sign-off's extraction of
grade-4 (``make path-classes``)::

   +0.179  u_wedge.row_start -> u_wedge.chan_product_1[16]
   +0.205  u_plane_seq.slope_curve[1] -> u_plane_seq.plane_d[71]
   +0.213  u_wedge.row_start -> u_wedge.chan_product_1[15]
   +0.216  u_wedge.row_start -> u_wedge.chan_product_1[14]
   +0.233  u_wedge.row_start -> u_wedge.chan_product_1[17]

The row-position loop has +0.337 ns at ``u_sram_a_even`` (+0.362 to +0.514
ns at the others), so the loop alone would run out of slack at a period of
about 7.66 ns (130 MHz).

::

   SIGNOFF PASS kaweah_rbn_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=28391 cell_area_um2=5.7045e+05 wire_length_um=2.1295e+06 power_mw=32.561
            period_ns=8 setup_slack_ns=0.17939 hold_slack_ns=0.030837

Run route-13 (runs/route-13.rst), the clean ``make signoff`` of release
1.3, built the grade from the start with the ECO's slew repair and gave
grade-4's final DEF line for line and its figures.
