Power of the ECO level and the low-power level
==============================================

The ECO level ``kaweah_rbn_eco1`` draws 30.44 mW on the sustained workload
at the typical corner (route-13's sign-off). The low-power level
``kaweah_rbn_lp`` must draw at most 27.4 mW with every other target met
(doc/spec.rst, Low-power revision). This record splits the ECO level's power
by unit, names the changes that the split called for, and gives what each
change measured.

Every table is written by ``scripts/power_breakdown.py`` from sign-off's own
power folder: ``power/instances.tsv`` (internal, switching and leakage power
of each instance), ``activity/activity.tcl`` (the workload's toggle rate and
duty at each pin) and ``layout/final.v``. An instance belongs to a unit by
its name where it has one (registers, macros, clock gates, spare cells);
logic and repair buffers take the unit of the nearest registers or macros
that they feed, a clock gate's enable logic the gate's unit, and the clock
tree is traced from ``clk`` through buffers and gates. The sustained workload
is six views in 28,794 cycles (239,944 ns at 8.333 ns).

Before: the ECO level at route-13
---------------------------------

====================  =========
Class                 mW
====================  =========
Internal              20.79
Switching             9.64
Leakage               0.010
Clock network         8.80
Sequential            10.79
Combinational         7.79
Macro                 3.05
Total                 30.44
====================  =========

===============================  ======  ========  =========  =====  =====
Unit                             Cells   Internal  Switching  Total  Share
===============================  ======  ========  =========  =====  =====
Ingress and configuration        1,556   0.890     0.422      1.312  4.3%
Wedge                            6,055   3.084     1.723      4.808  15.8%
View-buffer macros (4)           4       3.041     0.011      3.053  10.0%
View buffer capture and gather   1,310   1.292     0.360      1.653  5.4%
Read scheduler A                 1,947   0.280     0.070      0.351  1.2%
Read scheduler B                 1,955   0.284     0.071      0.355  1.2%
Plane sequencer                  2,949   0.131     0.036      0.167  0.5%
Ring (and its two macros)        2,179   0.802     0.510      1.314  4.3%
Lane 0                           3,328   1.327     0.721      2.049  6.7%
Lane 1                           3,033   1.286     0.582      1.869  6.1%
Lane 2                           3,074   1.256     0.525      1.782  5.9%
Lane 3                           3,125   1.269     0.612      1.882  6.2%
Egress                           443     0.478     0.133      0.611  2.0%
Clock-tree buffers               1,126   5.088     3.623      8.711  28.6%
Clock gates                      20      0.062     0.027      0.089  0.3%
Spare cells                      762     0.134     0.001      0.135  0.4%
Ties and scan ports              5,212   0.062     0.151      0.213  0.7%
Fill, tap and antenna diodes     84,668  0.024     0.063      0.087  0.3%
===============================  ======  ========  =========  =====  =====

(mW. Leakage is 10 uW in all and left out of the unit rows.)

The clock tree is the largest share. Split by the clock gate above each
buffer:

==============================  =======  =====
Tree under                      Buffers  mW
==============================  =======  =====
No gate                         170      2.851
View buffer (capture, gather)   228      1.586
Wedge                           119      1.280
Lanes 0 to 3                    218      2.645
Read schedulers A and B         104      0.339
Plane sequencer                 103      0.009
Configuration                   108      0.001
Ring                            76       0.000
==============================  =======  =====

Of the 1,126 tree buffers, 226 are ``buf_16``: the tree builder takes the
root buffer for the top buffers under every clock gate and for its delay
buffers, and the flow gives it ``buf_16``. The 27 delay buffers alone draw
0.70 mW and the 68 ``buf_16`` under the capture gates 0.34 mW.

Registers clocked far more often than they load (clock: share of cycles with
a clock edge; Q: output changes per cycle):

==================================  ====  =====  =====  =====
Register                            Bits  mW     Clock  Q
==================================  ====  =====  =====  =====
``u_view_buffer.capture``           256   0.599  0.225  0.091
``u_ingress.in_data``               64    0.587  1.000  0.396
``u_egress.bp_sample``              64    0.407  1.000  0.260
``u_view_buffer.gather``            64    0.272  0.854  0.085
``g_lane[0].u_lane.diff_1``         17    0.157  0.854  0.361
``g_lane[0].u_lane.high_h``         24    0.141  0.854  0.233
``u_wedge.chan_acc``                24    0.149  0.854  0.374
==================================  ====  =====  =====  =====

Every lane register is clocked in 85% of cycles, because the lane's one
gate opens while any of its five stages holds a valid group, but a group
reaches each lane only every other cycle (the lanes' valid bits are high in
42.7% of cycles). The gather register's four quarters each load in a
quarter of the cycles that the word's gate opens. ``bp_sample`` loads every
cycle, and it has no meaning while ``bp_valid`` is low. The wedge's
registers are clocked in 85% of cycles and load new data in each of them,
so gating cannot reach them.

Macro accesses
--------------

Reads and writes per view follow from the duty of each macro's ``A_REN``
and ``A_WEN`` over the workload, and the energy from the clock pin's tables
in the kit's typical Liberty (68.9 pJ for a read and 80.0 pJ for a write of
the 512x64 macro, 49.6 and 63.4 pJ for the 256x64 macro):

