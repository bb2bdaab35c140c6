Fitted wire estimate through placement, tree and route
======================================================

Runs place-10 to place-14, their trees and route-6 took the flow from
route-4 to a routed database on which sign-off's slack, electrical and
antenna checks pass. All were judged at the flow's own reports with the
fitted wire figures of runs/rc-correlation.rst, which read every long path
worse than the platform's figures did, and the kit's newer Liberty, which
reads about 0.2 ns worse than sign-off's on long paths. So the flow's WNS
below is not comparable with route-4's rows in runs/index.rst.

Capture registers at the macro pins
-----------------------------------

Place-10 moved each 512x64 macro output's capture register beside its pin
after global placement. Legalization then pushed the wedge's multiplier,
which sits at the west end of the channel under ``u_sram_a_even``, out of
the two rows it needed. Setup repair had ended at -0.104 ns and the
legalized placement read -1.31 ns. Place-11 placed the registers ahead of
global placement, two rows along each pin edge and fixed while the rest was
placed, and read -0.11 ns. The rest of the flow keeps that.

Rebuffer chains
---------------

Cts-11 reported -1.10 ns on the wedge's product path after its setup repair
had ended at -0.010 ns. The path ran through 18 ``rebuffer`` cells in a row::

   rebuffer16193/X  sg13g2_buf_1   179.5  801.4  10.267
   rebuffer16192/X  sg13g2_buf_1   229.0  752.2  10.526
   rebuffer16191/X  sg13g2_buf_1   180.0  824.0  10.822
   ...
   rebuffer16178/X  sg13g2_buf_1   171.8  816.5  12.863

Repair had timed them stacked at one spot, and legalization spread them up to
80 um apart. We tried two cures on the merged RTL from the same floorplan,
both at four threads: place-12 and cts-12 repair without the rebuffer move
(``-sequence unbuffer,sizeup,swap,clone,split``), and place-13 and cts-13
keep the move but remove every rebuffer that drives another before
legalization. They ended within 10 ps of each other, and the flow keeps the
second, since it leaves the repair its full set of moves.

Group logic in the loop region
------------------------------

Place-14 is place-13 without the row clamp, minimum and comparison in the
loop regions. It read the same at placement but 0.21 ns worse after the
tree (-0.81 against -0.60 ns), so the flow keeps them in the regions.

Route-6
-------

Route-6 routed cts-13. The global route had no overflow (Metal2 40%,
Metal3 40%, Metal4 15%, Metal5 19% of its resources), its setup repair went
from -0.874 to -0.400 ns by the flow's estimate, and the detailed route ended
with no violation. The antenna pass after it found 11 nets, put in diodes
and routed again. A partial sign-off run on its database (``--only
slack,electrical,antenna,clocks``) gave::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=8.333 setup_slack_ns=0.1399 hold_slack_ns=0.027107

So the group_up path, the two capacitance pins and the antenna nets of
route-4 are closed at the route stage, with the 5% derate and the 250 ps
uncertainty, at every corner and in both modes.

=================================  =========  =========  =========  =========  =========
Figure (flow's reports)            place-11   place-12   place-13   place-14   route-6
=================================  =========  =========  =========  =========  =========
Netlist                            old RTL    merged     merged     merged     merged
Setup WNS at placement (ns)        -0.11      -0.52      -0.47      -0.44      n/a
Setup WNS after the tree (ns)      -1.10      -0.61      -0.60      -0.81      n/a
Setup WNS, flow's extraction (ns)  n/a        n/a        n/a        n/a        -0.08
Cell area after the tree (um2)     563,353    550,774    550,836    551,846    n/a
=================================  =========  =========  =========  =========  =========

Eco-4 ran the ECO stage on route-6. By the flow's extraction it found two
setup endpoints at -0.075 ns and ten hold endpoints, swapped pins on ten
cells and put in ten hold buffers, routed the 20 changed nets in place (no
violation after the sixth pass), and found and repaired one antenna net.
Sign-off on its database, partial as above with the placement, routing,
exceptions, constrained and sdc checks added, passed every check it ran,
with setup at +0.156 ns and hold at +0.047 ns.

Not checked on route-6 and eco-4: DRC, LVS and the function checks, which the full
run from a clean checkout covers.
