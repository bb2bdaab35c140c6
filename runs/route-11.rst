Spare cells and ECO 1: both levels signed off
=============================================

Run route-11 is ``make signoff`` in a fresh clone with an empty ``build/``,
with the layout at four threads and each sign-off run at six jobs. It built
the base with its 27 spare clusters to GDS, signed it off, and beside it ran
the metal-only ECO of padding packets (doc/spec.rst, Engineering change 1)
and signed off the ECO level ``kaweah_rbn_eco1``. Both gave ``SIGNOFF
PASS``.

The run did not go through in one piece, and this is how it was made:

* The clone was made at ``82342ae`` at 15:31, and ``make signoff`` built
  synthesis and the base's layout stages to ``8_final.gds`` by 16:50.
* Its ECO stage then started with a ``flow/eco1.tcl`` that a scratch run of
  the same script had already shown to stop in its extraction step
  (``ORD-0007``, the extraction session looked for the ECO's database in the
  base's folder). ``make signoff`` was stopped, the script fixed
  (``f5bb09b``), the frozen table's layer list corrected (``be63aa7``, see
  below), the clone pulled, and ``make signoff`` started again at 17:05.
  The base's stages were not built again, because none of their inputs had
  changed (``make`` compares the inputs' contents).
* That ``make signoff`` gave ``SIGNOFF PASS`` on both levels and passed every
  own check of the base, but stopped at 18:17 in the ECO level's floorplan
  check (below). The check was fixed (``ffbef9f``), and ``make eco1-checks
  check-views-bad`` was run in the same clone, where every check passed and
  failed on its bad input.

So every result below comes from the files of ``ffbef9f``: the base's
inputs are the same in all four commits, and the ECO stage, its GDS and both
sign-off runs were made at ``be63aa7``, whose layout and sign-off files are
those of ``ffbef9f``. A ``make signoff`` of ``ffbef9f`` in one piece was not
run.

Base level
----------

::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=28296 die_area_um2=2.3559e+06 core_area_um2=2.2114e+06 cell_area_um2=5.663e+05
            wire_length_um=2.1439e+06 power_mw=30.434 period_ns=8.333 setup_slack_ns=0.14422
            hold_slack_ns=0.038487 timed_endpoints=16499 exceptions=1 excepted_endpoints=0

Placement gave exactly place-18 and the tree exactly cts-20 (runs/spares-1.rst).
The route's global repair ended at -0.240 ns, its antenna repair freed the
held nets and left none, and the timing ECO stage (sizing only, 0.2 ns
margin) read -0.11 ns on its first extraction, resized cells and added hold
buffers (32 instances, 73 nets routed again) and read +0.08 ns and +0.04 ns
on a new extraction.

============================  ===========  ===========
Figure (sign-off)             route-9      route-11
============================  ===========  ===========
Setup slack, slow             +0.049 ns    +0.144 ns
Hold slack, fast              +0.032 ns    +0.038 ns
Power, typical                30.29 mW     30.43 mW
Clock power                   8.92 mW      8.80 mW
Cell area                     557,378 um2  566,303 um2
Utilization                   60.78%       61.19%
Wire length                   2,072,523    2,143,876
Clock skew over registers     0.323 ns     0.424 ns
Port register skew            0.189 ns     0.228 ns
Clock slew at typical         81 ps        119 ps
IR drop, VDD                  1.10 mV      1.01 mV
============================  ===========  ===========

The spares cover 8,426 um2, so the cell area is 566,303 um2 with them and
557,877 um2 without, and the utilization 61.19% and 60.81%
(``flow/eco1.tcl``'s first line). What they cost:

* Clock slew and skew. The 27 spare flops are sinks of the tree, scattered
  over the core, and the worst clock slew of the run is at one of them
  (118.9 ps at ``spare_c03_sdfrbp_1_0/CLK``, against 150 ps). Six of the tree
  stage's leaf buffers went to groups that hold spare flops. Skew over all
  registers rose from 0.323 to 0.424 ns, which no check limits, while the
  port registers' skew stayed within its limit (0.228 ns against 0.5).
* Wire length rose by 3.4%, since the placer works round 27 fixed blocks.
* Setup came out better, not worse (+0.144 against +0.049 ns), on the same
  path (``u_wedge.row_start`` to ``chan_product_1[17]``). The tree stage read
  worse than route-9's (-1.13 against -0.50 ns), and the rest of the gain is
  the timing ECO's larger margin. We do not take the difference as a gain of
  the spares: the placement changed as a whole.

Power rose by 0.14 mW, while the clock power fell by 0.12 mW with the
changed tree. We did not split the change between the spares and the new
placement.

ECO level
---------

::

   SIGNOFF PASS kaweah_rbn_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: synth_cells=28283 die_area_um2=2.3559e+06 core_area_um2=2.2114e+06 cell_area_um2=5.663e+05
            wire_length_um=2.145e+06 power_mw=30.441 period_ns=8.333 setup_slack_ns=0.13454
            hold_slack_ns=0.038443 timed_endpoints=16499 exceptions=1 excepted_endpoints=0
   frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=94

The ECO stage found the nine registers' centroid at (76.2, 725.5) um, in the
west strip, and took the nearest cluster that had the gates free::

   eco1: registers' centroid (76.2, 725.5) um, cluster spare_c17 at 163.5 um
   eco1: spares spare_c17_nor2_1_3, spare_c17_nor2_1_2, spare_c17_nor2_1_1, spare_c17_nor2_1_0,
         spare_c17_nand2_1_3, spare_c17_nand2_1_2, spare_c17_or2_1_1, spare_c17_and2_1_1
   eco1: 21 nets routed again

``spare_c17`` sits at the north edge of the channel's west end. Each opcode
bit's net got one load more (eight loads each now, the fanout limit) and
the flag register's D moved to the AND gate:

==========================  ===============  ==============
Net                         Base, routed     ECO, routed
==========================  ===============  ==============
``in_data[56]`` to ``[63]``  66 to 147 um     203 to 256 um
old D net (``_10686_``)     262 um           131 um
``eco1_bad_packet``         (new)            152 um
``eco1_opcode_half_set_*``  (new)            42 and 47 um
other new nets              (new)            5 to 9 um
==========================  ===============  ==============

The new wires needed no antenna repair (0 net and 0 pin violations after
the detailed route). The router also changed wires of 73 other nets, among
them clock nets of the wedge and the lanes, all on Metal1 to Metal5.

On the flow's extraction, before sign-off, the worst setup path into
``u_config.bad_packet_event`` was still the old one from ``u_ingress.rst``
(+4.52 ns), and through the zero detect it had +6.16 ns::

   u_ingress.in_data[58]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.63  2.86 v
   spare_c17_nor2_1_2/Y (sg13g2_nor2_1)                    0.22  3.08 ^
   spare_c17_nand2_1_3/Y (sg13g2_nand2_1)                  0.19  3.26 v
   spare_c17_or2_1_1/X (sg13g2_or2_1)                      0.21  3.48 v
   spare_c17_and2_1_1/X (sg13g2_and2_1)                    0.24  3.72 v
                                                            6.16  slack (MET)

Hold at the fast corner read +0.37 ns into the register and +0.43 ns through
the zero detect. At sign-off the ECO level's worst setup path is the base's,
at +0.134 ns against +0.144 ns. The new logic is not on that path. By our
reading the 10 ps come from the router's changes to neighbouring wires,
which in the scratch run included clock nets of the wedge; this was not
traced further. Hold is +0.038 ns on the base's path.

What each check made of the spares
----------------------------------

* ``structure``: nothing to list. The spares' open outputs and tied inputs
  are not counted as constant outputs or unread inputs, so no ``[[allow]]``
  entry was needed. Before the flop's clock was connected, it reported the
  open ``CLK`` pins as undriven (runs/spares-1.rst).
* ``equiv`` and ``rtl``: 3,083 registers on both sides. The spare flops,
  which no output depends on, are not compared, and both checks passed.
  rtl left 361 of 11,058 compare points on random cycles (route-9: 363).
* ``constrained``, ``clocks``: the spare flops are clocked sinks. The worst
  clock slew is at a spare flop.
* ``electrical``: the tie nets drive eight loads each, within the limit.
* ``placement``, ``routing``, ``antenna``, ``drc``, ``lvs``: the spares are
  ordinary placed cells and passed like the rest.
* ``power``: counted, with their tied inputs at rest. Only the flops' clock
  pins switch.
* ``frozen`` (ECO level only): no cell added, removed, moved or resized, and
  no change to the base layers, ports, pins, outline, clock tree or the top
  layers.

The first frozen table listed Metal1 to Metal5 and their vias as the layers
the ECO may change. The check holds the layers that it lists, so a scratch
run on the same database failed on every rerouted wire (51 changes on
Metal1, 94 on Metal2, and so on). The table now holds TopVia1 to TopMetal2.

Own checks
----------

Base: four-state reset, scan shift through all eight chains (3,083 flops,
27 spare flops outside the chains counted apart), outline, the proofs, loop
slack (+0.434 to +0.592 ns at the four macros, no delay cell), each with its
bad input. ECO level: four-state reset on the patched RTL, scan shift,
outline, floorplan and scan targets on the routed ECO database, loop slack
(+0.434 to +0.593 ns), and the views with their bad inputs.

The ECO level's floorplan check stopped at first::

   Error: check_floorplan.tcl, 309 Invalid method. Must be one of: ... getShape getSegment ...

Its signal-layer test asked a wire for a list of shapes, which odb does not
give. The line is reached only on a routed database, and CI runs the check on
the placed one, so it had never run. It now walks each wire with a decoder
and fails as it must on a copy of the ECO database with one signal wire on
TopMetal1 (``FAIL  signal layers: 3 signal wire shapes above Metal5``).

What was not run or checked: the density rules (as before); a ``make
signoff`` of ``ffbef9f`` in one piece; the proofs on the patched RTL, which
leaves the proved modules as they are; any test of an ECO that uses a spare
flop, a spare diode or a ``buf_2``.
