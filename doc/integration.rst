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

Three levels of the block are handed to the chip, all with the same outline
and pins: the ECO level ``kaweah_rbn_eco1`` at 120 MHz, the 125 MHz grade
``kaweah_rbn_125mhz`` and the low-power level ``kaweah_rbn_lp``. Each carries
ECO 1 (padding packets) and ECO 2 (the ring prefetch,
``eco/ring_prefetch.patch``) in its RTL and is laid out by the base's scripts
on the base's outline, pins and macro places. These notes describe the ECO
level unless they name another.

Unless the text names another source, every figure below comes from
``make views integration-figures``, which writes its tables to
``build/pnr/views`` (``pins.txt``, ``clock.txt``, ``port_timing.txt``,
``chains.txt`` and ``density.txt``). The figures are from run route-19
(release 1.7), made from the ECO level's final database
(``build/eco1/pnr/7_eco.odb``). The hand-off GDS is
``build/eco1/pnr/8_final.gds``, streamed from that database, without fill
(see GDS and fill). The pin and supply tables are the base's, while the
clock tree, the scan chains and the port timing are the ECO level's own.
When the final database changes, the tables are made again and copied here
as they stand.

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
strap of a rail crosses a TopMetal1 strap of the same rail. Sign-off computes
the block's static IR drop with the supply applied at all 25 TopMetal1 pins of
each rail, at the typical corner with the power of the sustained workload.
Run route-19 gave these drops:

=====================  ==========  ========  ========
Level                  Power (mW)  VDD (mV)  VSS (mV)
=====================  ==========  ========  ========
``kaweah_rbn_eco1``    30.53       1.13      1.22
``kaweah_rbn_125mhz``  31.86       0.95      0.97
``kaweah_rbn_lp``      24.95       1.24      0.96
=====================  ==========  ========  ========

The figures hold only when the chip feeds every strap. The chip's own drop
down to the straps adds to the block's, so the chip's budget for the supply
must hold both.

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
All registers and macros  slow    3118   1.585     2.153   1.820  0.330
West input registers      slow    71     1.643     2.050   1.887  0.181
East output registers     slow    70     1.629     1.996   1.844  0.136
North output registers    slow    15     1.728     2.011   1.878  0.066
Model's clock tree arcs   slow           1.637     2.082
All registers and macros  fast    3118   0.655     0.939   0.772  0.173
West input registers      fast    71     0.694     0.859   0.793  0.061
East output registers     fast    70     0.690     0.871   0.779  0.069
North output registers    fast    15     0.723     0.851   0.790  0.030
Model's clock tree arcs   fast           0.684     0.898
========================  ======  =====  ========  ======  =====  =====