====================  =====  ======  ===============  =============
Macro                 Reads  Writes  From the tables  Sign-off's mW
====================  =====  ======  ===============  =============
``u_sram_a_even``     1,074  256     2.362            0.760
``u_sram_a_odd``      1,072  256     2.359            0.759
``u_sram_b_even``     1,084  256     2.380            0.770
``u_sram_b_odd``      1,077  256     2.368            0.764
Ring, each            1      1       0.003            0.000
All                                  9.475            3.054
====================  =====  ======  ===============  =============

A view takes 4,307 reads and 1,024 writes of the view buffer: 4,096 reads
in the 2,048 groups' first cycles, about 210 third-row reads, and one write
for every four rebinned samples. At the workload's rate that is 9.5 mW, as
estimated from the tables, but sign-off measures 3.05 mW. The difference is
in how the power check evaluates the tables' ``when`` conditions: it takes
the probability of ``A_MEN & !A_WEN & A_REN`` as the product of each pin's
probability (0.277 x 0.947 x 0.224 = 0.059), while the pins are correlated
and the read condition holds in 22.4% of cycles. Our product of those
probabilities with the tables gives 0.64 mW for one macro's clock pin, and
sign-off reports 0.76 mW with its other pins. So the measured total
understates the macros by about 6.4 mW, on the ECO level and on the
low-power level alike, and the power goal is judged on sign-off's figure.
The README lists this.

The three largest shares that a change can reach
------------------------------------------------

1. Clock-tree buffers, 8.71 mW. Planned: give the tree builder ``buf_8`` as
   its root buffer, so that the top buffers under each gate and the delay
   buffers are ``buf_8`` rather than ``buf_16``, and keep the leaves as they
   are. Smaller leaf buffers were tried as well (below).
2. The lanes, 7.58 mW with 2.65 mW more in their clock trees. Planned: one
   clock gate for each lane stage, opened by that stage's input valid bit,
   so each stage is clocked in 42.7% of cycles instead of 85%.
3. The view buffer's macros and capture registers, 4.71 mW. The reads are
   those that the lanes use, so the planned change is to the gather
   register: one gate for each quarter of the word, opened with that
   quarter's sample. Skipping the read of a bank whose word is multiplied by
   a zero fraction (all four channels of a group clamped) was considered and
   is listed below.

Two smaller registers were taken too: ``bp_sample`` loads only with a lane
sample (gate opened by ``lane_valid``), and in_data was considered and left
as it is (see the changes).

The changes and what each gained
--------------------------------

Each change was judged on a routed trial of the low-power RTL, by sign-off's
own power check (``signoff run --only power`` on the route stage's database,
with the level's design, workload and corner, in a configuration kept under
``build/``), and the clock-tree settings first at the clock stage. The
trials ran the base's scripts at four threads from one placement of the
patched netlist.

=========================  ==============================  ========  ================
Run                        What it has                     Power     Against the row
                                                                     above
=========================  ==============================  ========  ================
route-13 base, routed      the base's RTL and layout       30.42 mW
lp-rtl2, routed            the power patch, base's tree    26.90 mW  -3.52 mW
lp-t3, routed              and ``buf_8`` as root buffer    25.15 mW  -1.75 mW
lp-recover, routed         and power recovery              25.06 mW  -0.09 mW
=========================  ==============================  ========  ================

(The ECO level's 30.44 mW is taken after its ECO; the base's route stage
gives 30.42 mW on the same workload.)

