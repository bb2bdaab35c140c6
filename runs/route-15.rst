Run route-15: release 1.5, ECO 2 at every handed-off level
=========================================================

Run route-15 is ``make signoff`` in a fresh clone with an empty ``build/``,
first of commit ``c412f61`` and then, in the same clone, of ``ae00b21``,
which fixes the two faults that the first pass found in the timing ECO. The
ECO level, the grade and the low-power level carry ECO 2
(``eco/ring_prefetch.patch``) and are laid out from their own netlists; the
base is the frozen RTL. It is the run of release 1.5 (runs/release-1.5.rst).

How it ran
----------

* First pass: ``make signoff PNR_THREADS=4 SIGNOFF_JOBS=4`` of ``c412f61`` in
  a fresh clone with an empty ``build/``, 2026-12-27 00:54:35 to 02:40:10 UTC,
  exit 2. All four layouts ran side by side at four threads; the sign-off
  runs at four jobs each. No stage was run by hand in the clone.
* Second pass: ``git pull`` to ``ae00b21`` in the same clone, then the same
  command, from 02:50:52 to 03:59:51 UTC, exit 2 (the one own check below). make rebuilt only
  what the changed files feed: synthesis of the patched copies gave the same
  netlists, so every stage up to the route kept its database (the stage
  sums compare content), and the ECO stage, the GDS, the views, every
  sign-off run and every own check ran again.

Stages of the first pass, by the time each database was written (UTC):

=====================  ========  ========  ========  ==========
Stage                  Base      ECO       Grade     Low-power
=====================  ========  ========  ========  ==========
floorplan, scan, grid  00:55:28  00:55:25  00:55:30  00:55:26
placement              01:01:01  01:00:09  01:00:49  01:00:35
clock tree             01:02:41  01:01:47  01:02:39  01:02:31
route                  01:33:35  01:32:13  01:38:01  01:34:03
=====================  ========  ========  ========  ==========

Second pass (``ae00b21``): the ECO stage's databases of the ECO level, the
grade, the low-power level and the base were written at 02:58:51, 03:00:06,
03:06:18 and 03:06:36, the sign-off reports at 03:36:40, 03:39:19, 03:42:38
and 03:43:31, and the own checks and the manifest ran from then to 03:59:51.
``make release`` followed in the same clone, and after ``4940b9b`` gave the
ECO level a ``[frozen]`` table, that level's sign-off ran again on the same
databases, with ``--record`` and with ``--release`` (runs/release-1.5.rst).

What the first pass found
-------------------------

