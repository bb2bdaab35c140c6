Release 1.5
===========

Release 1.5 takes ECO 2, the ring's prefetch mend (doc/spec.rst, Engineering
change 2), into every level that is handed off: the ECO level
``kaweah_rbn_eco1`` at 120 MHz, the 125 MHz grade ``kaweah_rbn_125mhz`` and
the low-power level ``kaweah_rbn_lp``. All three are new layouts on the
base's outline, pins and macro places. The base ``kaweah_rbn`` keeps the
frozen RTL and is built as in release 1.4.

* Release commit: ``4940b9b``. Its flow and RTL are those of ``ae00b21``,
  the commit of run route-15's second pass; it adds the ECO level's
  ``[frozen]`` table, the ``lp-dropin`` row of ``signoff/pending`` and
  specification text.
* Run: route-15 (runs/route-15.rst), ``make signoff`` in a fresh clone with
  an empty ``build/``, first of ``c412f61`` and then, in the same clone, of
  ``ae00b21``, layout at four threads, sign-off at four jobs.
* Open: the low-power level's drop-in check (``lp-dropin`` in
  ``signoff/pending``); its models' mean clock insertion is 0.210 ns earlier
  than the ECO level's at the slow corner. Every other own check passed.

Release runs
------------

In the same clone, after route-15's second pass, with ``runs/signoff.csv``
as its ``--record`` wrote it (the committed file), ``make release`` of
``ae00b21`` ran the four ``--release`` runs side by side at four jobs each
and the manifest with their reports, from 04:02:17 to 04:19:36 UTC, exit 0::

   SIGNOFF PASS kaweah_rbn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_eco1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_125mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  manifest: 4 levels, each handed-off GDS is the judged one (build/manifest.txt)

``4940b9b`` then gave the ECO level its ``[frozen]`` table. After ``git
pull`` to it in the clone, the ECO level's sign-off ran again on the same
databases, once with ``--record`` and once with ``--release``, side by side
at seven jobs each, and the manifest after them (``make manifest
MANIFEST_RELEASE=1``)::

   SIGNOFF PASS kaweah_rbn_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS kaweah_rbn_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed
   PASS  manifest: 4 levels, each handed-off GDS is the judged one (build/manifest.txt)

The ``--release`` run ended at 04:33:53 and the ``--record`` run at 04:50:39
UTC, both exit 0, with the same figures as route-15's second pass. The
manifest names ``4940b9b`` with ``runs/signoff.csv`` changed in the
checkout: that is the file this run's ``--record`` wrote, committed after
it.

The lock line is not applicable in a clone with no lock folder beside it.
``make release`` ran the ECO level without the ``[frozen]`` table, so its
29 checks there did not include ``frozen``; the rerun above did.

Low-power level, ``kaweah_rbn_lp``, in ``make release``::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        30 of 30 items passed
   PASS  coverage     7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kaweah_rbn_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Hand-off
--------

runs/manifest-1.5.txt is ``build/manifest.txt`` of the clone after the last
manifest run: SHA-256 and size of each level's views, and each handed-off
GDS held to the sum that every sign-off run of its level recorded.