All times are in ns. The ``clk`` pin presents 30 fF at the slow corner and
27 fF at the fast corner (the models' pin capacitance): the wire from the
west edge to the tree's first buffer, a root buffer in the core, and that
buffer's input. The grade's pin presents 29 and 24 fF. The low-power level,
which has no root buffer, presents 170 and 140 fF, most of it the wire to
the tree's first buffers.

Insertion delay of the levels
=============================

The three levels share their pins but each has its own clock tree, so the
chip's clock balance holds for every level only if each level's insertion
delay stays near the one the chip was balanced to. The reference is the
tree of release 1.4 (doc/spec.rst, Insertion delay): its models' four
clock-tree arcs average 1.880 ns at the slow corner and 0.804 ns at the fast
corner, with a spread (latest less earliest arc) of 0.542 and 0.234 ns.
``scripts/check_lef_dropin.py`` holds the mean of each level's four arcs to
the reference's within 0.1 ns at the slow corner and 0.05 ns at the fast
corner, and lets the spread be narrower but not wider by more than the same
tolerance. ``make eco1-checks``, ``make g125-checks`` and ``make lp-checks``
run it on the ECO level, the grade and the low-power level, and ``make
eco1-checks-bad``, ``g125-checks-bad`` and ``lp-checks-bad`` see it fail on
a copy of each level's model with its arcs moved. Each tree is brought to
the reference by buffers between ``clk`` and the tree's root, which the ECO
stage sizes on the extraction of the routed wires. In run route-19 the
check gave these figures (ns):

=====================  =========  =========  ===========  ===========  ================  ======
Models                 Slow mean  Fast mean  Slow spread  Fast spread  Mean against ref  Result
=====================  =========  =========  ===========  ===========  ================  ======
``kaweah_rbn_eco1``    1.859      0.791      0.446        0.214        -0.021 / -0.012   pass
``kaweah_rbn_125mhz``  1.848      0.789      0.493        0.216        -0.032 / -0.015   pass
``kaweah_rbn_lp``      1.876      0.811      0.433        0.187        -0.004 / +0.007   pass
Reference              1.880      0.804      0.542        0.234
=====================  =========  =========  ===========  ===========  ================  ======

All three levels can take one another's place without a change to the
chip's clock, and each keeps the balance of a chip built for release 1.4.
The ECO level's and the grade's trees reach the reference through one and
two root buffers that the ECO stage sized; the low-power level's tree, built
with 100 um between buffers, lies at the reference without one. A chip that
was balanced to release 1.5's ECO level, whose tree arrived 0.205 ns later
at the slow corner, must take the insertion delay from the new models.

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
``vf_data[63:0]``  slow    -0.166       -0.166       -0.004         1.353       1.353       1.467
``vf_data[63:0]``  fast    -0.132       -0.132       -0.067         0.585       0.585       0.632
``vf_valid``       slow    -0.121       -0.121       0.029          1.077       1.077       1.196
``vf_valid``       fast    -0.165       -0.165       -0.105         0.504       0.504       0.553
``vf_tag``         slow    -0.497       -0.497       -0.364         1.173       1.173       1.286
``vf_tag``         fast    -0.306       -0.306       -0.253         0.528       0.528       0.575
``rst_n``          slow    0.455        0.455        0.635          0.872       0.872       1.008
``rst_n``          fast    0.086        0.086        0.158          0.371       0.371       0.428
``scan_en``        slow    2.928        2.929        3.223          0.431       0.431       0.581
``scan_en``        fast    0.969        0.969        1.082          0.294       0.294       0.353
``scan_in[7:0]``   slow    -0.580       -0.580       -0.453         0.908       0.908       1.043
``scan_in[7:0]``   fast    -0.266       -0.266       -0.212         0.397       0.397       0.453
=================  ======  ===========  ===========  =============  ==========  ==========  ============

The outputs are compared at the SDC's load. The model holds one delay for
each edge, taken from the latest path, so its maximum and minimum are over
the rising and falling edge and the ports of the interface.

======================  ======  ====  =========  =========  =========  =========  ===========  ===========
Ports                   Corner  Load  Model max  Model min  Block max  Block min  Derated max  Derated min
======================  ======  ====  =========  =========  =========  =========  ===========  ===========
``bp_sample[63:0]``     slow    40    2.673      2.405      2.626      2.328      2.757        2.212
``bp_sample[63:0]``     fast    40    1.107      1.017      1.086      0.977      1.141        0.928
``bp_valid``            slow    40    2.525      2.477      2.499      2.415      2.624        2.295
``bp_valid``            fast    40    1.061      1.041      1.047      1.005      1.100        0.955
``bp_first``            slow    40    2.454      2.415      2.414      2.341      2.535        2.224
``bp_first``            fast    40    1.036      1.020      1.018      0.980      1.069        0.931
``scan_out[7:0]``       slow    10    2.561      2.388      2.562      2.326      2.690        2.210
``scan_out[7:0]``       fast    10    1.087      1.003      1.084      0.966      1.138        0.917
``st_error[5:0]``       slow    10    3.860      3.091      3.846      3.038      4.039        2.887
``st_error[5:0]``       fast    10    1.489      1.231      1.484      1.200      1.558        1.140
``st_ring_count[8:0]``  slow    10    4.398      3.039      4.384      2.953      4.603        2.805
``st_ring_count[8:0]``  fast    10    1.687      1.270      1.682      1.223      1.766        1.162
======================  ======  ====  =========  =========  =========  =========  ===========  ===========

The input arcs equal the block's own timing without the derate to within
1 ps. The output arcs lie from 1 ps below (``scan_out`` at the slow corner)
to 0.05 ns above the block's latest path. Two things are missing from the
models, and the chip must cover them:

* The derate. The block is signed off with 5% on-chip variation, which moves
  its own figures beyond the model's by the first three columns below.
* The earliest output path. A hold check at the chip's registers behind the
  east and north outputs sees the model's delay, which comes from the latest
  path. The last column gives how much sooner the block's earliest output
  can be, derate included.

======  ===========  ==========  =============  ===============
Corner  Input setup  Input hold  Output latest  Output earliest
======  ===========  ==========  =============  ===============
slow    0.294        0.150       0.205          0.233
fast    0.112        0.059       0.078          0.108
======  ===========  ==========  =============  ===============

The chip either adds these margins (in ns, worst interface) to its checks
against the model or derates the model's arcs by at least as much. The
models are scalar in input slew, so the setup and hold figures hold for the
slew of the SDC's ``sg13g2_buf_2`` driver through the pin's wire. The models
give no maximum capacitance or transition on their pins.

Scan
====

Every flop of the block but the 27 spare flops is on one of eight chains,
stitched by placement, so the final netlist and not the RTL holds them. The
ECO level's placement writes its chains to ``build/eco1/pnr/scan_chains.txt``,
and the table gives their lengths. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. With ``scan_en`` high, the clock gates pass the clock and the
macros are disabled. Shift runs at up to 25 MHz, and the ``shift`` mode's
budgets above apply to every port during shift. A functional reset must
follow every shift.

=====  ==============  ===============  =====
Chain  Input           Output           Flops
=====  ==============  ===============  =====
0      ``scan_in[0]``  ``scan_out[0]``  385
1      ``scan_in[1]``  ``scan_out[1]``  386
2      ``scan_in[2]``  ``scan_out[2]``  385
3      ``scan_in[3]``  ``scan_out[3]``  386
4      ``scan_in[4]``  ``scan_out[4]``  386
5      ``scan_in[5]``  ``scan_out[5]``  385
6      ``scan_in[6]``  ``scan_out[6]``  386
7      ``scan_in[7]``  ``scan_out[7]``  386
All                                     3085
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
``build/eco1/pnr/8_final.gds``, the ECO level's GDS that passed the kit's
DRC (without the density rules) and LVS at sign-off in run route-19. It
holds no fill on any layer. ``make check-views`` compares the SHA-256 sums of
the two files and fails when they differ, so a stale or edited copy cannot be
handed off in place of the file that sign-off reads (``files.gds`` in
``signoff/kaweah_rbn_eco1.toml``). ``make manifest``
(``scripts/handoff_manifest.py``) goes further. It holds each level's
handed-off GDS to the SHA-256 that sign-off recorded in its report for the
GDS it judged, in the record run and, under ``make release``, in the
``--release`` run as well, and it lists the sums of every hand-off view in
``build/manifest.txt``. A GDS rebuilt after sign-off and copied again
therefore fails it. ``make manifest-bad`` gives it the ECO level's views with
the base's GDS, which it must fail. In run route-19 ``make manifest-bad``
failed as it must, and ``make manifest`` passed::

   PASS  manifest: 4 levels, each handed-off GDS is the judged one (build/manifest.txt)

It held the GDS of each of the three handed-off levels to the sum that
sign-off recorded, and wrote the sums of their views to
``build/manifest.txt`` (runs/manifest-1.6.txt).

Fill is the chip's. The kit's density rules are judged on the die, as a
global minimum and maximum over the whole chip and as limits in every 800 um
window. The chip's fill step runs on the whole die and fills the block's
area as well: the LEF obstructions on Metal1 to Metal5 keep the chip's
router out of the block, but a fill step works on the GDS and does not read
them. Fill drawn by the block would only duplicate the chip's fill over the
same area, and the block's GDS would no longer be the one that DRC and LVS
passed. The block also cannot meet the rules on its own area, even after a
trial fill with the kit's fill procedures (below).

For planning the chip's fill, ``make density-trial`` (a step of
``make integration-figures``) fills the hand-off GDS with the kit's fill
procedures into ``build/pnr/views/trial/kaweah_rbn_trial_fill.gds`` and
measures it with ``scripts/gds_density.py`` into ``density.txt``. The trial
fills the die less a 3 um margin, puts no Activ, GatPoly or Metal1 to Metal4
fill over the SRAM macros (which carry their own density), and draws nothing
on TopMetal2. On route-19's GDS the fill and the measurement took 16 minutes
beside other runs, the fill on one thread. The filled GDS is not a view and
has not been through DRC.