The patch, by unit (route-13's routed base against lp-rtl2):

===================================  ========  ========  ========
Unit                                 Before    After     Change
===================================  ========  ========  ========
Lanes 0 to 3                         7.581     4.724     -2.857
Trees under the lanes' gates         2.645     2.020     -0.625
Gather (capture and gather unit)     1.653     1.478     -0.175
Tree under the view buffer's gates   1.587     0.954     -0.633
Egress                               0.611     0.362     -0.249
Tree under the egress gate           (none)    0.102     +0.102
Ungated tree                         2.853     3.371     +0.518
Tree under the wedge's gates         1.279     1.559     +0.280
Clock gates (20, then 40)            0.089     0.232     +0.143
===================================  ========  ========  ========

The ungated tree grew by 26 buffers, most of them delay buffers that the
tree builder adds to bring the new gates' trees to the same insertion
delay, and these were ``buf_16``. That and the 226 other ``buf_16`` were the
reason for the root buffer setting, which took the whole tree from 8.37 to
6.76 mW in lp-t3 with the same registers.

The tree settings were first compared at the clock stage, with our own
estimate (``report_power`` on the clock stage's database with the typical
library and placement parasitics, every clock pin at the full clock rate,
so gating is not in it) and the register clock arrivals at the slow corner:

==========================================  ==========  ==========  ==============
Tree                                        Clock       Arrival     Worst setup at
                                            estimate    spread      the clock stage
==========================================  ==========  ==========  ==============
route-13 base                               13.1 mW     0.38 ns     -1.13 ns
Base settings (lp-rtl2)                     13.1 mW     0.44 ns     -0.54 ns
Root ``buf_8`` (lp-t3, kept)                10.5 mW     0.42 ns     -0.50 ns
Root ``buf_16``, tree ``buf_2``/``buf_4``   11.9 mW     0.64 ns     -0.78 ns
Root ``buf_8``, tree ``buf_2``/``buf_4``    8.8 mW      0.70 ns     -0.41 ns
Root ``buf_4``, tree ``buf_2``/``buf_4``    7.1 mW      0.90 ns     -0.41 ns
==========================================  ==========  ==========  ==============

The last three rows come from the first placement of the patch (with the
in_data gate, below). With ``buf_4`` in the tree the arrivals spread by 0.64
to 0.90 ns, because the trees under the gates come out at different depths,
and the input register ``in_word`` arrived 0.34 ns (root ``buf_8``) and
0.27 ns (root ``buf_4``) after the mean of all registers, against -0.06 ns
for the kept tree. A spread that wide costs hold repair and the port
registers' margin to the mean, and the kept tree already met the goal, so
the tree's own buffers stayed as they were.

Not kept
--------

* Power recovery, ``repair_timing -recover_power 100`` after the route
  stage's setup repair (run lp-recover, from lp-t3's clock stage). It
  resized 679 cells and saved 0.09 mW. On the ECO stage's extraction the
  worst setup path was then -1.13 ns, into ring macro B's ``A_DIN[44]``,
  against -0.05 ns in lp-t3, and the ECO had to give 130 downsized buffers
  their drive back for their loads. The installed OpenROAD also hands
  ``-recover_power`` no setup margin (``rsz::recover_power`` takes only the
  percentage), so the 0.2 ns that we asked for was not kept. On a small
  placed design of our own it swapped a ``buf_16`` for a delay cell and
  took a path from +0.280 to +0.139 ns, with a margin of 0.2 or 0.5 ns asked
  for alike. On the single-cycle loop, with +0.43 ns at route-13's base,
  that could take the +0.30 ns margin away. So it stays out of the flow.

* A gate for ``u_ingress.in_data``, opened by a taken word. The register is
  clocked in every cycle and loads a word in 85% of them, so at most 15% of
  its 0.59 mW was in reach. Its 64 registers run down the west edge, and the
  tree builder hung all 16 leaves of the gate on one buffer, over the fanout
  limit. It was taken out of the patch before the trials.
* Skipping a bank read whose word is multiplied by a zero fraction: when all
  four channels of a group clamp to row 0 (or to row 15), the lanes use only
  the lower (upper) bank's word. It puts a four-way test of the new
  positions on the macro enables, inside the single-cycle loop, and it
  leaves a stale word in the unread capture register. How many reads it
  would save in this workload was not counted. Not done, since the level
  met its goal without it.
