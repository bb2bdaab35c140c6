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
``chains.txt`` and ``density.txt``). The figures are from run route-15
(release 1.5), made from the ECO level's final database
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
Run route-15 gave these drops:

=====================  ==========  ========  ========
Level                  Power (mW)  VDD (mV)  VSS (mV)
=====================  ==========  ========  ========
``kaweah_rbn_eco1``    30.99       1.03      1.15
``kaweah_rbn_125mhz``  32.77       0.94      1.14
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
All registers and macros  slow    3118   1.827     2.316   2.039  0.235
West input registers      slow    71     1.869     2.215   2.052  0.097
East output registers     slow    70     1.844     2.137   2.000  0.049
North output registers    slow    15     1.903     2.206   2.064  0.066
Model's clock tree arcs   slow           1.923     2.283
All registers and macros  fast    3118   0.785     1.022   0.893  0.117
West input registers      fast    71     0.816     0.963   0.891  0.031
East output registers     fast    70     0.792     0.947   0.874  0.038
North output registers    fast    15     0.822     0.962   0.894  0.030
Model's clock tree arcs   fast           0.827     0.985
========================  ======  =====  ========  ======  =====  =====

All times are in ns. The ``clk`` pin presents 176 fF at the slow corner and
152 fF at the fast corner (the models' pin capacitance), most of it the wire
from the west edge to the tree's first buffers in the core.

Insertion delay of the levels
=============================

The three levels share their pins but each has its own clock tree, so the
chip's clock balance holds for another level only if its insertion delay is
close to the ECO level's. ``scripts/check_lef_dropin.py`` holds the mean of
the clock-tree arcs in a level's Liberty models to the ECO level's, within
0.1 ns at the slow corner and 0.05 ns at the fast corner. The spread (latest
less earliest arc) may be narrower than the ECO level's but not wider by more
than the same tolerance. ``make g125-checks`` and ``make lp-checks`` run the
check. In run route-15 it gave these figures (ns):

=====================  =========  =========  ===========  ===========  ================  ======
Models                 Slow mean  Fast mean  Slow spread  Fast spread  Mean against ECO  Result
=====================  =========  =========  ===========  ===========  ================  ======
``kaweah_rbn_eco1``    2.085      0.905      0.360        0.159
``kaweah_rbn_125mhz``  2.033      0.888      0.372        0.173        -0.052 / -0.017   pass
``kaweah_rbn_lp``      1.876      0.811      0.433        0.187        -0.210 / -0.094   fail
``kaweah_rbn``         1.880      0.804      0.542        0.234        -0.205 / -0.101
=====================  =========  =========  ===========  ===========  ================  ======

The grade can take the ECO level's place without a change to the chip's
clock. The low-power level fails on the mean at both corners, so ``make
lp-checks`` fails. Its clock arrives about 0.21 ns earlier than the ECO
level's at the slow corner and 0.09 ns earlier at the fast corner, and a chip
that takes it in place of the ECO level must balance its clock to the
insertion delay in the low-power level's own Liberty models.

The base ``kaweah_rbn`` is not handed off. Its row comes from models that a
one-off run of ``flow/views.tcl`` wrote from the base's final database outside
make, and no make target repeats it. The base's clock tree is also the tree
of the ECO level of release 1.4, which changed only the base's metal. Against
it the ECO level's clock now arrives 0.205 ns later at the slow corner and
0.101 ns later at the fast corner, the grade's 0.153 and 0.084 ns later, and
the low-power level's within 7 ps. A chip that was balanced to the ECO level
of release 1.4 must therefore take the insertion delay from the new models.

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
``vf_data[63:0]``  slow    -0.323       -0.323       -0.156         1.404       1.404       1.524
``vf_data[63:0]``  fast    -0.230       -0.230       -0.161         0.651       0.651       0.703
``vf_valid``       slow    0.085        0.085        0.262          1.114       1.114       1.249
``vf_valid``       fast    -0.143       -0.143       -0.073         0.560       0.560       0.616
``vf_tag``         slow    -0.527       -0.527       -0.378         1.286       1.286       1.411
``vf_tag``         fast    -0.359       -0.359       -0.298         0.612       0.612       0.664
``rst_n``          slow    0.730        0.730        0.940          0.908       0.908       1.057
``rst_n``          fast    0.128        0.128        0.212          0.431       0.431       0.495
``scan_en``        slow    2.555        2.555        2.852          0.744       0.744       0.898
``scan_en``        fast    0.805        0.805        0.921          0.442       0.442       0.506
``scan_in[7:0]``   slow    -0.756       -0.756       -0.614         1.057       1.057       1.200
``scan_in[7:0]``   fast    -0.373       -0.373       -0.311         0.497       0.497       0.558
=================  ======  ===========  ===========  =============  ==========  ==========  ============

The outputs are compared at the SDC's load. The model holds one delay for
each edge, taken from the latest path, so its maximum and minimum are over
the rising and falling edge and the ports of the interface.

======================  ======  ====  =========  =========  =========  =========  ===========  ===========
Ports                   Corner  Load  Model max  Model min  Block max  Block min  Derated max  Derated min
======================  ======  ====  =========  =========  =========  =========  ===========  ===========
``bp_sample[63:0]``     slow    40    2.808      2.566      2.761      2.490      2.899        2.365
``bp_sample[63:0]``     fast    40    1.193      1.114      1.172      1.073      1.231        1.019
``bp_valid``            slow    40    2.668      2.623      2.643      2.560      2.775        2.432
``bp_valid``            fast    40    1.151      1.132      1.137      1.095      1.194        1.040
``bp_first``            slow    40    2.620      2.581      2.583      2.508      2.713        2.383
``bp_first``            fast    40    1.134      1.118      1.117      1.077      1.172        1.023
``scan_out[7:0]``       slow    10    2.749      2.554      2.750      2.514      2.888        2.389
``scan_out[7:0]``       fast    10    1.179      1.108      1.176      1.081      1.234        1.027
``st_error[5:0]``       slow    10    3.999      3.301      3.985      3.247      4.184        3.084
``st_error[5:0]``       fast    10    1.578      1.344      1.572      1.313      1.651        1.247
``st_ring_count[8:0]``  slow    10    4.713      3.226      4.698      3.140      4.933        2.983
``st_ring_count[8:0]``  fast    10    1.842      1.377      1.836      1.329      1.928        1.262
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
slow    0.297        0.154       0.220          0.243
fast    0.116        0.064       0.086          0.115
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
DRC (without the density rules) and LVS at sign-off in run route-15. It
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
the base's GDS, which it must fail. In run route-15 both passed, the first
with this line::

   PASS  manifest: 4 levels, each handed-off GDS is the judged one (build/manifest.txt)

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
on TopMetal2. On route-15's GDS the fill and the measurement took 21 minutes
beside other runs, the fill on one thread. The filled GDS is not a view and
has not been through DRC.

The table gives each layer's density over the block's die, as drawn and
after the trial fill, and the lowest and highest density after the trial
fill in 800 um windows stepped by 400 um and cut at the die edge. The
figures are from run route-15. The limits are those of the SG13G2 Layout
Rules (sections 5.6, 5.9, 5.16 to 5.18 and 5.22), which give no window limit
for GatPoly or TopMetal1.

=========  =====  ===========  ===========  =============  ==============  ===========
Layer      Drawn  Filled       Global rule  Lowest window  Highest window  Window rule
=========  =====  ===========  ===========  =============  ==============  ===========
Activ      30.8%  34.1%        35 to 55%    32.4%          35.6%           25 to 65%
GatPoly    20.7%  22.7%        15% min.     21.5%          24.2%           none
Metal1     26.4%  30.1%        35 to 60%    28.7%          34.1%           25 to 75%
Metal2     16.9%  27.5%        35 to 60%    22.6%          35.5%           25 to 75%
Metal3     20.1%  29.1%        35 to 60%    25.6%          35.7%           25 to 75%
Metal4     19.3%  29.6%        35 to 60%    25.0%          39.1%           25 to 75%
Metal5     11.3%  28.0%        35 to 60%    25.5%          31.8%           25 to 75%
TopMetal1  5.5%   32.3%        25 to 70%    31.8%          33.1%           none
=========  =====  ===========  ===========  =============  ==============  ===========

Every maximum is met. The global minimum is missed on Activ and Metal1 to
Metal5, and the window minimum on Metal2 and Metal4. Metal4's lowest window,
which the table rounds to 25.0%, is 24.96% (a one-off run of
``scripts/gds_density.py`` on the same filled GDS, printing three decimals).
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
insertion delay is within the tolerance of the ECO level's (Insertion delay
of the levels). The figures below come from ``make g125-figures`` on the
signed-off grade of run route-15.