The table gives each layer's density over the block's die, as drawn and
after the trial fill, and the lowest and highest density after the trial
fill in 800 um windows stepped by 400 um and cut at the die edge. The
figures are from run route-19. The limits are those of the SG13G2 Layout
Rules (sections 5.6, 5.9, 5.16 to 5.18 and 5.22), which give no window limit
for GatPoly or TopMetal1.

=========  =====  ===========  ===========  =============  ==============  ===========
Layer      Drawn  Filled       Global rule  Lowest window  Highest window  Window rule
=========  =====  ===========  ===========  =============  ==============  ===========
Activ      30.8%  34.0%        35 to 55%    32.4%          35.6%           25 to 65%
GatPoly    20.7%  22.7%        15% min.     21.5%          24.2%           none
Metal1     26.3%  30.1%        35 to 60%    28.7%          34.1%           25 to 75%
Metal2     16.9%  27.5%        35 to 60%    22.6%          35.5%           25 to 75%
Metal3     20.0%  29.1%        35 to 60%    25.6%          35.8%           25 to 75%
Metal4     19.2%  29.6%        35 to 60%    24.7%          39.3%           25 to 75%
Metal5     11.3%  28.1%        35 to 60%    25.4%          31.8%           25 to 75%
TopMetal1  5.5%   32.3%        25 to 70%    31.8%          33.1%           none
=========  =====  ===========  ===========  =============  ==============  ===========

