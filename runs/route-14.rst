Run route-14: release 1.4 from one clean make signoff of one commit
====================================================================

Run route-14 is ``make signoff`` of commit ``b5f5430`` in a fresh clone with
an empty ``build/``, in one piece. It builds and signs off all four levels:
the base ``kaweah_rbn``, the ECO level ``kaweah_rbn_eco1``, the 125 MHz grade
``kaweah_rbn_125mhz`` and the new low-power level ``kaweah_rbn_lp``. Nothing
in the clone was changed while it ran, and no stage was run by hand on its
databases. It is the run of release 1.4 (runs/release-1.4.rst).

How it ran
----------

* Command, in the clone's top folder: ``make signoff``, with the Makefile's
  defaults: each layout at four threads (``PNR_THREADS`` = 4), each sign-off
  run at five jobs (``SIGNOFF_JOBS`` = 5), the same counts as route-13.
* Start 2026-12-26 12:46:46 UTC, end 15:28:42 UTC (2 h 42 min), exit 0.
  No other run shared the machine.

Stages, by the time each file was written (UTC):

======================  ========  ========  ==========
Stage                   Base      Grade     Low-power
======================  ========  ========  ==========
floorplan, scan, grid   12:47:39  12:47:32  12:47:33
placement               12:50:56  12:51:07  12:50:44
clock tree              12:52:44  12:53:00  12:52:20
route                   13:36:06  13:41:46  13:36:04
timing ECO              13:59:37  14:07:05  13:59:00
GDS                     14:00:56  14:08:13  13:59:55
ECO 1 stage, its GDS    14:14:21
sign-off report         14:58:12  15:02:53  14:57:22
======================  ========  ========  ==========

The ECO level's sign-off report was written at 15:10:20, and the own
checks of all four levels and the manifest ran from then until 15:28:42.

Verdicts
--------

The lock line is not applicable in a clone with no lock folder beside it,
and ``record`` is judged only by ``--release`` (runs/release-1.4.rst)::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_125mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures that sign-off recorded (the clone's ``runs/signoff.csv``, which this
run's ``--record`` wrote, is the committed file byte for byte)::

   kaweah_rbn         setup +0.14422 ns, hold +0.038487 ns, 30.434 mW, cell area 566,303 um2, 28,296 cells
   kaweah_rbn_eco1    setup +0.13454 ns, hold +0.038443 ns, 30.441 mW, cell area 566,303 um2, 28,283 cells
   kaweah_rbn_125mhz  setup +0.17939 ns, hold +0.030837 ns, 32.561 mW, cell area 570,447 um2, 28,391 cells
   kaweah_rbn_lp      setup +0.18054 ns, hold +0.037409 ns, 25.256 mW, cell area 563,476 um2, 28,384 cells

The low-power level at the typical corner: 25.256 mW = internal 17.378 +
switching 7.868 + leakage 0.009 mW; clock network 7.063, sequential 8.613,
combinational 6.526, macros 3.054 mW. Clock skew 0.475 ns, port skew
0.292 ns, clock slew 90 ps, IR drop 1.19 mV, utilization 61.06%.

Own checks
----------

Every own check passed at all four levels: four-state reset (2 of 2 runs
each), the proofs (21 of 21 runs: five at each released level, six at the
low-power level with ``lane_gates``), scan shift through all eight chains (0
mismatches at each level), outline and floorplan targets, loop slack, views
and GDS checks, the drop-in check of the grade and of the low-power level,
and the manifest (``PASS  manifest: 4 levels, each handed-off GDS is the
judged one``). Each of the 27 bad cases failed as it must: route-13's 23
and the low-power level's moved pin and three held-open gates
(``formal_lane_stage_open``, ``formal_sample_open``, ``formal_gather_open``).

Margins of each level (sign-off's extraction, slow corner for setup and the
loop, fast corner for hold; ``make loop-slack`` and ``make path-classes``):

=====================================  ========  ========  ========  ========
Figure                                 Base      ECO       Grade     Low-power
=====================================  ========  ========  ========  ========
Setup, worst path                      +0.144    +0.135    +0.179    +0.181
Row-position loop, ``u_sram_a_even``   +0.434    +0.434    +0.337    +0.387
Row-position loop, ``u_sram_a_odd``    +0.504    +0.504    +0.514    +0.484
Row-position loop, ``u_sram_b_even``   +0.592    +0.593    +0.362    +0.374
Row-position loop, ``u_sram_b_odd``    +0.491    +0.492    +0.408    **+0.256**
Hold, fast corner                      +0.038    +0.038    +0.031    +0.037
=====================================  ========  ========  ========  ========

(ns). The low-power level's margins are setup +0.10 ns on every path class,
the loop +0.30 ns at each macro and hold +0.03 ns: every class has +0.181 ns
or more and hold +0.037 ns, but the loop at ``u_sram_b_odd`` has +0.256 ns.
This is the level's one listed miss; its cause (the last address mux drives
the 290 um wire to the macro itself) is traced in runs/power-1.rst. The same
mux also ends the path from ``u_read_sched_b.d[0][1]`` at +0.224 ns, which
is not a loop path and is above the setup margin.

