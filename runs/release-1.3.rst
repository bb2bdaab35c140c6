Release 1.3
===========

Release 1.3 adds the 125 MHz speed grade ``kaweah_rbn_125mhz`` beside the
base ``kaweah_rbn`` and the ECO level ``kaweah_rbn_eco1`` of release 1.2.

* Release commit: ``384286d``, the commit of run route-13.
* Later commits change only ``runs/``, ``doc/`` and ``README.md`` (the
  records of route-13 and of this release, ``runs/signoff.csv`` as route-13
  recorded it, the manifest, the pictures and the figures in the documents),
  except ``239a583``, which runs CI's steps in three lanes side by side and
  changes no build step, script or setting.
* Run: route-13 (runs/route-13.rst), ``make signoff`` in a fresh clone of
  ``384286d`` with an empty ``build/``, layout at four threads, sign-off at
  five jobs, 2026-12-26 02:37:14 to 05:54:32 UTC, exit 0, in one piece and
  with nothing in the clone changed while it ran.

Release runs
------------

In the same clone, right after route-13, with ``runs/signoff.csv`` as its
``--record`` wrote it (the clone's only changed file)::

   make release

which runs, side by side at four jobs each::

   signoff run signoff/kaweah_rbn.toml --release -j 4 --out build/signoff-release/kaweah_rbn
   signoff run signoff/kaweah_rbn_eco1.toml --release -j 4 --out build/signoff-release/kaweah_rbn_eco1
   signoff run signoff/kaweah_rbn_125mhz.toml --release -j 4 --out build/signoff-release/kaweah_rbn_125mhz

and then ``make manifest MANIFEST_RELEASE=1``. Start 05:54:39 UTC, end
06:26:00 UTC, exit 0. The lock line is not applicable in a clone with no
lock folder beside it.

Base level, ``kaweah_rbn``::

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kaweah_rbn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ECO level, ``kaweah_rbn_eco1``::

   PASS  frozen       9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kaweah_rbn_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

125 MHz grade, ``kaweah_rbn_125mhz``::

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kaweah_rbn_125mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Their figures equal the record run's: setup +0.14422, +0.13454 and
+0.17939 ns; hold +0.038487, +0.038443 and +0.030837 ns; 30.434, 30.441
and 32.561 mW.

Hand-off manifest
-----------------

``runs/manifest-1.3.txt`` is ``build/manifest.txt`` of route-13's clone as
``make release`` left it, written by ``scripts/handoff_manifest.py``. It
gives the SHA-256 and size of each level's hand-off views (GDS, LEF,
Liberty slow and fast, the netlists with and without physical cells, SPEF
slow and fast, the SDC of both modes) and the sum of the GDS that each of
the six sign-off reports (record and ``--release``, three levels) says it
judged::

   PASS  manifest: 3 levels, each handed-off GDS is the judged one (build/manifest.txt)

For the ECO level the handed-off GDS ``build/pnr/views/kaweah_rbn.gds`` and
for the grade ``build/g125/pnr/views/kaweah_rbn.gds`` have the same sum as
the GDS that both of their sign-off runs judged. The base has no views of
its own: the chip takes the ECO level's. ``make manifest-bad``, in
route-13's own checks, gave the manifest the ECO level's views with the
base's GDS, and it failed as it must
(``FAIL  kaweah_rbn_eco1: handed-off GDS ... is not the GDS that sign-off judged``).

Earlier runs
------------

Route-12 (runs/route-12.rst) and grade-4 (runs/grade-125.rst) led to this
release: route-12's clone was moved forward twice while it ran, its grade
failed ``electrical`` on two slew pins, and grade-4 was the ECO stage run
again on route-12's routed grade after ``ea266da``. Route-13 built all three
levels again from one commit and gave route-12's base and ECO level and
grade-4's grade, line for line (runs/route-13.rst).
