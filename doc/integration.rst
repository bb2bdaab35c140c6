=============================
Kaweah-RBN integration notes
=============================

The chip carries four Kaweah-RBN blocks, one for each 256-channel quarter of
the detector. Each block sits between the view-fetch unit, which abuts its
west edge, and the backprojector, across a routing channel from its east edge.
The block is hardened flat as ``kaweah_rbn`` and delivered as a hard macro.
Ports, packets, registers and flags are defined in the interface
specification, and the timing budgets and floorplan in the specification.

Edges
=====

======  ==========================================================
Edge    Ports
======  ==========================================================
west    ``clk``, ``rst_n``, ``vf_valid``, ``vf_tag``, ``vf_data``,
        ``scan_en``, ``scan_in``
east    ``bp_valid``, ``bp_first``, ``bp_sample``, ``scan_out``
north   ``st_error``, ``st_ring_count``
======  ==========================================================

The west-edge ports sit at the height of the block's central channel, and the
LEF gives each pin's layer and position. Each input goes straight to a
register and each output comes from one, so the block's port timing does not
depend on its internal paths.

Clock and reset
===============

``clk`` is the block's only clock. It runs at up to 120 MHz (8.333 ns) in
functional mode and at 25 MHz during scan shift. The chip's clock tree drives
the pin, and the block builds its clock tree from there, macros included. The
chip has 3.3 ns of each cycle for the paths into the west inputs and 3.8 ns
for the paths from the east outputs, as set out in the timing budgets of the
specification.

``rst_n`` is active low and must be synchronous to ``clk``. It must be held
low for at least three rising edges, and the block ignores input words until
the third cycle after ``rst_n`` is sampled high. A reset is needed after each
scan shift and after power-up. ``scan_en`` must be held at 0 in functional
mode, and ``scan_in`` can be tied to 0 when the chains are not used.

Obligations of the view-fetch unit
==================================

* Send each view as 4,096 data words in detector-row order, at most one word
  per cycle. The block has no backpressure and takes a word in any cycle.
* Pick the bracketing channels and views of each word from the integer part
  of the block's recurrences, run at unbounded width with the register
  values active for that view. Brackets from any other arithmetic can be a
  whole channel or view off where the fraction wraps.
* Send ``REG_WRITE`` packets for a view before its word 0. A write after word 0
  takes effect at the next view.
* Commit one ring entry (``RING_A`` then ``RING_B``) per view, in view order,
  with each ``RING_B`` at least 3 cycles before the last data word of its
  view. Keep at most 256 entries committed and not yet used.
* After losing words of a view, send ``SYNC``. Its drop count is the number
  of entries, committed or still to come, whose views will not be completed
  (0 when the lost view is sent again, 1 when the scanner has moved on and its
  entry is already committed).
* After a reset, send the per-scan registers and the ring entries again.

The error flags on ``st_error`` and the count on ``st_ring_count`` let the
chip watch the stream. ``VIEW_SUPPRESSED`` marks a view that gave no output.

What the backprojector sees
===========================

The first plane sample of a view (``bp_valid`` and ``bp_first``) leaves a fixed
16 cycles (at most 19) after the view's last data word is on ``vf_*``. The
backprojector can schedule on that figure. A view gives 8,192 samples, plane
0 to 31 and channel 0 to 255, with lane i carrying the channels c with c mod
``LANES`` = i. With ``LANES`` = 4, ``bp_valid`` is high every other cycle
(2,048 times per view). With ``LANES`` = 2 it is high in every cycle of the
view (4,096 times). There is no backpressure, so the backprojector must take
each valid cycle. A suppressed view gives no ``bp_valid`` at all, and a
reset can cut a view's output short.

Hand-off views
==============

Make builds these views from the routed database of one clean rebuild.

============  ===========================================================
View          Contents
============  ===========================================================
GDS           Layout of the block, kit macros included
LEF           Abstract with pins, TopMetal1 supply straps and obstructions
Liberty       Timing models at the slow (1.08 V, 125 C) and fast (1.32 V,
              -40 C) corners
Netlist       Final Verilog netlist with scan chains and kit cells
SPEF          Extracted parasitics of the routed block
SDC           Constraints for the ``func`` and ``shift`` modes
============  ===========================================================

Figures in these views that rest on the macros' abstract or on
typical-only macro models are estimates, and the run records say which.

Power
=====

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``), which
run over the whole core. The chip connects its TopMetal2 grid to them. The
block uses no TopMetal2, so the chip may route TopMetal2 across it. The static
IR drop within the block is at most 36 mV on each rail, measured from the
TopMetal1 straps. The chip's drop down to the straps adds to it, and the
chip's budget must leave room for both.

Scan
====

Every flop of the block is on one of eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. The chains are stitched in the layout, so the final netlist
and not the RTL holds them. With ``scan_en`` high, the clock gates pass the
clock and the SRAM macros are disabled.
