Incremental ECO route on route-4
================================

Run eco-3 is a trial of the ECO stage on route-4's routed database, at four
threads, with the stage's script at three successive states. It decided how
the stage routes and what it repairs.

Routing the changed nets alone
------------------------------

The first state repaired on an extraction made in the ECO session itself and
then ran the detailed router on the database. The router stopped on wires at
the macros' off-grid pins and at the ports::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1940.64, 618.66) end=(1941.12, 619.08),
                    layer Metal3 on net bp_sample[53]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(251.4, 835.51) end=(251.52, 834.96),
                    layer Metal2 on net net7782

With the wires of every macro and port net removed as well (2,207 nets),
the router ran but found 292,900 violations in its first pass and 290,838 in
its second, so it was rerouting the whole design. The run was stopped.

Two short tests on an untouched copy of route-4 found the cause. The
detailed router alone read the database back and found 359 violations in its
first pass, and so did an incremental global route with the route stage's
layer adjustments ahead of it. The extraction is what broke the wires:
OpenRCX reorders each net's wire in the database, and the router cannot rip
up the reordered wires. So ``flow/extract.tcl`` now extracts in a session of
its own and the ECO session reads only the SPEF. With that, the 65 nets of
the 25 changed cells were routed in place: 658 violations in the first pass,
none after the sixth. The antenna pass that follows found 5 nets, put in
diodes and routed again to no violation.

What the repair did
-------------------

========================================  ==============  ==============
Figure (flow's extraction, slow corner)   before          after
========================================  ==============  ==============
Setup WNS, without derate                 -0.67 ns        -0.98 ns
Setup TNS                                 -12.6 ns        -3.9 ns
Slew pins over                            0               1
Capacitance pins over                     2               2
========================================  ==============  ==============

The setup repair resized eight cells and stopped at -0.39 ns by its own
reckoning. The worst path did not follow: the two weak gates on it have no
stronger variant in the library (``sg13g2_o21ai_1``, ``sg13g2_nand4_1``), and
their rerouted nets came out slightly longer (82 to 87 fF, 109 to 117 fF).
``repair_design`` put a slew buffer for a macro's ``A_DIN[46]`` 250 um from
its loads, because legalization among locked cells found no site closer, and
that pin then read a 1.12 ns slew.

So the stage now repairs setup by sizing and pin swaps only, keeps hold and
antenna repair, and leaves slew and capacitance to the route stage, whose
estimate now agrees with the extraction (runs/rc-correlation.rst). The
stage's figures on the new flow are in the record of the run that uses it.