* A second pass of the timing ECO on a new extraction (trial lp-e2, on
  lp-1's route). The first pass's sizing and pin swaps promised +0.150 ns on
  ``chan_product_1[17]`` and kept -0.03 ns after the new route of their
  nets; the second promised +0.209 ns and kept +0.02 ns on the flow's
  extraction. The second skew buffer gained far more, so the ECO stays one
  pass.

Runs of the level
-----------------

Both runs are ``make lp-layout`` of the committed scripts at four threads,
from one placement of the patched netlist, and ``signoff run
signoff/kaweah_rbn_lp.toml`` at six jobs.

lp-1 had ``buf_8`` as root buffer and one product skew buffer, without power
recovery, so its layout is trial lp-t3's with the wide-net split. Its
sign-off gave 25.16 mW and passed every check but three. ``slack`` failed by -0.027 ns
(``chan_diff_1[1]`` to ``chan_product_1[17]``, two endpoints), ``goals``
stopped because the configuration included the base's limits as well as
the level's locked limits, which hold the same latency-spread formula, and
``record`` had no row yet. The configuration now includes only the level's
limits and the shared part.

lp-2 is the level as committed: the patch, ``buf_8`` as root buffer and two
product skew buffers, with one ECO pass. The ECO stage of lp-2 ran while
``flow/eco.tcl`` was edited for trial lp-e2 and edited back, and OpenROAD
reads its script as it goes, so that stage was run again from lp-2's routed
database with the committed script. It wrote the same final DEF, line for
line.

Run route-14, the clean ``make signoff`` of release 1.4 (runs/route-14.rst),
built the level again from a fresh clone of ``b5f5430`` and gave lp-2's
routed and final DEF line for line, its GDS records, its Liberty views and
every recorded figure but the rtl check's simulation time. The figures
below are therefore also route-14's.

==========================================  ==========  =========
Figure (sign-off)                           ECO level   lp-2
                                            (route-13)
==========================================  ==========  =========
Power, typical corner                       30.44 mW    25.26 mW 
Setup, slow corner, worst path              +0.134 ns   +0.181 ns
Wedge channel products                      +0.135 ns   +0.181 ns
Wedge weight recurrences                    +0.358 ns   +0.502 ns
Plane sequencer                             +0.195 ns   +0.447 ns
Lanes                                       +0.228 ns   +0.242 ns
Row-position loop, worst macro              +0.434 ns   +0.256 ns
Hold, fast corner                           +0.038 ns   +0.037 ns
==========================================  ==========  =========

The loop at ``u_sram_b_odd`` has +0.256 ns, under the level's +0.30 ns
margin (``make loop-slack``: +0.387, +0.484, +0.374 and +0.256 ns at
``a_even``, ``a_odd``, ``b_even`` and ``b_odd``). Its path arrives 0.25 ns
later than at the other three macros (10.337 against 10.08 ns). This is a
listed miss.

Cause, traced afterwards on lp-2's sign-off database and slow SPEF (a
report of the path's cells with their places, and the same report on
route-13's ECO level): both levels place column B's last address mux for
``b_odd`` in the middle of the core, near y = 650 to 680 um, about 290 um
north of the macro's pins (y = 189 to 380 um). At route-13 the placer's
buffer ``place6517`` sits beside the mux (y = 631 um) and drives the long
wire; at lp-2 the buffer ``place6346`` sits beside the macro (y = 389 um),
so the mux (``_44061_``, ``sg13g2_mux2_1``) drives the 290 um wire itself:
50 fF, 0.515 ns, against 0.275 ns for the mux and 0.233 ns for the buffer at
route-13. From the mux's input to the macro pin the path takes 0.757 ns at
lp-2 and 0.515 ns at route-13, which is the 0.24 ns. A what-if on the same
database and SPEF (not laid out, not routed, not in any run): ``_44061_`` as
``sg13g2_mux2_2`` gives +0.333 ns at ``b_odd``; the buffer as ``buf_4``
gives +0.239 ns. A timing ECO that holds the loop margin, and not only
slack >= 0, is the fix for the next revision; it is not in this level's
flow.

After: lp-2 by unit
-------------------

===============================  =======  =======  ========
Unit                             ECO      lp-2     Change
                                 level
===============================  =======  =======  ========
Ingress and configuration        1.312    1.207    -0.105
Wedge                            4.808    4.735    -0.073
View-buffer macros (4)           3.053    3.053    0
View buffer capture and gather   1.653    1.480    -0.173
Read schedulers A and B          0.706    0.702    -0.004
Plane sequencer                  0.167    0.169    +0.002
Ring (and its two macros)        1.314    1.387    +0.073
Lanes 0 to 3                     7.582    4.688    -2.894
Egress                           0.611    0.361    -0.250
Clock-tree buffers               8.711    6.853    -1.858
Clock gates (20, then 40)        0.089    0.210    +0.121
Spare cells, ties, fill          0.435    0.414    -0.021
Total                            30.441   25.256   -5.185
===============================  =======  =======  ========

(mW, from ``make lp-power`` on each run's sign-off folder.) The tree under
the wedge's gates grew from 1.280 to 1.475 mW with the 15 second skew
buffers and the tree builder's own changes; the ungated tree is 2.830 mW
(2.851 before). The macros' figure is unchanged, since their reads and
writes are the same.

By class, as sign-off reports it:

====================  ==========  =======
Class                 ECO level   lp-2
====================  ==========  =======
Internal              20.79       17.38
Switching             9.64        7.87
Leakage               0.010       0.009
Clock network         8.80        7.06
Sequential            10.79       8.61
Combinational         7.79        6.53
Macro                 3.05        3.05
Total                 30.44       25.26
====================  ==========  =======

lp-2 gave ``SIGNOFF PASS`` with 29 checks at 25.26 mW, 17% under the ECO
level and 2.14 mW under the 27.4 mW goal. Clock slew at the typical corner
is 90 ps, the register skew 0.475 ns and the port skew 0.292 ns, static IR
drop 1.19 mV, cell area 563,476 um2 (61.06%). Every own check of ``make
lp-checks`` passed, and ``make lp-checks-bad`` failed on each of its four
bad inputs. The +0.30 ns loop margin at ``u_sram_b_odd`` is the one miss.

Loop margin: run lp-3, after release 1.4
----------------------------------------

Release 1.4's level (lp-2, route-14) leaves the loop at ``u_sram_b_odd`` at
+0.256 ns. From the traced cause above, the timing ECO (``flow/eco.tcl``)
got a step that holds the loop's margin: with ``LOOP_MARGIN`` set, it takes
the worst path from the column's ``z`` registers into each macro's
``A_ADDR`` pins on the ECO's own extraction, tries each driving cell on it
one drive size up (registers, clock gates and macros excepted), keeps the
one that gains most, and repeats until the path has the margin or nothing
gains. The resized cells are legalized and their nets routed again with the
setup repair's. ``flow/lp.mk`` sets ``LOOP_MARGIN`` = 0.32 ns for the level
only (the level's +0.30 ns and 0.02 ns to spare), and the ECO stage's input
sum holds it, so only the ECO stage runs again. Unset, the step does
nothing: the base's ECO stage with the new script, run on route-14's routed
base, gave route-14's final DEF line for line (759,807 lines). The grade's
was not run again.

Run lp-3 is ``make lp-layout`` in a clone of ``b68a93b`` with the new
``flow/eco.tcl``, ``flow/lp.mk`` and ``flow/pnr.mk`` (the files of the
commit that brings this step) copied in, on a copy of
route-14's ``build/lp`` (its routed database), so that the ECO stage and the
GDS were the only stages that ran; then ``signoff run
signoff/kaweah_rbn_lp.toml -j 12`` on it. It is a development run, not a
clean make signoff of one commit. The ECO's log::

   eco: loop at u_sram_b_odd 0.239 -> 0.365 ns, _41155_ sg13g2_nand2_1 -> sg13g2_nand2_2
   eco: 1 cells on the loop sized up

``_41155_`` is the ``nand2`` that drives seven loads ahead of the last
address mux. On sign-off's extraction of lp-3 (``make loop-slack``), the
loop has +0.387, +0.484, +0.345 and +0.350 ns at ``a_even``, ``a_odd``,
``b_even`` and ``b_odd``: every macro above the +0.30 ns margin. The other
path classes are lp-2's to the picosecond (``make path-classes``: products
+0.181 ns, lanes +0.242 ns), and the power is 25.256 mW, the same as lp-2's
to the microwatt (``make lp-power``: every unit's figure equal).
Sign-off of lp-3, 16:51:53 to 17:41:43 UTC at 12 jobs::

   SIGNOFF PASS kaweah_rbn_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Against route-14's level (``runs/compare_runs.py``), 27 of 83 figures
differ, each by this one cell: cell area 563,480 against 563,476 um2, power
25.25588 against 25.25587 mW, the wire 5 um shorter, the clock figures in
the sixth decimal; setup +0.181 ns and hold +0.037 ns are the same. The
final DEF differs in 781 lines: the ``nand2``'s size, the fillers beside it
and the routes of its nets.

A first try with a scratch script (not kept) sized the same cell on
route-14's final database instead of inside the ECO and gave +0.385,
+0.486, +0.336 and +0.358 ns on the flow's extraction.