The base and the grade signed off. The other two did not::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL kaweah_rbn_eco1 (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, power, ir; ...
   SIGNOFF PASS kaweah_rbn_125mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL kaweah_rbn_lp (not signed off): 27 passed; failed: slack; ...

*ECO level.* ``structure`` gave the cause::

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": _40167_.A1

The ECO stage took out two rebuffer runs on failing paths (40 cells after
``_38490_`` and 43 after ``_40163_``, column B's row recurrence). In the
routed database ``_40167_.A1`` hangs on ``net14433``, the net between
``rebuffer14443`` and ``rebuffer14442``, in the middle of the second run.
The removal moved only the loads of a run's last cell to the driving net, so
this branch was left without a driver. ``equiv`` and ``rtl`` then found 13
or 14 registers of ``u_read_sched_b`` and the address pins of ``u_sram_b_even``
and ``u_sram_b_odd`` different, the gate-level bench failed every run on the
final netlist, and ``power`` and ``ir`` could not run the workload.

*Low-power level.* Setup missed by 0.035 ns at two endpoints::

   fail setup/func/slow_1p08V_125C: -0.03537 ns (at least 0), u_ingress.in_data[35]$_SDFF_PP0_/Q to u_ring.offset_end[24]$_SDFF_PP0_/D; 2 of 6633 endpoints miss, by 0.07031 ns in all

On the path, ``_42943_`` (``xor2_1``) drove 97 fF to the ring at 1.26 ns of
slew and took 1.05 ns. The kit has no larger ``xor2``, so the ECO's sizing
could not touch it. The ECO's own estimate after its repair was +0.159 ns
(with 16 pin swaps); the flow's extraction of the routed result agreed with
sign-off at -0.035 ns.

The ECO stage's report on the flow's extraction leaves ``scan_en`` free
(``flow/pnr_setup.tcl``), so its worst slack (-0.17, -0.52 and -0.18 ns at
the ECO level, the grade and the low-power level) is on ``scan_en`` paths
that sign-off holds low in ``func``; it is not the functional figure.

Fix and check
-------------

``ae00b21`` moves every load on a removed run's nets, branches included, and
adds the ``SLOW_SLEW`` step (``flow/lp.mk`` sets 0.8 ns), which gave
``_42943_`` a ``buf_4`` beside it. Before the second pass both were tried on
copies of the first pass's routed databases (ECO stage only, four threads)
and judged by ``signoff run --only structure,equiv,slack,electrical``: all
four checks passed at both levels, with the same setup and hold as the second
pass then gave.

Verdicts
--------

Second pass. The lock line is not applicable in a clone with no lock folder
beside it, and ``record`` is judged only by ``--release``::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_eco1: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_125mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures that sign-off recorded (the clone's ``runs/signoff.csv``, committed
as written by this pass's ``--record``)::

   kaweah_rbn         setup +0.14422 ns, hold +0.038487 ns, 30.434 mW, cell area 566,303 um2, 28,296 cells
   kaweah_rbn_eco1    setup +0.23948 ns, hold +0.040982 ns, 30.994 mW, cell area 568,794 um2, 28,370 cells
   kaweah_rbn_125mhz  setup +0.08826 ns, hold +0.03364 ns,  32.770 mW, cell area 578,743 um2, 28,502 cells
   kaweah_rbn_lp      setup +0.14056 ns, hold +0.038838 ns, 24.952 mW, cell area 565,060 um2, 28,462 cells

The base's figures equal route-14's (the committed ``runs/signoff.csv``
before this run), and its final DEF is the same file in both passes, as is
the grade's.

Margins (sign-off's extraction; ``make loop-slack`` and ``make
path-classes``):

=====================================  ========  ========  ========  ========
Figure                                 Base      ECO       Grade     Low-power
=====================================  ========  ========  ========  ========
Setup, worst path                      +0.144    +0.239    +0.088    +0.141
Row-position loop, ``u_sram_a_even``   +0.434    +0.391    +0.267    +0.502
Row-position loop, ``u_sram_a_odd``    +0.504    +0.487    +0.431    +0.554
Row-position loop, ``u_sram_b_even``   +0.592    +0.479    +0.509    +0.662
Row-position loop, ``u_sram_b_odd``    +0.491    +0.808    +0.498    +0.591
Hold, fast corner                      +0.038    +0.041    +0.034    +0.039
=====================================  ========  ========  ========  ========

(ns). The low-power level meets its margins: the ring's ``RING_B`` sums at
+0.141 ns are its worst path and every other class has +0.289 ns or more,
the loop has +0.30 ns or more at every macro, and hold +0.039 ns.

Own checks
----------

Every own check passed but one, at all four levels: four-state reset, the
proofs (21 runs: five at the base, the ECO level and the grade, six at the
low-power level), scan shift through all eight chains, outline and
floorplan targets with the 40 um keep-out, loop slack, views and GDS, the
ECO level's LEF against the base's abstract, the grade's drop-in and the
manifest (``PASS  manifest: 4 levels, each handed-off GDS is the judged
one``). Each of the 32 bad cases failed as it must, among them
``ring_prefetch_unmended`` (the extended ``ring_offsets`` on the ECO level's
sources with the frozen ``rbn_ring.sv``: view 22, in its first new part,
gives no ``bp_valid``), ``eco1_lef_moved_pin``, ``formal_stale_cut`` and
``floorplan_keep_out``.

The one that failed, a listed miss::

   FAIL  build/lp/pnr/views/kaweah_rbn_slow.lib clock-tree mean: 1.876 ns (base 2.085, -0.210, tolerance 0.1)
   FAIL  build/lp/pnr/views/kaweah_rbn_fast.lib clock-tree mean: 0.811 ns (base 0.905, -0.094, tolerance 0.05)

The low-power level's clock arrives earlier than the new ECO level's. Models
written once from the base's database by ``flow/views.tcl`` (outside make,
in a scratch copy) give 1.880 and 0.804 ns; since release 1.4's ECO level
was a metal change on the base, that is its tree. Against it the new ECO
level is +0.205 and +0.101 ns, the grade +0.153 and +0.084 ns, and the
low-power level -0.005 and +0.007 ns. So the low-power level kept its tree
and the two levels laid out by the base's tree settings got later ones. The
cause was not traced in this run.

Not run or not compared
-----------------------

* No layout of route-15 came from one pass of one commit in an empty
  ``build/``. The second pass reused the first pass's stages through the
  route, whose inputs had not changed by content.
* The machine that made route-14 was replaced, so route-14's databases were
  not at hand: the base is compared with route-14 by its recorded figures
  only, not by DEF or GDS.
* The ECO level, the grade and the low-power level are new layouts; they
  have no earlier run to equal.
