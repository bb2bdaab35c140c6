Release 1.1
===========

Release 1.1 is commit ``9767fe9``, whose ``make signoff`` from a clean
checkout gave ``SIGNOFF PASS`` in run route-9 (runs/route-9.rst), with
sign-off reading the kit's own cell and SRAM Liberty at every corner. On the
same checkout and build, ``signoff run signoff/kaweah_rbn.toml --release
--out build/signoff-release -j 10`` ran from 13:53 to 14:10 and gave the
lines below (the lock line, not applicable here, is left out). Its record
check compared the run's figures with ``runs/signoff.csv`` as route-9 wrote
it, and all 17 agreed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  bench        15 of 15 items passed, 68 s
   PASS  placement    3 of 3 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  slack        30 of 30 items passed, 144 s
   PASS  corners      12 of 12 items passed, 148 s
   PASS  coverage     7 of 7 items passed, 157 s
   PASS  crossings    4 of 4 items passed, 158 s
   PASS  antenna      1 of 1 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  macros       11 of 11 items passed, 178 s
   PASS  exceptions   3 of 3 items passed, 234 s
   PASS  constrained  19 of 19 items passed, 235 s
   PASS  clocks       10 of 10 items passed, 235 s
   PASS  sdc          20 of 20 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 318 s
   PASS  power        3 of 3 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  routing      6 of 6 items passed, 676 s
   PASS  rtl          7 of 7 items passed, 744 s
   PASS  lvs          11 of 11 items passed, 948 s
   PASS  drc          3 of 3 items passed, 989 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kaweah_rbn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone with no lock folder beside it,
and nothing is frozen, rebuilt, hardened below the block or injected as a
fault. In the project's own checkout ``signoff lock`` passed (27 locked
files, no pending row off the locked list).

Against release 1.0 (``9bb3b2a``), release 1.1 changes what sign-off reads
(the kit's Liberty in place of the flow platform's copies), the clock tree
(leaf buffers for registers on branch nets, a skew buffer ahead of the
wedge's product registers) and the GDS view, which is now the signed-off
GDS without fill. The RTL, the testbench, the SDC and the specification's
targets are unchanged. Commits after ``9767fe9`` change records and
documents only.
