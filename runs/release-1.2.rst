Release 1.2
===========

Release 1.2 is commit ``4657618``, whose files are those of ``ffbef9f``
with the figures that run route-11 recorded in ``runs/signoff.csv``. It adds 27 spare-cell clusters to the
base layout and takes the padding-packet change (doc/spec.rst, Engineering
change 1) through them as a metal-only ECO. The chip takes the ECO level,
``kaweah_rbn_eco1``, and the hand-off views come from its database. Run
route-11 signed off both levels (runs/route-11.rst, which also says how
that run was made). On the same clone and build, at commit ``4657618``, both
configurations were run with ``--release``, side by side at six jobs each,
from 18:31 to 18:51::

   signoff run signoff/kaweah_rbn.toml --release -j 6 --out build/signoff-release/kaweah_rbn
   signoff run signoff/kaweah_rbn_eco1.toml --release -j 6 --out build/signoff-release/kaweah_rbn_eco1

Their record checks compared each level's figures with ``runs/signoff.csv``
as route-11 wrote it, and all 17 of each agreed. The lines below leave out
the lock line, which is not applicable in a clone with no lock folder beside
it.

Base level, ``kaweah_rbn``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  bench        15 of 15 items passed, 97 s
   PASS  crossings    4 of 4 items passed, 152 s
   PASS  placement    3 of 3 items passed, 157 s
   PASS  coverage     7 of 7 items passed, 192 s
   PASS  antenna      1 of 1 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  grid         7 of 7 items passed, 259 s
   PASS  parasitics   3 of 3 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 266 s
   PASS  slack        30 of 30 items passed, 268 s
   PASS  corners      12 of 12 items passed, 271 s
   PASS  exceptions   3 of 3 items passed, 470 s
   PASS  constrained  19 of 19 items passed, 473 s
   PASS  clocks       10 of 10 items passed, 480 s
   PASS  sdc          20 of 20 items passed, 497 s
   PASS  macros       11 of 11 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 733 s
   PASS  routing      6 of 6 items passed, 760 s
   PASS  power        3 of 3 items passed, 761 s
   PASS  rtl          7 of 7 items passed, 816 s
   PASS  lvs          11 of 11 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 1156 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kaweah_rbn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ECO level, ``kaweah_rbn_eco1``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  bench        15 of 15 items passed, 100 s
   PASS  placement    3 of 3 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  crossings    4 of 4 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  slack        30 of 30 items passed, 180 s
   PASS  corners      12 of 12 items passed, 185 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  grid         7 of 7 items passed, 281 s
   PASS  coverage     7 of 7 items passed, 285 s
   PASS  exceptions   3 of 3 items passed, 407 s
   PASS  clocks       10 of 10 items passed, 407 s
   PASS  constrained  19 of 19 items passed, 408 s
   PASS  sdc          20 of 20 items passed, 409 s
   PASS  power        3 of 3 items passed, 410 s
   PASS  frozen       9 of 9 items passed, 411 s
   PASS  ir           2 of 2 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 772 s
   PASS  macros       11 of 11 items passed, 804 s
   PASS  routing      6 of 6 items passed, 838 s
   PASS  rtl          7 of 7 items passed, 894 s
   PASS  lvs          11 of 11 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1164 s
   PASS  mutants      2 of 2 items passed, 1217 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kaweah_rbn_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO level's ``frozen`` check compared its final database with the
base's (``build/pnr/7_eco.odb``)::

   pass base_layers: 0 changes
   pass ports: 0 changes
   pass pins: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes
   pass layer/TopVia1: 0 changes
   pass layer/TopMetal1: 0 changes
   pass layer/TopVia2: 0 changes
   pass layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=94

Its goals hold the first four figures at zero, and all nine goals passed. Of
the 94 rerouted nets, 21 were touched by the ECO and 73 were changed by the
router around them, all on Metal1 to Metal5 and Via1 to Via4.

In the project's own checkout ``signoff lock`` passed (27 locked files, no
pending row off the locked list). The base's RTL, testbench, cases, SDC and
the specification's targets are those of release 1.1. The ECO level's RTL,
model, cases and testbench are the base's with ``eco/padding.patch``
applied, and its limits are the same locked file.
