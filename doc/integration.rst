=============================
Kaweah-RBN integration notes
=============================

The chip carries four Kaweah-RBN blocks, one for each 256-channel quarter of
the detector. Each block sits between the view-fetch unit, which abuts its
west edge, and the backprojector, across a routing channel from its east edge.
The block is hardened flat as ``kaweah_rbn`` and delivered as a hard macro
with the views listed at the end of this note. Ports, packets, registers and
flags are defined in the interface specification, and the floorplan and
timing budgets in the specification.

Unless the text names another source, every figure below comes from
``make views integration-figures``, which writes its tables to
``build/pnr/views`` (``pins.txt``, ``clock.txt``, ``port_timing.txt``,
``chains.txt`` and ``density.txt``). The figures are from run route-13
(release 1.3), made from the ECO level's database
(``build/eco1/pnr/1_eco1.odb``). The hand-off GDS is
``build/eco1/pnr/2_final.gds``, streamed from that database, without fill
(see GDS and fill). Route-13's tables equal route-11's (release 1.2) line for
line but for their header lines, which name the database's time and commit.
The ports, pins, supply straps and clock tree of the ECO
level are the base's, so the pin, supply and chain tables are the same for
both levels, and ECO 1 changed nothing at the ports. When the
final database changes, the tables are made again and copied here as they
stand.

Outline and orientation
=======================

The die is 1,941.60 x 1,213.38 um with its origin at the south-west corner,
and the long side runs west to east. The block was built and checked in
orientation R0, with the view-fetch unit on the west and the backprojector on
the east. MX (mirrored north to south) keeps those edges and puts the status
pins on the south edge. Any other orientation moves the input or output edge
away from its partner.

Pins
====

Every signal pin is a 0.20 um wide shape on the die edge that reaches 0.72 um
into the block. Positions are the pin centres along the edge, and the pitch
is the spacing between neighbouring pins of the group, which varies where the
groups interleave.

======================  =========  =====  ======  ==========================================
Port                    Direction  Side   Layer   Position (um)
======================  =========  =====  ======  ==========================================
``vf_data[63:0]``       input      west   Metal3  y = 568.68 to 711.48, pitch 2.10 to 12.60
``vf_valid``            input      west   Metal3  y = 635.88
``vf_tag``              input      west   Metal3  y = 637.98
``rst_n``               input      west   Metal3  y = 640.08
``clk``                 input      west   Metal3  y = 642.18
``scan_en``             input      west   Metal3  y = 644.28
``scan_in[7:0]``        input      west   Metal3  y = 560.28 to 719.88, pitch 2.10 to 147.00
``bp_sample[63:0]``     output     east   Metal3  y = 503.58 to 640.08, pitch 2.10 to 6.30
``bp_valid``            output     east   Metal3  y = 570.78
``bp_first``            output     east   Metal3  y = 572.88
``scan_out[7:0]``       output     east   Metal3  y = 495.18 to 648.48, pitch 2.10 to 140.70
``st_error[5:0]``       output     north  Metal2  x = 503.52 to 515.52, pitch 2.40
``st_ring_count[8:0]``  output     north  Metal2  x = 517.92 to 537.12, pitch 2.40
======================  =========  =====  ======  ==========================================

The west and east pins sit at the height of the block's central channel, so
the wires from the view-fetch unit and to the backprojector run straight in.
The pin order within each group is given by the LEF.

The LEF obstructs Metal1 to Metal5 over the whole outline, less a clearance
of the layer's minimum spacing (0.21 um on Metal2 and Metal3) around each
signal pin, so the chip reaches the pins from outside the outline only.

Each signal pin carries its antenna values, computed by
``scripts/lef_ports.tcl`` and ``scripts/lef_abstract.py`` from the final
database:

* ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` for each layer,
  the area of every routed wire, via and pin shape of the port's net inside
  the block, merged per layer.
* ``ANTENNAGATEAREA`` on inputs, the sum of the kit's gate area of every cell
  input on the port's net. Most inputs drive one hold delay cell, and
  ``clk`` drives the clock tree's two first buffers.
* ``ANTENNADIFFAREA``, the sum of the kit's diffusion area of the net's
  driver (an output buffer for every output) and of any antenna diode on the
  net.

The kit's rules are cumulative (a ratio of 200 on each metal layer), so the
chip's router adds its own wire to these areas over the gate area given.

Supply
======

The block's supply pins are its TopMetal1 straps, 25 for ``VDD`` and 25 for
``VSS``, each 2.20 um wide and running north to south over the whole core.

====  =========  ======  =====  ==================================  =====================
Rail  Layer      Straps  Width  West edges (um)                     Extent (um)
====  =========  ======  =====  ==================================  =====================
VDD   TopMetal1  25      2.20   x = 80.54 to 1,894.94, every 75.60  y = 18.68 to 1,195.11
VSS   TopMetal1  25      2.20   x = 42.74 to 1,857.14, every 75.60  y = 18.27 to 1,194.70
====  =========  ======  =====  ==================================  =====================

The block draws nothing on TopVia2 or TopMetal2, so TopMetal2 belongs wholly
to the chip. The chip's TopMetal2 straps run west to east across the block and
must cross every one of the 50 straps, with TopVia2 cuts wherever a TopMetal2
strap of a rail crosses a TopMetal1 strap of the same rail. The static IR drop
that sign-off measured in runs route-11 and route-13 (1.01 mV on ``VDD`` and 0.92 mV on
``VSS`` at 30.4 mW, typical corner, at both levels) was computed with the supply applied at
all 25 TopMetal1 pins of each rail. It holds only when the chip feeds every
strap. The chip's own drop down to the straps adds to the block's, so the
chip's budget for the supply must hold both.

The LEF obstructs TopMetal1 everywhere but along the straps, with 3 um of
clearance on each side, which is also the kit's least space from TopMetal1
fill to TopMetal1. The chip's TopMetal2 spacing rules, including the kit's
wide-line rule TM2.bR, are the chip's to keep over the block.

Clock
=====

``clk`` is the block's only clock: 8.333 ns (120 MHz) in functional mode and
40 ns (25 MHz) during scan shift. The chip's clock tree drives the pin, and
the block's own tree runs from there to every register and macro. The port
budgets count from the clock at a register near the mean arrival of the
block's registers, so the chip should treat the ``clk`` pin as a clock sink
with the insertion delay below and balance its own launching and capturing
registers to it. The Liberty models carry the same delay as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

The table gives the clock arrival at the registers, measured from an ideal
edge at the ``clk`` pin with the extracted parasitics and the 5% derate
(early and late), by ``scripts/port_timing.tcl``. Mean and skew are taken over
each register's midpoint between its early and late arrival. The port
registers are those that capture a west input (``scan_en`` aside, since it
reaches every scan flop) or launch an east or north output.

========================  ======  =====  ========  ======  =====  =====
Registers                 Corner  Count  Earliest  Latest  Mean   Skew
========================  ======  =====  ========  ======  =====  =====
All registers and macros  slow    3116   1.555     2.211   1.885  0.424
West input registers      slow    72     1.696     2.158   1.949  0.231
East output registers     slow    70     1.582     2.077   1.937  0.276
North output registers    slow    15     1.861     2.160   2.016  0.069
Model's clock tree arcs   slow           1.618     2.160
All registers and macros  fast    3116   0.664     0.937   0.811  0.169
West input registers      fast    72     0.720     0.929   0.847  0.102
East output registers     fast    70     0.675     0.902   0.840  0.126
North output registers    fast    15     0.803     0.933   0.870  0.022
Model's clock tree arcs   fast           0.695     0.928
========================  ======  =====  ========  ======  =====  =====

All times are in ns. The ``clk`` pin presents 138 fF at the slow corner and
121 fF at the fast corner (the models' pin capacitance), most of it the wire
from the west edge to the tree's first buffers in the core.

Reset
=====

``rst_n`` is active low and must be synchronous to ``clk``. It is sampled into
a two-flop pipeline, whose first flop is one of the west input registers
above, and its setup and hold at the ``clk`` pin are in the port timing tables
below. It must be held low for at least three rising edges, and the block
ignores input words until the third cycle after ``rst_n`` is sampled high. A
reset is needed after power-up and after every scan shift. The macros keep
their contents through a reset.

At the levels ``kaweah_rbn``, ``kaweah_rbn_eco1`` and ``kaweah_rbn_125mhz``,
``bp_sample`` loads the lanes' output in every cycle, and the lane datapath has
no reset. In a four-state simulation from unknown values, ``bp_sample`` is
therefore unknown from the end of the reset until the first valid sample. At
``kaweah_rbn_lp`` it loads only with a valid sample and holds 0 until then.

Port budgets
============

The chip must meet these budgets, which are the block's constraints in
``constraints/``. Delays are in ns from the clock edge at a block register
near the mean arrival (the ``-reference_pin`` of the hand-off SDC).

=========================  ===============  ===============
Item                       ``func``         ``shift``
=========================  ===============  ===============
Clock period               8.333            40.0
Input delay, max / min     3.3 / 0.0        16.0 / 0.0
Output delay, max / min    3.8 / 0.0        16.0 / 0.0
Uncertainty, setup / hold  0.25 / 0.05      0.25 / 0.05
Derate, early / late       0.95 / 1.05      0.95 / 1.05
``scan_en``                held at 0        free
=========================  ===============  ===============

The constraints drive ``clk`` through ``sg13g2_buf_8`` and every other input
through ``sg13g2_buf_2``, and load ``bp_*`` with 40 fF and the other outputs
with 10 fF.

In functional mode the view-fetch unit may take up to 3.3 ns from its clock
edge to the west pins, and the backprojector's paths from the east pins to
its registers get 3.8 ns, its setup included. Both count from the clock at
the block's mean register arrival, so the chip's clock to those neighbours
must be balanced to the insertion delay given under Clock. The status
outputs have the same 3.8 ns.

Timing models
=============

The Liberty models ``kaweah_rbn_slow.lib`` and ``kaweah_rbn_fast.lib`` are
written by OpenSTA's ``write_timing_model`` from the routed block with its
extracted parasitics, one corner per session. They hold setup and hold arcs
from ``clk`` for every input, a clock-to-output arc for every output (a table
over the output load), and the clock tree's insertion delay. They are made
from the functional constraints without the driving cell on ``clk``, which
would otherwise be counted into every arc, and with ``scan_en`` free, so
that one model holds the arcs of both modes. The tool leaves out the port
delays, the loads and the derates.

The tables compare the models with the block's own timing of the same ports,
read by ``scripts/port_timing.tcl`` in OpenROAD on the database with the
views' SPEF. The block is timed from an ideal edge at ``clk`` with no
uncertainty, once without the derate (as the model is made) and once with
the 5% derate that the block is signed off with. Each row gives the worst
port of the interface, in ns at the ``clk`` pin.

=================  ======  ===========  ===========  =============  ==========  ==========  ============
Ports              Corner  Setup model  Setup block  Setup derated  Hold model  Hold block  Hold derated
=================  ======  ===========  ===========  =============  ==========  ==========  ============
``vf_data[63:0]``  slow    -0.337       -0.337       -0.184         1.182       1.182       1.306
``vf_data[63:0]``  fast    -0.222       -0.222       -0.158         0.580       0.580       0.633
``vf_valid``       slow    0.585        0.585        0.788          0.657       0.657       0.810
``vf_valid``       fast    0.091        0.091        0.172          0.348       0.347       0.412
``vf_tag``         slow    0.208        0.208        0.392          0.719       0.719       0.874
``vf_tag``         fast    -0.053       -0.053       0.021          0.362       0.361       0.426
``rst_n``          slow    0.578        0.578        0.781          0.890       0.889       1.028
``rst_n``          fast    0.090        0.090        0.172          0.414       0.414       0.474
``scan_en``        slow    2.602        2.602        2.771          1.028       1.028       1.152
``scan_en``        fast    1.022        1.022        1.093          0.539       0.539       0.591
``scan_in[7:0]``   slow    -0.617       -0.617       -0.487         1.012       1.012       1.148
``scan_in[7:0]``   fast    -0.284       -0.284       -0.229         0.468       0.468       0.527
=================  ======  ===========  ===========  =============  ==========  ==========  ============

The outputs are compared at the SDC's load. The model holds one delay for
each edge, taken from the latest path, so its maximum and minimum are over
the rising and falling edge and the ports of the interface.

======================  ======  ====  =========  =========  =========  =========  ===========  ===========
Ports                   Corner  Load  Model max  Model min  Block max  Block min  Derated max  Derated min
======================  ======  ====  =========  =========  =========  =========  ===========  ===========
``bp_sample[63:0]``     slow    40    2.718      2.513      2.670      2.433      2.804        2.312
``bp_sample[63:0]``     fast    40    1.153      1.085      1.132      1.042      1.189        0.990
``bp_valid``            slow    40    2.644      2.597      2.604      2.523      2.734        2.397
``bp_valid``            fast    40    1.127      1.108      1.109      1.068      1.164        1.014
``bp_first``            slow    40    2.636      2.588      2.594      2.513      2.724        2.387
``bp_first``            fast    40    1.125      1.106      1.106      1.065      1.161        1.012
``scan_out[7:0]``       slow    10    2.937      2.337      2.935      2.277      3.082        2.163
``scan_out[7:0]``       fast    10    1.220      0.990      1.218      0.953      1.279        0.905
``st_error[5:0]``       slow    10    4.229      3.277      4.214      3.227      4.425        3.065
``st_error[5:0]``       fast    10    1.663      1.329      1.658      1.299      1.741        1.234
``st_ring_count[8:0]``  slow    10    3.360      3.107      3.349      3.038      3.516        2.886
``st_ring_count[8:0]``  fast    10    1.423      1.321      1.418      1.289      1.489        1.224
======================  ======  ====  =========  =========  =========  =========  ===========  ===========

In runs route-11 and route-13 the input arcs equal the block's own timing without the
derate to within 1 ps, and the output arcs lie up to 0.05 ns above the
block's latest path, so they are safe for setup. Two things are missing from
the models, and the chip must cover them:

* The derate. The block is signed off with 5% on-chip variation, which moves
  its own figures beyond the model's by the first three columns below.
* The earliest output path. A hold check at the chip's registers behind the
  east and north outputs sees the model's delay, which comes from the latest
  path. The last column gives how much sooner the block's earliest output
  can be, derate included.

======  ===========  ==========  =============  ===============
Corner  Input setup  Input hold  Output latest  Output earliest
======  ===========  ==========  =============  ===============
slow    0.203        0.154       0.196          0.221
fast    0.081        0.065       0.077          0.097
======  ===========  ==========  =============  ===============

The chip either adds these margins (in ns, worst interface) to its checks
against the model or derates the model's arcs by at least as much. The
models are scalar in input slew, so the setup and hold figures hold for the
slew of the SDC's ``sg13g2_buf_2`` driver through the pin's wire. The models
give no maximum capacitance or transition on their pins.

Scan
====

Every flop of the block is on one of eight chains, stitched by placement, so
the final netlist and not the RTL holds them. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. With ``scan_en`` high, the clock gates pass
the clock and the macros are disabled. Shift runs at up to 25 MHz, and the
``shift`` mode's budgets above apply to every port during shift. A functional
reset must follow every shift.

=====  ==============  ===============  =====
Chain  Input           Output           Flops
=====  ==============  ===============  =====
0      ``scan_in[0]``  ``scan_out[0]``  385
1      ``scan_in[1]``  ``scan_out[1]``  385
2      ``scan_in[2]``  ``scan_out[2]``  386
3      ``scan_in[3]``  ``scan_out[3]``  385
4      ``scan_in[4]``  ``scan_out[4]``  385
5      ``scan_in[5]``  ``scan_out[5]``  386
6      ``scan_in[6]``  ``scan_out[6]``  385
7      ``scan_in[7]``  ``scan_out[7]``  386
All                                     3083
=====  ==============  ===============  =====

``scan_en`` must be held at 0 in functional mode, and ``scan_in`` can be tied
to 0 when the chains are not used.

Corners
=======

Setup is judged at the slow corner (1.08 V, 125 C) and hold at the fast
corner (1.32 V, -40 C) as well as the slow one. The kit ships the SRAM
macros' fast Liberty at -55 C only, so that view stands in for -40 C in the
fast SPEF's timing, the fast model and every hold figure at the fast corner.
The hand-off SPEF is extracted as in sign-off: with the kit's nominal
OpenRCX rules, the via resistances of the kit's technology LEF (Cont 22 ohm,
Via1 to Via4 20 ohm, TopVia1 4 ohm and TopVia2 2.2 ohm) and capacitance
scaled by 1.12 at slow and 0.88 at fast. The scale stands in the
``*C_UNIT`` line, and the models and the figures above were made from the
same SPEF.

GDS and fill
============

The hand-off GDS ``kaweah_rbn.gds`` is a byte-for-byte copy of
``build/eco1/pnr/2_final.gds``, the ECO level's GDS that passed the kit's
DRC (without the density rules) and LVS at sign-off in runs route-11 and
route-13. It holds no fill on any layer. ``make check-views`` compares the
SHA-256 sums of the two files and fails when they differ, so a stale or
edited copy cannot be handed off in place of the file that sign-off reads
(``files.gds`` in ``signoff/kaweah_rbn_eco1.toml``). ``make manifest``
(``scripts/handoff_manifest.py``) goes further: it holds each level's
handed-off GDS to the SHA-256 that sign-off recorded in its report for the
GDS it judged, in the record run and in the ``--release`` run, and lists the
sums of every hand-off view in ``build/manifest.txt``. So a GDS rebuilt
after sign-off and copied again fails it. ``make manifest-bad`` gives it the
ECO level's views with the base's GDS, which it must fail. Release 1.3's
manifest is ``runs/manifest-1.3.txt``.

Fill is the chip's. The kit's density rules are judged on the die, as a
global minimum and maximum over the whole chip and as limits in every 800 um
window. The chip's fill step runs on the whole die and fills the block's
area as well: the LEF obstructions on Metal1 to Metal5 keep the chip's
router out of the block, but a fill step works on the GDS and does not read
them. Fill drawn by the block would only duplicate the chip's fill over the
same area, and the block's GDS would no longer be the one that DRC and LVS
passed. The block also cannot meet the rules on its own area. After a trial
fill with the kit's fill procedures, Activ and every signal layer stay under
the global minimum of 35%, and Metal2 reaches only 22.4% in its lowest
window against 25%.

For planning the chip's fill, ``make density-trial`` (a step of
``make integration-figures``) fills the hand-off GDS with the kit's fill
procedures into ``build/pnr/views/trial/kaweah_rbn_trial_fill.gds`` and
measures it with ``scripts/gds_density.py`` into ``density.txt``. The trial
fills the die less a 3 um margin, puts no Activ, GatPoly or Metal1 to Metal4
fill over the SRAM macros (which carry their own density), and draws nothing
on TopMetal2. On route-13's GDS the fill and the measurement took 39 minutes on one thread, beside
sign-off's release runs. Its GDS is not a view and has not been through DRC.

The table gives each layer's density over the block's die, as drawn and
after the trial fill, and the lowest and highest density after the trial
fill in 800 um windows stepped by 400 um and cut at the die edge. The
figures are from run route-13, and equal route-11's. The limits are those of the SG13G2
Layout Rules (sections 5.6, 5.9, 5.16 to 5.18 and 5.22), which give no
window limit for GatPoly or TopMetal1.

=========  =====  ===========  ===========  =============  ==============  ===========
Layer      Drawn  Filled       Global rule  Lowest window  Highest window  Window rule
=========  =====  ===========  ===========  =============  ==============  ===========
Activ      30.8%  34.0%        35 to 55%    32.4%          35.7%           25 to 65%
GatPoly    20.7%  22.7%        15% min.     21.3%          24.2%           none
Metal1     26.3%  30.1%        35 to 60%    28.5%          34.1%           25 to 75%
Metal2     17.0%  27.6%        35 to 60%    22.4%          35.7%           25 to 75%
Metal3     20.1%  28.9%        35 to 60%    25.4%          35.6%           25 to 75%
Metal4     19.4%  29.8%        35 to 60%    25.1%          39.2%           25 to 75%
Metal5     11.2%  28.1%        35 to 60%    25.3%          31.9%           25 to 75%
TopMetal1  5.5%   32.3%        25 to 70%    31.8%          33.1%           none
=========  =====  ===========  ===========  =============  ==============  ===========

Every maximum is met. The global minimum is missed on Activ and Metal1 to
Metal5, and the window minimum on Metal2, so the chip's density check must
count the block as it is and the chip's own area must make up the global
figures. The block draws nothing on TopMetal2, whose density is the chip's
alone.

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
  view. Keep at most 256 entries committed and not yet used. For a ``RING_B``
  in the cycle right after a ``SYNC``, the entries that the ``SYNC`` discards
  still count as held.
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

125 MHz speed grade
===================

The grade ``kaweah_rbn_125mhz`` is the same block closed at 8.0 ns, with
ECO 1 in its RTL. It drops into the base's place: the outline, every pin
(name, layer, shape and place), the supply straps and the macros are the
base's, which ``scripts/check_lef_dropin.py`` shows on the two LEF files
(``make g125-checks``). Its views come from its own final database
(``build/g125/pnr/7_eco.odb``) and lie in ``build/g125/pnr/views``, under
the same names as the base's. Its pin table (``pins.txt``) is the base's,
line for line. The base's and the ECO level's views are in
``build/pnr/views``. The chip takes one or the other set, never a mix, and
runs the grade's clock at 8.0 ns with the same port budgets in ns.

The grade's tree comes from the same script as the base's, with the same
mean insertion delay within 13 ps at the slow corner and 15 ps at the fast
one, and a narrower spread, so the chip's clock balance holds. The figures
below come from ``make g125-figures`` on the signed-off grade of run
route-13, and equal run grade-4's line for line. On route-12's grade, before
the ECO's slew repair, they were the same but for one latest arrival, 1 ps
earlier.

========================  ======  =====  ========  ======  =====  =====
Registers                 Corner  Count  Earliest  Latest  Mean   Skew
========================  ======  =====  ========  ======  =====  =====
All registers and macros  slow    3116   1.643     2.144   1.868  0.267
West input registers      slow    71     1.690     2.006   1.835  0.084
East output registers     slow    69     1.688     2.021   1.812  0.109
North output registers    slow    15     1.730     2.011   1.854  0.064
Model's clock tree arcs   slow           1.729     2.061
All registers and macros  fast    3116   0.709     0.926   0.813  0.113
West input registers      fast    71     0.734     0.868   0.802  0.025
East output registers     fast    69     0.735     0.888   0.790  0.049
North output registers    fast    15     0.747     0.870   0.803  0.023
Model's clock tree arcs   fast           0.746     0.889
========================  ======  =====  ========  ======  =====  =====

The grade's port timing at the ``clk`` pin, from its models and its block
timing, worst port of each interface (ns; the columns are as under Port
timing for the base):

=================  ======  ===========  =============  ==========  ============
Inputs             Corner  Setup model  Setup derated  Hold model  Hold derated
=================  ======  ===========  =============  ==========  ============
``vf_data[63:0]``  slow    -0.331       -0.187         1.322       1.430
``vf_data[63:0]``  fast    -0.209       -0.148         0.601       0.648
``vf_valid``       slow    0.086        0.247          1.264       1.375
``vf_tag``         slow    -0.147       0.002          1.247       1.359
``rst_n``          slow    0.672        0.863          0.810       0.942
=================  ======  ===========  =============  ==========  ============

======================  ======  ====  =========  =========  ===========  ===========
Outputs                 Corner  Load  Model max  Model min  Derated max  Derated min
======================  ======  ====  =========  =========  ===========  ===========
``bp_sample[63:0]``     slow    40    2.617      2.368      2.697        2.177
``bp_sample[63:0]``     fast    40    1.110      1.025      1.144        0.936
``st_error[5:0]``       slow    10    3.939      3.324      4.121        3.110
``st_ring_count[8:0]``  slow    10    4.414      2.945      4.619        2.735
======================  ======  ====  =========  =========  ===========  ===========

With the 3.3 ns input budget and the 3.8 ns output budget at 8.0 ns, the
worst input has 1.55 ns of setup slack and the worst output, a north status
pin, 1.35 ns (make path-classes on the grade).

Low-power revision
==================

The level ``kaweah_rbn_lp`` is the block at 120 MHz with the power patch
(doc/spec.rst, Low-power revision). It drops into the base's place like
the grade: the outline, every pin, the supply straps and the macros are the
base's, which ``scripts/check_lef_dropin.py`` shows on the two LEF files and
the two sets of models (``make lp-checks``). Its views come from its own
final database (``build/lp/pnr/7_eco.odb``) and lie in
``build/lp/pnr/views``, under the same names as the base's. The ports, their
budgets and every valid output sample are the ECO level's. ``bp_sample``
holds its last sample while ``bp_valid`` is low, which the backprojector
must not read (What the backprojector sees).

The level's tree comes from the base's script with its own two settings.
Its mean insertion delay in the models is 0.070 ns later than the base's at
the slow corner and 0.024 ns later at the fast one, and its spread is
narrower (0.513 against 0.542 ns, 0.201 against 0.233 ns), inside the
drop-in tolerances of 0.1 and 0.05 ns. The figures below come from
``make lp-figures`` on run lp-2's database (runs/power-1.rst). On run
route-14's database, the level's release 1.4 build, ``make lp-figures`` gave
the same tables line for line but for the header lines, which name the
database's time and the commit (runs/route-14.rst).

========================  ======  =====  ========  ======  =====  =====
Registers                 Corner  Count  Earliest  Latest  Mean   Skew
========================  ======  =====  ========  ======  =====  =====
All registers and macros  slow    3116   1.616     2.325   1.902  0.475
West input registers      slow    72     1.781     2.146   1.912  0.135
East output registers     slow    71     1.678     1.984   1.808  0.091
North output registers    slow    15     1.775     2.045   1.911  0.050
Model's clock tree arcs   slow           1.701     2.214
All registers and macros  fast    3116   0.693     0.978   0.804  0.178
West input registers      fast    72     0.757     0.899   0.813  0.039
East output registers     fast    71     0.712     0.848   0.770  0.039
North output registers    fast    15     0.749     0.869   0.812  0.021
Model's clock tree arcs   fast           0.730     0.931
========================  ======  =====  ========  ======  =====  =====

The level's port timing at the ``clk`` pin, worst port of each interface
(ns; the columns are as under Port timing for the base):

=================  ======  ===========  =============  ==========  ============
Inputs             Corner  Setup model  Setup derated  Hold model  Hold derated
=================  ======  ===========  =============  ==========  ============
``vf_data[63:0]``  slow    -0.266       -0.111         0.836       0.975
``vf_data[63:0]``  fast    -0.178       -0.114         0.374       0.432
``vf_valid``       slow    0.252        0.430          0.708       0.852
``vf_tag``         slow    -0.564       -0.426         1.280       1.396
``rst_n``          slow    0.279        0.459          0.828       0.965
=================  ======  ===========  =============  ==========  ============

======================  ======  ====  =========  =========  ===========  ===========
Outputs                 Corner  Load  Model max  Model min  Derated max  Derated min
======================  ======  ====  =========  =========  ===========  ===========
``bp_sample[63:0]``     slow    40    2.536      2.366      2.632        2.174
``bp_sample[63:0]``     fast    40    1.067      1.006      1.105        0.916
``st_error[5:0]``       slow    10    3.758      3.311      3.932        3.100
``st_ring_count[8:0]``  slow    10    4.365      3.038      4.568        2.828
======================  ======  ====  =========  =========  ===========  ===========

The chains are stitched by the level's own placement (385 and 386 flops in
each of the eight), and its pin and supply tables equal the base's.

Hand-off views
==============

``make views`` writes every view to ``build/pnr/views`` from the ECO level's
database (``VIEW_DB``, ``build/eco1/pnr/1_eco1.odb``) and its GDS
(``VIEW_GDS``, ``build/eco1/pnr/2_final.gds``), and then runs
``make check-views`` on them. From release 1.2 on, the chip takes the ECO
level, which differs from the base only in the metal and via layers that join
eight spare gates to the flag logic. Its ports, pins, outline, clock tree and
base layers are the base's, which sign-off's ``frozen`` check shows. The
views of releases 1.0 and 1.1 came from the base's final database
(``build/pnr/7_eco.odb``). ``make check-views-bad`` runs the same checks
on copies with one fault each (a TopMetal2 strap in the GDS, one Metal1
shape added to the GDS, the antenna values taken out of one LEF pin, an
unscaled SPEF, and the slow model given as the fast one) and passes only
when each check fails on its fault.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Checked by ``make check-views``
   * - GDS
     - ``kaweah_rbn.gds``
     - The same SHA-256 sum as ``VIEW_GDS``, one top cell ``kaweah_rbn``,
       every shape inside the die, and no shape of any datatype on TopVia2
       or TopMetal2 (``scripts/check_gds.py``)
   * - LEF
     - ``kaweah_rbn.lef``
     - A ``CLASS BLOCK`` macro of the die's size, a pin for every signal port
       of the database with its direction, on Metal1 to Metal5 and on the
       outline, ``VDD`` and ``VSS`` on TopMetal1 only, a partial metal area
       on each pin's own layer, a gate area on every input and a diffusion
       area on every output, obstructions on Metal1 to Metal5 and TopMetal1
       that leave open only the clearances around pins, nothing on TopMetal2,
       and read by OpenROAD with the kit's technology LEF
       (``scripts/check_views.py``)
   * - Liberty
     - ``kaweah_rbn_slow.lib``, ``kaweah_rbn_fast.lib``
     - Library name and voltage of the corner, a pin for every signal port,
       ``clk`` a clock with its tree's insertion delay, setup and hold on
       every input, an arc from ``clk`` to every output, every output faster
       at fast than at slow, ``VDD`` and ``VSS`` as supply pins, and read by
       OpenROAD. The port timing was compared with the block's (above).
   * - Netlist
     - ``kaweah_rbn.v``, ``kaweah_rbn_physical.v``
     - Every port declared. ``kaweah_rbn.v`` holds no fill, decap or antenna
       cell and links against the kit's cells and macros in OpenROAD.
       ``kaweah_rbn_physical.v`` holds them, with ``VDD`` and ``VSS``
       connected, for LVS and power.
   * - SPEF
     - ``kaweah_rbn_slow.spef``, ``kaweah_rbn_fast.spef``
     - ``*C_UNIT`` of 1.12 PF at slow and 0.88 PF at fast, the design's name,
       and the same nets at both corners
   * - SDC
     - ``kaweah_rbn_func.sdc``, ``kaweah_rbn_shift.sdc``
     - The mode's clock period. The constraints the models were made from,
       ``kaweah_rbn_model_slow.sdc`` and ``kaweah_rbn_model_fast.sdc``, have
       no driving cell on ``clk``.

The SDC files are the constraints of ``constraints/`` as OpenROAD writes them
back, with the reference register of the port delays named. They serve
timing of the block's own netlist and SPEF. ``kaweah_rbn.abstract.lef`` and
``kaweah_rbn.ports.txt`` are intermediate files of the LEF and are not
handed off.

In run route-13, ``make views`` ran from the ECO level's database beside its
sign-off. Every check of ``make check-views`` passed, the GDS check with this
line::

   pass  signed-off GDS: sha256 b645ab3cd3cab79a9d7d5c7d85c3b1ae51021e06e784c7d33600ce38799fe8df, the same as build/eco1/pnr/2_final.gds

The sum is that of the GDS that both sign-off runs of the ECO level judged
(``runs/manifest-1.3.txt``). Route-11's GDS had another sum
(``f9fd3a9f...``) though its records are the same: the GDS writer stamps
each file with the time it was written.

``make check-views-bad`` on the same views saw each check fail on its fault,
with these lines among others (the sums are shortened here)::

   FAIL  signed-off GDS: sha256 9c14ba82... of build/checks/bad/extra_shape.gds differs from b645ab3c... of build/eco1/pnr/2_final.gds
   FAIL  no TopMetal2: 1 shapes on layer 134, first 134/0 in kaweah_rbn at (100,20;105,1190)
   FAIL  lef gate area: vf_data[0]
   FAIL  spef slow capacitance unit: *C_UNIT 1 PF, 1.12 PF wanted
   FAIL  lib corners differ: bp_first, bp_valid, bp_sample[63] and 86 more

The GDS with the TopMetal2 strap also fails the identity check. Route-7's
filled view GDS and the trial-filled GDS failed it in the same way when the
check was first run.

What was not checked:

* The density rules. Sign-off's DRC leaves them out, and they can only be
  met on the chip. The trial-filled GDS was not run through DRC or LVS.
* ``make check-views`` compares the view GDS with the ECO level's GDS as it
  lies in the build; the sum that sign-off recorded is held by ``make
  manifest`` instead (see GDS and fill).
* The antenna values were not compared with a second tool, and the chip's
  router has not read them.
* The SPEF was made with sign-off's extraction settings but was not compared
  file to file with the SPEF that sign-off extracts itself.
* The models were checked against the block's own timing at the SDC's driver
  and loads only, not at other input slews or loads.