Every maximum is met. The global minimum is missed on Activ and Metal1 to
Metal5, and the window minimum on Metal2 (22.6%) and Metal4 (24.7%).
The chip's density check must therefore count the block as it is, and the
chip's own area must make up the global figures. The block draws nothing on
TopMetal2, whose density is the chip's alone.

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
ECO 1 and ECO 2 in its RTL. It drops into the ECO level's place. The outline
and every pin (name, layer, shape and place), the supply straps among them,
are the ECO level's, which ``scripts/check_lef_dropin.py`` shows on the two
LEF files (``make g125-checks``), and the macros are placed as in the base.
Its pin table (``pins.txt``) equals the ECO level's line for line but for the
header. Its views come from its own final database
(``build/g125/pnr/7_eco.odb``) and lie in ``build/g125/pnr/views``, under the
same names as the ECO level's views in ``build/pnr/views``. The chip takes
one set or the other, never a mix, and runs the grade's clock at 8.0 ns with
the same port budgets in ns.

The grade's tree comes from the same script as the ECO level's, and its
insertion delay is held to the same reference (Insertion delay of the
levels). The figures below come from ``make g125-figures`` on the
signed-off grade of run route-19.

========================  ======  =====  ========  ======  =====  =====
Registers                 Corner  Count  Earliest  Latest  Mean   Skew
========================  ======  =====  ========  ======  =====  =====
All registers and macros  slow    3118   1.551     2.190   1.879  0.394
West input registers      slow    71     1.747     2.099   1.948  0.116
East output registers     slow    71     1.704     2.018   1.849  0.079
North output registers    slow    15     1.788     2.077   1.949  0.060
Model's clock tree arcs   slow           1.592     2.085
All registers and macros  fast    3118   0.658     0.942   0.802  0.170
West input registers      fast    71     0.723     0.884   0.817  0.048
East output registers     fast    71     0.725     0.869   0.783  0.035
North output registers    fast    15     0.743     0.868   0.812  0.023
Model's clock tree arcs   fast           0.682     0.898
========================  ======  =====  ========  ======  =====  =====

