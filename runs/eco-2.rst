ECO on extracted parasitics
===========================

Run eco-2 is the rewritten ECO stage (``flow/eco.tcl``) on the database of
run route-2, run by hand with 4 threads into a folder of its own. The stage
extracts the routed wires with the kit's OpenRCX rules, scales their
capacitance by 1.12 for the slow corner and 0.88 for the fast one, reads
the two SPEF files and repairs slew, setup and hold on them. Only new and
resized cells are legalized, and the design is then routed again.

The first version kept the existing wires and routed only the nets that the
repair had touched. The detailed router read the first route's pin patches
and stopped::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(151.095, 835.51) end=(151.2, 834.96), layer Metal3 on net net13700

So the stage now removes every signal wire and routes from a new global
route, as eco-1 did. That route and its antenna pass took about 55 minutes
at 4 threads, on a machine shared with two other runs.

The figures are the flow's own, on its extraction of the result, and were
not judged by sign-off.

==================================  ================  ================
Figure (flow extraction)            before            after
==================================  ================  ================
Setup WNS, slow                     -0.73 ns          -0.62 ns
Setup TNS, slow                     n/a               -3.77 ns
Hold WNS                            -0.05 ns          0.00 ns
Antenna nets (OpenROAD)             1                 3
Fanout over 8 (OpenROAD)            0                 3
==================================  ================  ================

Setup repair on the extraction reached -0.28 ns at its end, but the new
route moved the wires again and gave back most of it. Repair on one route
followed by a complete second route does not converge here, so the stage
stays out of the chain, and the release database is the route stage's. A
metal-only ECO that keeps the first route's wires needs the detailed router
to accept them, which it did not.
