Release 1.4
===========

Release 1.4 adds the low-power revision ``kaweah_rbn_lp`` at 120 MHz beside
the base ``kaweah_rbn``, the ECO level ``kaweah_rbn_eco1`` and the 125 MHz
grade ``kaweah_rbn_125mhz`` of release 1.3 (runs/power-1.rst, doc/spec.rst,
Low-power revision).

* Release commit: ``b5f5430``, the commit of run route-14.
* Run: route-14 (runs/route-14.rst), ``make signoff`` in a fresh clone of
  ``b5f5430`` with an empty ``build/``, layout at four threads, sign-off at
  five jobs, 2026-12-26 12:46:46 to 15:28:42 UTC, exit 0, in one piece and
  with nothing in the clone changed while it ran.
* Later commits: ``c584698`` fixes the recipes of ``lp-power`` and
  ``path-classes``, whose pipes hid a failing script (route-14's power
  breakdown had stopped on a missing argument), and adds two bad cases to
  ``lp-checks-bad``; it changes no stage, setting or sign-off
  configuration. ``77dc105`` adds the loop-margin step to the timing ECO
  and sets it for the low-power level only (run lp-3, runs/power-1.rst);
  at the three released levels the step does nothing, and the low-power
  level that it builds is not the released one. The other later commits
  change only ``runs/``, ``doc/`` and ``README.md``.

Release runs
------------

In the same clone, right after route-14, with ``runs/signoff.csv`` as its
``--record`` wrote it (the committed file byte for byte, so the clone had
no changed file)::

   make release

which runs, side by side at four jobs each::

   signoff run signoff/kaweah_rbn.toml --release -j 4 --out build/signoff-release/kaweah_rbn
   signoff run signoff/kaweah_rbn_eco1.toml --release -j 4 --out build/signoff-release/kaweah_rbn_eco1
   signoff run signoff/kaweah_rbn_125mhz.toml --release -j 4 --out build/signoff-release/kaweah_rbn_125mhz
   signoff run signoff/kaweah_rbn_lp.toml --release -j 4 --out build/signoff-release/kaweah_rbn_lp

and then ``make manifest MANIFEST_RELEASE=1``. Start 15:35:07 UTC, end
16:02:27 UTC, exit 0. The lock line is not applicable in a clone with no
lock folder beside it. Each level's lines (times left out)::

   SIGNOFF PASS kaweah_rbn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_125mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Low-power level, ``kaweah_rbn_lp``::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      12 of 12 items passed
   PASS  antenna      1 of 1 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kaweah_rbn_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``goals`` includes the level's power goal, at most 27.4 mW: 25.256 mW.
Every level's figures equal the record run's: setup +0.14422, +0.13454,
+0.17939 and +0.18054 ns; hold +0.038487, +0.038443, +0.030837 and
+0.037409 ns; 30.434, 30.441, 32.561 and 25.256 mW.

Hand-off manifest
-----------------

``runs/manifest-1.4.txt`` is ``build/manifest.txt`` of route-14's clone as
``make release`` left it, written by ``scripts/handoff_manifest.py``. It
gives the SHA-256 and size of each level's hand-off views (GDS, LEF,
Liberty slow and fast, the netlists with and without physical cells, SPEF
slow and fast, the SDC of both modes) and the sum of the GDS that each of
the eight sign-off reports (record and ``--release``, four levels) says it
judged::

   PASS  manifest: 4 levels, each handed-off GDS is the judged one (build/manifest.txt)

For the low-power level the handed-off GDS ``build/lp/pnr/views/kaweah_rbn.gds``
has the same sum as the GDS that both of its sign-off runs judged. Against
release 1.3's manifest, the LEF, both Liberty views, both netlists and both
SDC files of the ECO level and the grade have the same sums; the GDS files
differ only in the BGNLIB and BGNSTR dates (runs/route-14.rst) and the SPEF
files only in their ``*DATE`` line.

Earlier runs
------------

Run lp-2 (runs/power-1.rst) was the level's development run; route-14 built
it again from one commit with the other three levels and gave lp-2's final
DEF line for line. Route-13 (release 1.3) gave the three released levels,
which route-14 repeats line for line.