The grade's port timing at the ``clk`` pin, from its models and its block
timing, worst port of each interface (ns, with the columns as under Timing
models):

=================  ======  ===========  ===========  =============  ==========  ==========  ============
Ports              Corner  Setup model  Setup block  Setup derated  Hold model  Hold block  Hold derated
=================  ======  ===========  ===========  =============  ==========  ==========  ============
``vf_data[63:0]``  slow    -0.309       -0.309       -0.156         1.310       1.310       1.425
``vf_data[63:0]``  fast    -0.186       -0.186       -0.123         0.581       0.581       0.629
``vf_valid``       slow    0.030        0.030        0.195          1.325       1.325       1.444
``vf_valid``       fast    -0.117       -0.117       -0.052         0.584       0.584       0.633
``vf_tag``         slow    0.374        0.374        0.556          0.764       0.764       0.911
``vf_tag``         fast    0.035        0.035        0.106          0.347       0.347       0.408
``rst_n``          slow    0.707        0.707        0.906          0.826       0.826       0.968
``rst_n``          fast    0.164        0.164        0.242          0.364       0.364       0.423
``scan_en``        slow    2.343        2.343        2.624          0.729       0.729       0.915
``scan_en``        fast    0.869        0.869        0.984          0.414       0.414       0.483
``scan_in[7:0]``   slow    -0.658       -0.658       -0.522         0.993       0.993       1.130
``scan_in[7:0]``   fast    -0.295       -0.295       -0.240         0.434       0.434       0.492
=================  ======  ===========  ===========  =============  ==========  ==========  ============

======================  ======  ====  =========  =========  =========  =========  ===========  ===========
Ports                   Corner  Load  Model max  Model min  Block max  Block min  Derated max  Derated min
======================  ======  ====  =========  =========  =========  =========  ===========  ===========
``bp_sample[63:0]``     slow    40    2.614      2.419      2.572      2.336      2.701        2.219
``bp_sample[63:0]``     fast    40    1.092      1.020      1.074      0.978      1.128        0.929
``bp_valid``            slow    40    2.478      2.440      2.443      2.362      2.565        2.244
``bp_valid``            fast    40    1.047      1.031      1.030      0.989      1.082        0.939
``bp_first``            slow    40    2.506      2.464      2.471      2.386      2.595        2.267
``bp_first``            fast    40    1.055      1.038      1.038      0.995      1.090        0.946
``scan_out[7:0]``       slow    10    2.873      2.400      2.868      2.350      3.011        2.232
``scan_out[7:0]``       fast    10    1.198      1.010      1.195      0.980      1.255        0.931
``st_error[5:0]``       slow    10    4.021      3.273      4.007      3.216      4.207        3.055
``st_error[5:0]``       fast    10    1.543      1.290      1.538      1.258      1.615        1.195
``st_ring_count[8:0]``  slow    10    4.540      3.143      4.526      3.057      4.752        2.904
``st_ring_count[8:0]``  fast    10    1.741      1.316      1.735      1.267      1.822        1.204
======================  ======  ====  =========  =========  =========  =========  ===========  ===========

The derated block lies beyond the grade's models by these margins (ns,
worst interface), which the chip adds as for the ECO level:

======  ===========  ==========  =============  ===============
Corner  Input setup  Input hold  Output latest  Output earliest
======  ===========  ==========  =============  ===============
slow    0.281        0.186       0.212          0.239
fast    0.114        0.070       0.081          0.112
======  ===========  ==========  =============  ===============

With the 3.3 ns input budget and the 3.8 ns output budget at 8.0 ns, the
worst input has 1.60 ns of setup slack and the worst output, a north status
pin, 1.14 ns (``make path-classes`` on the grade in run route-19). Its chains come from its
own placement (``build/g125/pnr/scan_chains.txt``) and have the same lengths
as the ECO level's.

Low-power revision
==================