A defect found in this run
--------------------------

The log shows that ``lp-power`` (the power breakdown in ``lp-checks``)
stopped on a missing argument::

   power_breakdown.py: error: the following arguments are required: --workload-ns

and ``make`` went on, because the recipe piped the script into ``tee``,
which hid its status; ``path-classes`` had the same shape. The sign-off runs
and every other own check are unaffected (the breakdown judges nothing that
sign-off judges, and ``path-classes`` wrote its full table in this run).
Commit ``c584698`` makes both recipes exit with their script's status,
gives ``lp-power`` the workload's length and the macros' typical Liberty,
and adds two bad cases to ``lp-checks-bad`` (``lp-power`` without the
workload length, which the old recipe passed, and the level's instances
against the base's netlist). ``make lp-power`` of ``c584698``, run after
route-14 on route-14's sign-off folder (``POWER_OUT`` set to it, its own
``CHECKS_DIR``), exited 0 and wrote the same 94 lines as on run lp-2's
sign-off folder; the two new bad cases, run on route-14's sign-off folders,
failed as they must. make signoff was not run again for this fix.

Against route-13 and lp-2
-------------------------

``runs/compare_runs.py`` compared the results file by file: DEFs, report
excerpts and Liberty views line by line, GDS record by record with the dates
of BGNLIB and BGNSTR set to zero, and sign-off's ``report.json`` figure by
figure. The three released levels against route-13 (release 1.3), the
low-power level against run lp-2 (runs/power-1.rst)::

   SAME  base-routeDEF-route13: 759679 lines equal
   SAME  base-DEF-route13: 759807 lines equal
   SAME  base-GDS-route13: 4692087 records equal apart from dates (raw files differ in dates only)
   DIFF  base-figures-route13: 1 of 83 figures differ
         rtl_simulation_s: 5.186 -> 4.867000000000001
   SAME  base-loop-route13: 8 lines equal
   SAME  eco1-DEF-route13: 759981 lines equal
   SAME  eco1-GDS-route13: 4693129 records equal apart from dates (raw files differ in dates only)
   DIFF  eco1-figures-route13: 1 of 88 figures differ
         rtl_simulation_s: 5.734 -> 4.514
   SAME  eco1-loop-route13: 8 lines equal
   SAME  eco1-slow-lib-route13: 4105 lines equal
   SAME  eco1-fast-lib-route13: 4105 lines equal
   SAME  grade-routeDEF-route13: 762216 lines equal
   SAME  grade-DEF-route13: 762098 lines equal
   SAME  grade-GDS-route13: 4707651 records equal apart from dates (raw files differ in dates only)
   DIFF  grade-figures-route13: 1 of 83 figures differ
         rtl_simulation_s: 5.3260000000000005 -> 3.3480000000000003
   SAME  grade-loop-route13: 8 lines equal
   SAME  grade-classes-route13: 41 lines equal
   SAME  grade-slow-lib-route13: 4105 lines equal
   SAME  lp-routeDEF-lp2: 753077 lines equal
   SAME  lp-DEF-lp2: 753260 lines equal
   SAME  lp-GDS-lp2: 4646683 records equal apart from dates (raw files differ in dates only)
   DIFF  lp-figures-lp2: 1 of 83 figures differ
         rtl_simulation_s: 5.986 -> 5.627000000000001
   SAME  lp-loop-lp2: 8 lines equal
   SAME  lp-classes-lp2: 41 lines equal
   SAME  lp-slow-lib-lp2: 4105 lines equal
   SAME  lp-fast-lib-lp2: 4105 lines equal

(file paths shortened). The only figure that differs at any level is
``rtl_simulation_s``, the wall time of the rtl check's simulation, which
follows the machine's load. The raw GDS files differ only in the BGNLIB and
BGNSTR dates. Between release 1.3 and ``b5f5430`` the base's stages read
changed files (``flow/cts.tcl`` with its root-buffer knob, wide-net split
and second skew buffer, ``flow/pnr.mk``'s sums with an options argument);
at their defaults they change nothing at the three released levels, which
route-14 shows line for line.

So release 1.4 keeps route-13's base, ECO level and grade, and its
low-power level is run lp-2's: 25.26 mW, setup +0.181 ns, hold +0.037 ns,
loop +0.387/+0.484/+0.374/+0.256 ns.

After the release runs
----------------------

In the same clone after ``make release``: ``flow/image.tcl`` on
``build/lp/pnr/7_eco.odb`` (run directly with ``PNR_STAGE=7_eco``, since
the clone's make would have rebuilt the stages from the picture's rule)
wrote a picture that is ``runs/lp-2.png`` byte for byte, and ``make
lp-figures`` gave doc/integration.rst's tables of the level line for line
but for the header lines, which name the database's time and the commit.
