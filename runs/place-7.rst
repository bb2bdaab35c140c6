Ring registers in the pin channels (reverted)
=============================================

Run place-7 tried the placement fix that runs/route-1.rst and runs/eco-1.rst
point to: the ring's registers on each ring macro's inputs and outputs, with
the logic between them and the pins, went into a region over that macro's
pin channel for global placement (133 cells for ring A in 784 x 46 um, 97
for ring B in 784 x 51 um), in the same way as the loop regions.

Placed at the slow corner, WNS went from -0.23 ns (place-6) to -1.18 ns and
TNS from -1.6 to -30.7 ns. The worst paths moved to the wedge rebinner's
channel products (``u_wedge.chan[0][7]`` to ``u_wedge.chan_product_1[14]``,
-1.18 ns), which the region does not contain, so the pin-channel cells
displaced the rest of the design rather than only shortening the ring's nets.
We did not take this run through the tree and routing, and reverted the
change. The ring's nets remain the cause of the routed misses. A region that
holds only the entry and staging registers, or a ring read that is captured
a cycle later in the channel, are the next candidates; neither has been run.