The level ``kaweah_rbn_lp`` is the block at 120 MHz with ECO 1, ECO 2 and
the power patch (doc/spec.rst, Low-power revision). Like the grade, its
outline and every pin, the supply straps among them, are the ECO level's,
which ``scripts/check_lef_dropin.py`` shows on the two LEF files (``make
lp-checks``), and its macros are placed as in the base. Its views come from
its own final database (``build/lp/pnr/7_eco.odb``) and lie in
``build/lp/pnr/views``, under the same names as the ECO level's. The ports,
their budgets and every valid output sample are the ECO level's.
``bp_sample`` holds its last sample while ``bp_valid`` is low, which the
backprojector must not read (What the backprojector sees).

The level's tree comes from the base's script with its own settings (drive
8 at the top of the tree and under each gate, 100 um between buffers, two
skew buffers in front of the wedge's products; ``flow/lp.mk``), and its
insertion delay is held to the same reference as the other levels'
(Insertion delay of the levels).
The figures below come from ``make lp-figures`` on run route-19's database.

========================  ======  =====  ========  ======  =====  =====
Registers                 Corner  Count  Earliest  Latest  Mean   Skew
========================  ======  =====  ========  ======  =====  =====
All registers and macros  slow    3118   1.578     2.190   1.843  0.388
West input registers      slow    71     1.704     2.087   1.952  0.162
East output registers     slow    72     1.597     2.134   1.914  0.314
North output registers    slow    15     1.823     2.086   1.945  0.039
Model's clock tree arcs   slow           1.661     2.094
All registers and macros  fast    3118   0.682     0.942   0.791  0.155
West input registers      fast    71     0.728     0.893   0.834  0.062
East output registers     fast    72     0.696     0.915   0.820  0.118
North output registers    fast    15     0.777     0.890   0.830  0.012
Model's clock tree arcs   fast           0.718     0.905
========================  ======  =====  ========  ======  =====  =====

The level's port timing at the ``clk`` pin, worst port of each interface
(ns, with the columns as under Timing models):

=================  ======  ===========  ===========  =============  ==========  ==========  ============
Ports              Corner  Setup model  Setup block  Setup derated  Hold model  Hold block  Hold derated
=================  ======  ===========  ===========  =============  ==========  ==========  ============
``vf_data[63:0]``  slow    -0.204       -0.204       -0.044         0.897       0.897       1.039
``vf_data[63:0]``  fast    -0.173       -0.173       -0.107         0.396       0.396       0.456
``vf_valid``       slow    -0.170       -0.170       -0.013         1.154       1.154       1.278
``vf_valid``       fast    -0.155       -0.155       -0.086         0.542       0.542       0.593
``vf_tag``         slow    0.154        0.154        0.339          0.716       0.716       0.861
``vf_tag``         fast    0.022        0.022        0.099          0.340       0.340       0.402
``rst_n``          slow    0.446        0.446        0.634          0.839       0.839       0.982
``rst_n``          fast    0.107        0.107        0.189          0.379       0.380       0.440
``scan_en``        slow    2.707        2.707        3.000          0.526       0.526       0.679
``scan_en``        fast    0.900        0.900        1.011          0.357       0.357       0.417
``scan_in[7:0]``   slow    -0.546       -0.546       -0.411         0.989       0.990       1.126
``scan_in[7:0]``   fast    -0.266       -0.266       -0.209         0.446       0.446       0.504
=================  ======  ===========  ===========  =============  ==========  ==========  ============

======================  ======  ====  =========  =========  =========  =========  ===========  ===========
Ports                   Corner  Load  Model max  Model min  Block max  Block min  Derated max  Derated min
======================  ======  ====  =========  =========  =========  =========  ===========  ===========
``bp_sample[63:0]``     slow    40    2.649      2.470      2.613      2.387      2.744        2.267
``bp_sample[63:0]``     fast    40    1.119      1.054      1.102      1.010      1.157        0.960
``bp_valid``            slow    40    2.573      2.532      2.533      2.464      2.660        2.341
``bp_valid``            fast    40    1.087      1.070      1.069      1.034      1.122        0.982
``bp_first``            slow    40    2.582      2.539      2.548      2.474      2.676        2.350
``bp_first``            fast    40    1.092      1.075      1.076      1.038      1.130        0.987
``scan_out[7:0]``       slow    10    3.513      2.410      3.511      2.357      3.687        2.239
``scan_out[7:0]``       fast    10    1.396      1.035      1.394      1.002      1.463        0.952
``st_error[5:0]``       slow    10    3.818      3.288      3.804      3.241      3.995        3.079
``st_error[5:0]``       fast    10    1.500      1.316      1.494      1.289      1.569        1.224
``st_ring_count[8:0]``  slow    10    4.379      3.388      4.365      3.326      4.583        3.160
``st_ring_count[8:0]``  fast    10    1.696      1.369      1.691      1.335      1.775        1.268
======================  ======  ====  =========  =========  =========  =========  ===========  ===========

The derated block lies beyond the level's models by these margins (ns,
worst interface):