========================  ======  =====  ========  ======  =====  =====
Registers                 Corner  Count  Earliest  Latest  Mean   Skew
========================  ======  =====  ========  ======  =====  =====
All registers and macros  slow    3118   1.748     2.323   1.979  0.332
West input registers      slow    71     1.807     2.136   1.975  0.093
East output registers     slow    71     1.771     2.087   1.893  0.082
North output registers    slow    15     1.820     2.125   1.998  0.079
Model's clock tree arcs   slow           1.840     2.212
All registers and macros  fast    3118   0.757     1.019   0.867  0.149
West input registers      fast    71     0.774     0.936   0.860  0.045
East output registers     fast    71     0.775     0.922   0.831  0.039
North output registers    fast    15     0.787     0.928   0.868  0.036
Model's clock tree arcs   fast           0.797     0.970
========================  ======  =====  ========  ======  =====  =====

The grade's port timing at the ``clk`` pin, from its models and its block
timing, worst port of each interface (ns, with the columns as under Timing
models):

=================  ======  ===========  ===========  =============  ==========  ==========  ============
Ports              Corner  Setup model  Setup block  Setup derated  Hold model  Hold block  Hold derated
=================  ======  ===========  ===========  =============  ==========  ==========  ============
``vf_data[63:0]``  slow    -0.517       -0.517       -0.365         1.521       1.521       1.637
``vf_data[63:0]``  fast    -0.282       -0.282       -0.218         0.667       0.667       0.717
``vf_valid``       slow    -0.197       -0.197       -0.039         1.336       1.336       1.457
``vf_valid``       fast    -0.225       -0.225       -0.161         0.625       0.625       0.677
``vf_tag``         slow    -0.480       -0.480       -0.336         1.389       1.389       1.507
``vf_tag``         fast    -0.334       -0.334       -0.276         0.642       0.642       0.693
``rst_n``          slow    0.409        0.409        0.598          0.934       0.934       1.072
``rst_n``          fast    0.035        0.035        0.112          0.429       0.429       0.488
``scan_en``        slow    2.580        2.580        2.877          0.667       0.667       0.848
``scan_en``        fast    0.873        0.873        0.993          0.444       0.444       0.516
``scan_in[7:0]``   slow    -0.731       -0.731       -0.595         1.014       1.014       1.152
``scan_in[7:0]``   fast    -0.343       -0.343       -0.285         0.482       0.481       0.542
=================  ======  ===========  ===========  =============  ==========  ==========  ============

