Runs
====

Each row is one run of the flow, at the slow corner for setup (ideal clock
before the tree) and the fast corner for hold, except route-1 and eco-1,
whose figures are signoff's (extracted parasitics, worst hold over the
corners). The cts-6 figures are the flow's own estimates. WNS and
TNS are in ns, cell area in um2 without macros. Overflow is the global-route
estimate. The records below explain the runs that decided something.

=========  ==========  =======  =======  ========  ========  ====  ============  ===============================
Run        Stage       WNS      TNS      Hold WNS  Overflow  DRC   Cell area     Note
=========  ==========  =======  =======  ========  ========  ====  ============  ===============================
place-1    placement   -2.17    -89.9    -0.46     0         n/a   468,757       first full netlist
place-2    placement   -1.59    -55.9    -0.46     0         n/a   484,180       hierarchy kept through ABC
place-3    placement   -2.06    -217.7   -0.52     0         n/a   488,518       carry-select row sum
place-4    placement   -1.36    -54.8    -0.48     0         n/a   499,190       loop regions
place-5    placement   -0.47    -5.8     -0.48     0         n/a   500,557       setup repair at placement
place-6    placement   -0.23    -1.6     -0.56     0         n/a   519,815       two-cycle lane product
cts-6      clock tree  -0.60    -1.8     +0.02     n/a       n/a   559,022       tree and repair on place-6
route-1    sign-off    -3.33    -106.6   -0.22     0         0     561,706       first route, whole signoff run
eco-1      ECO         -2.70    -24.2    -0.17     0         n/a   570,582       repair and new route, partial run
place-7    placement   -1.18    -30.7    -0.46     n/a       n/a   541,005       ring pin-channel regions, reverted
=========  ==========  =======  =======  ========  ========  ====  ============  ===============================

Hold before the clock tree is the macros' input hold, repaired after the tree.

Records
-------

.. toctree::

   loop-timing
   gather-part-select
   synthesis-size
   route-1
   eco-1
   place-7

.. image:: place-6.png
   :alt: Placed design, run place-6
