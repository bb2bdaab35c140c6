==========
Kaweah-RBN
==========

Kaweah-RBN is a tilted-plane rebinner for helical CT on IHP SG13G2. It turns
fan-beam views from one quarter of a 16-row detector into plane samples for
the backprojector, one view per 4,096 cycles at 120 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
