First ECO on the routed database
================================

Run eco-1 is ``make eco`` on the database of run route-1: ``repair_design``
on a fresh global route, setup repair with scan_en held low, hold repair,
and a new global and detailed route of every signal net. We judged it with
``signoff run --only slack,electrical,clocks,antenna,routing`` from a copy of
the configuration pointed at ``build/pnr/7_eco.odb``; no GDS was written and
the other checks were not run on it.

Two earlier tries stopped in the router. With buffer removal on, setup repair
merged nets that the global router still held, and it stopped::

   [ERROR GRT-0013] Net net16367 is not present in FastRouteCore structures when trying to merge with net net7883

With buffer removal off and an incremental route of the touched nets, the
detailed router stopped on cells that had moved::

   [ERROR DRT-1231] Pin _44430_/A2 does not have access point

So the ECO now keeps buffer removal off and removes every signal wire before
routing again. That route took about 12 minutes on 8 threads and finished
with no router violation.

=====================================  ===============  ===============
Figure                                 route-1          eco-1
=====================================  ===============  ===============
Setup WNS, func, slow                  -3.33 ns         -2.70 ns
Setup endpoints over / total miss      120 / 106.6 ns   58 / 24.2 ns
Hold WNS, fast                         -0.14 ns         -0.17 ns
Slew pins over, slow                   177              70
Capacitance pins over, slow            105              69
Antenna nets                           13               10
=====================================  ===============  ===============

The repairs helped, but every miss is still on the ring's nets: the worst
setup path is ``u_ring.u_sram_ring_a.u_macro/A_DOUT[47]`` into
``u_ring.entry_slope[23]`` at 4.7 ns of slew, and the hold misses are
``u_ring.staged_slope[7]`` into ``A_DIN[31]``. Buffering a 300 to 400 um net
after routing does not reach what placing the registers at the macro's pins
would, so the next run moves the fix into placement (runs/route-1.rst,
next steps). Until then the chain and the sign-off configuration stay on
``6_route.odb``.
