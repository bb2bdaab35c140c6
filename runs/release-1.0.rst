Release 1.0
===========

Release 1.0 is commit ``9bb3b2a``, whose ``make signoff`` from a clean
checkout gave ``SIGNOFF PASS`` in run route-7 (runs/route-7.rst). On the same
checkout and build, ``signoff run signoff/kaweah_rbn.toml --release --out
build/signoff-release -j 12`` ran from 09:26 to 09:43 and gave the lines
below (the lock line, not applicable here, is left out). Its record check compared the run's figures with ``runs/signoff.csv``
as route-7 wrote it, and all 17 agreed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 104 s
   PASS  electrical   19 of 19 items passed, 106 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  slack        30 of 30 items passed, 115 s
   PASS  corners      12 of 12 items passed, 117 s
   PASS  crossings    4 of 4 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  coverage     7 of 7 items passed, 157 s
   PASS  macros       11 of 11 items passed, 189 s
   PASS  exceptions   3 of 3 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 192 s
   PASS  clocks       10 of 10 items passed, 192 s
   PASS  sdc          20 of 20 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 252 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  power        3 of 3 items passed, 459 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  routing      6 of 6 items passed, 676 s
   PASS  rtl          7 of 7 items passed, 720 s
   PASS  lvs          11 of 11 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1001 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kaweah_rbn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone with no lock folder beside it,
and nothing is frozen, rebuilt, hardened below the block or injected as a
fault. Commits after ``9bb3b2a`` change records and documents, and add the proofs
in ``formal/`` with their make targets and CI step (``make own-checks`` now
runs them too). None of this changes what the flow builds or what sign-off
reads. The proofs passed on commit ``f2be791``, and each failed on its broken
copy.