======  ===========  ==========  =============  ===============
Corner  Input setup  Input hold  Output latest  Output earliest
======  ===========  ==========  =============  ===============
slow    0.292        0.153       0.205          0.227
fast    0.110        0.061       0.079          0.101
======  ===========  ==========  =============  ===============

The chains are stitched by the level's own placement
(``build/lp/pnr/scan_chains.txt``, 385 and 386 flops in each of the eight),
and its pin and supply tables equal the ECO level's.

Hand-off views
==============

``make views`` writes every view to ``build/pnr/views`` from the ECO level's
final database (``VIEW_DB``, ``build/eco1/pnr/7_eco.odb``) and its GDS
(``VIEW_GDS``, ``build/eco1/pnr/8_final.gds``), and then runs ``make
check-views`` on them. The ECO level is a layout of its own. The base's
scripts place and route it from the level's netlist, so its cells, wires,
clock tree and scan chains differ from the base's. Its ports, pins and
outline are the base's. Sign-off's frozen check holds its ports, pins, pin
order, outline and the TopVia1 to TopMetal2 supply layers to the base's
final database.
``make base-lef`` writes an abstract of the base's final database to
``build/pnr/base_views/kaweah_rbn.lef``, and ``make eco1-checks`` compares
the ECO level's LEF with it using ``scripts/check_lef_dropin.py``, and the
level's models' insertion delay with the reference (Insertion delay of the
levels). In run route-19 that check passed with the same size and
obstruction layers and all 168 pins with the base's direction, use and
shapes. The base's abstract is
not handed off.

``make check-views-bad`` runs the same checks on copies with one fault each
(a TopMetal2 strap in the GDS, one Metal1 shape added to the GDS, the antenna
values taken out of one LEF pin, an unscaled SPEF, and the slow model given
as the fast one) and passes only when each check fails on its fault.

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

In run route-19, ``make views`` ran from the ECO level's database beside its
sign-off. Every check of ``make check-views`` passed, the GDS check with this
line::

   pass  signed-off GDS: sha256 4955a2c3a67bfb59cfa491b6b073f1e6e47e7700b1b050ebc875fd7cc02ba6e9, the same as build/eco1/pnr/8_final.gds

The sum is that of the GDS that the ECO level's sign-off judged in the same
run, as its report records it and ``make manifest`` held it.

``make check-views-bad`` on the same views saw each check fail on its fault,
with these lines among others (the sums are shortened here)::

   FAIL  signed-off GDS: sha256 31663bfc... of build/checks/bad/extra_shape.gds differs from 4955a2c3... of build/eco1/pnr/8_final.gds
   FAIL  no TopMetal2: 1 shapes on layer 134, first 134/0 in kaweah_rbn at (100,20;105,1190)
   FAIL  lef gate area: vf_data[0]
   FAIL  spef slow capacitance unit: *C_UNIT 1 PF, 1.12 PF wanted
   FAIL  lib corners differ: bp_first, bp_valid, bp_sample[63] and 86 more

The GDS with the TopMetal2 strap also fails the identity check.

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
