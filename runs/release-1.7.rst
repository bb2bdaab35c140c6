Release 1.7
===========

Release 1.7 hands off the same three levels as release 1.6, the ECO level
``kaweah_rbn_eco1`` at 120 MHz, the 125 MHz grade ``kaweah_rbn_125mhz``
and the low-power level ``kaweah_rbn_lp``, from one rebuild that signs off
all four levels, the base among them, and passes every own check. The
routing stages repeat antenna repair until no net violates and stop
otherwise, the clock stage chooses its root buffers in a session of its
own, ``make signoff`` runs no layout stage in two processes, and ``make
lp-checks`` holds the low-power level's margins. RTL, constraints and the
tree settings are release 1.6's.

* Release commit: `44bad83`, which adds this record. Its flow is that of
  ``858e358``, the commit of run route-19; the commits after it change
  only the records and documents.
* Run: route-19 (runs/route-19.rst), ``make signoff`` of ``858e358`` in a
  fresh clone with an empty ``build/``, in one pass with nothing done by
  hand, layout at four threads, sign-off at four jobs, exit 0.
* Open: nothing of sign-off or of the own checks. The README's Open items
  list what the checks do not cover.

Release runs
------------

In the same clone, with ``runs/signoff.csv`` as route-19's ``--record``
wrote it (the committed file), ``make release`` of ``858e358`` ran the four
``--release`` runs side by side at four jobs each and then the manifest
with their reports, from 13:49:48 to 14:07:23 UTC, after route-19's own
checks had ended, exit 0::

   SIGNOFF PASS kaweah_rbn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_125mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kaweah_rbn_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  manifest: 4 levels, each handed-off GDS is the judged one (build/manifest.txt)

Each ``--release`` run passed ``record`` (17 of 17 items), and the ECO
level's its frozen check (8 of 8). The manifest (runs/manifest-1.7.txt,
written by ``scripts/handoff_manifest.py``) names ``858e358`` with
``runs/signoff.csv`` changed in the checkout: that is the file this run's
``--record`` wrote, committed after it. It holds the handed-off GDS of the
ECO level, the grade and the low-power level to the sums that sign-off
recorded in both their runs. The lock line is not applicable in a clone
with no lock folder beside it.

Figures of the handed-off levels at sign-off (runs/route-19.rst):

=====================  ==========  ==========  ========  ==================
Level                  Setup (ns)  Hold (ns)   Power     Insertion (models)
=====================  ==========  ==========  ========  ==================
``kaweah_rbn_eco1``    +0.210      +0.032      30.53 mW  1.859 / 0.791 ns
``kaweah_rbn_125mhz``  +0.165      +0.030      31.86 mW  1.848 / 0.789 ns
``kaweah_rbn_lp``      +0.141      +0.039      24.95 mW  1.876 / 0.811 ns
=====================  ==========  ==========  ========  ==================

The insertion figures are the means of the models' four clock-tree arcs at
the slow and fast corners, against the reference's 1.880 / 0.804 ns and a
tolerance of 0.1 / 0.05 ns.