======================  ======  ====  =========  =========  =========  =========  ===========  ===========
Ports                   Corner  Load  Model max  Model min  Block max  Block min  Derated max  Derated min
======================  ======  ====  =========  =========  =========  =========  ===========  ===========
``bp_sample[63:0]``     slow    40    2.621      2.449      2.584      2.373      2.714        2.254
``bp_sample[63:0]``     fast    40    1.128      1.067      1.111      1.026      1.167        0.975
``bp_valid``            slow    40    2.514      2.477      2.476      2.404      2.600        2.284
``bp_valid``            fast    40    1.092      1.077      1.074      1.037      1.128        0.985
``bp_first``            slow    40    2.561      2.517      2.530      2.451      2.656        2.329
``bp_first``            fast    40    1.106      1.089      1.091      1.051      1.146        0.998
``scan_out[7:0]``       slow    10    2.958      2.437      2.954      2.398      3.101        2.278
``scan_out[7:0]``       fast    10    1.254      1.057      1.251      1.030      1.314        0.978
``st_error[5:0]``       slow    10    4.040      3.372      4.027      3.321      4.228        3.155
``st_error[5:0]``       fast    10    1.588      1.372      1.582      1.341      1.661        1.274
``st_ring_count[8:0]``  slow    10    4.283      3.182      4.268      3.104      4.482        2.948
``st_ring_count[8:0]``  fast    10    1.704      1.361      1.698      1.319      1.783        1.253
======================  ======  ====  =========  =========  =========  =========  ===========  ===========

The derated block lies beyond the grade's models by these margins (ns,
worst interface), which the chip adds as for the ECO level:

======  ===========  ==========  =============  ===============
Corner  Input setup  Input hold  Output latest  Output earliest
======  ===========  ==========  =============  ===============
slow    0.297        0.181       0.199          0.234
fast    0.120        0.073       0.079          0.108
======  ===========  ==========  =============  ===============

With the 3.3 ns input budget and the 3.8 ns output budget at 8.0 ns, the
worst input has 1.81 ns of setup slack and the worst output, a north status
pin, 1.50 ns (``make path-classes`` on the grade). Its chains come from its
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

The level's tree comes from the base's script with its own two settings, and
its insertion delay is not the ECO level's (Insertion delay of the levels).
The figures below come from ``make lp-figures`` on run route-15's database.

========================  ======  =====  ========  ======  =====  =====
Registers                 Corner  Count  Earliest  Latest  Mean   Skew
========================  ======  =====  ========  ======  =====  =====
All registers and macros  slow    3118   1.578     2.190   1.843  0.388
West input registers      slow    71     1.704     2.088   1.952  0.162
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
``vf_valid``       fast    -0.155       -0.155       -0.086         0.542       0.542       0.594
``vf_tag``         slow    0.154        0.154        0.339          0.716       0.716       0.861
``vf_tag``         fast    0.022        0.022        0.099          0.340       0.340       0.402
``rst_n``          slow    0.446        0.446        0.633          0.839       0.839       0.982
``rst_n``          fast    0.107        0.107        0.189          0.379       0.380       0.440
``scan_en``        slow    2.707        2.707        3.000          0.526       0.526       0.679
``scan_en``        fast    0.900        0.900        1.011          0.357       0.357       0.417
``scan_in[7:0]``   slow    -0.546       -0.546       -0.411         0.990       0.990       1.126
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
``st_error[5:0]``       slow    10    3.818      3.288      3.805      3.241      3.995        3.079
``st_error[5:0]``       fast    10    1.500      1.316      1.494      1.289      1.569        1.224
``st_ring_count[8:0]``  slow    10    4.379      3.388      4.365      3.327      4.583        3.160
``st_ring_count[8:0]``  fast    10    1.696      1.369      1.691      1.335      1.775        1.268
======================  ======  ====  =========  =========  =========  =========  ===========  ===========

The derated block lies beyond the level's models by these margins (ns,
worst interface):

======  ===========  ==========  =============  ===============
Corner  Input setup  Input hold  Output latest  Output earliest
======  ===========  ==========  =============  ===============
slow    0.292        0.153       0.204          0.227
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
the ECO level's LEF with it using ``scripts/check_lef_dropin.py``. In run
route-15 that check passed with the same size and obstruction layers and all
168 pins with the base's direction, use and shapes. The base's abstract is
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

In run route-15, ``make views`` ran from the ECO level's database beside its
sign-off. Every check of ``make check-views`` passed, the GDS check with this
line::

   pass  signed-off GDS: sha256 a91d46d36fef80746b2fc7d63903cc96457f8566d0935f6f1e238d9eb63a018b, the same as build/eco1/pnr/8_final.gds

The sum is that of the GDS that the ECO level's sign-off judged in the same
run, as its report records it and ``make manifest`` held it.

``make check-views-bad`` on the same views saw each check fail on its fault,
with these lines among others (the sums are shortened here)::

   FAIL  signed-off GDS: sha256 b3a35bf6... of build/checks/bad/extra_shape.gds differs from a91d46d3... of build/eco1/pnr/8_final.gds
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
