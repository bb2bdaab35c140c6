Sign-off with the kit's cell library
====================================

Until release 1.0, synthesis, every layout stage and the hand-off Liberty
read the kit's standard-cell Liberty (revision 0.1.4) under ``$PDK_ROOT``,
while sign-off read the flow platform's older copy (revision 0.1.3). The
chip will be timed with the kit's library and with the block's models, which
come from it, so sign-off now reads the same files. ``signoff/kaweah_rbn.toml``
gives each locked corner the kit's Liberty as its ``lib``, in a second
``[[corner]]`` entry of the same name, and names the kit's three views of
each SRAM under ``[[macro]]``.

Which files each corner reads
-----------------------------

Sign-off writes the Liberty list of each timing session into its script.
From run route-7k below (``timing/MODE/CORNER/sta.tcl``, the same in
both modes)::

   slow_1p08V_125C: .../sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
                    .../sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
                    .../sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   typ_1p20V_25C:   ... _typ_1p20V_25C.lib for the cells and both SRAMs
   fast_1p32V_m40C: .../sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
                    .../sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
                    .../sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

Every path lies under ``$PDK_ROOT/ihp-sg13g2/libs.ref``, the folder that
``flow/pnr.mk`` and ``flow/synth.tcl`` read. Before the change, sign-off read
the SRAM views from the flow platform's folder, after correcting one
``max_capacitance`` written there as a string in farads; its corrected copies
were byte-identical to the kit's files. The kit ships the SRAMs' fast view at
-55 C only, so that view stands for the fast corner at -40 C, in the flow and
in sign-off alike.

Route-7 against the kit's library
---------------------------------

Run route-7k is ``signoff run --only timing`` with the new configuration
on route-7's own database, in a separate output folder::

   FAIL  slack  29 of 30 items passed
         fail setup/func/slow_1p08V_125C: -0.06372 ns, u_wedge.chan_diff_1[3]$_SDFF_PP0_/Q
              to u_wedge.chan_product_1[17]$_SDFF_PP0_/D; 1 of 6609 endpoints miss
   figures: setup_slack_ns=-0.06372 hold_slack_ns=0.031456

The flow's own extraction had read -0.06 ns on the same endpoint, so the
0.2 ns that had stood between the flow and sign-off came from the two
library revisions, not from the wires. Only this endpoint missed. The next
ones were ``chan_product_1[16]`` at +0.019 ns and a plane-sequencer path at
+0.204 ns.

Its capture register hung from a level-3 branch net of the wedge's gated
tree, beside the next level's buffers, and was clocked at 1.86 ns while its
launch register and its neighbours were clocked at 2.0 to 2.2 ns. Eleven
other registers sat on such branch nets, up to 0.35 ns early.

Hold was thinnest at the fast corner on the macros' inputs, +0.047 ns from
``u_read_sched_b.read_third`` into ``u_sram_b_even`` with the platform's
library and +0.031 ns from ``u_view_buffer.write_addr[2]`` into
``u_sram_a_odd`` with the kit's. The new library moves it by 16 ps.

Placement and tree experiments
------------------------------

Each row below ran the same netlist and floorplan at four threads and was
judged after the tree and on the global route's estimate (before the route
stage's repair), which reads long paths about 0.3 ns worse than the final
extraction did on route-7. Placement and tree with route-7's scripts gave
exactly place-13 and cts-13 again.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS / TNS
     - Tree WNS / TNS
     - Global route WNS / TNS
   * - place-13, cts-13
     - none (route-7's scripts)
     - -0.47 / -2.5
     - -0.60 / -6.0
     - -0.87 / -34.3
   * - place-15, cts-15
     - wedge region, 287 x 424 um, 4,945 cells
     - -1.00 / -15.2
     - -1.17 / -101.6
     - not judged
   * - place-16, cts-16
     - wedge region, 160 x 424 um, 1,804 cells
     - -0.78 / -7.6
     - -0.71 / -8.0
     - -1.03 / -47.3
   * - cts-17
     - leaf buffers for registers on branch nets
     - as place-13
     - -0.63 / -5.8
     - -0.93 / -36.0
   * - cts-18
     - leaf buffers and product skew
     - as place-13
     - -0.50 / -5.7
     - -0.87 / -34.2

The trees of cts-15 and cts-16 already had the leaf buffers of cts-17. No
global route overflowed.

The wedge region put the wedge's registers and every gate into them whose
sources were all in the wedge, the ingress or the active configuration into
the west end of the channel, between the capture rows and west of column A's
loop region. The multiplier was held together, but the placer keeps every
other cell out of a region, so the configuration and part of column A's
read scheduler went to the west strip, the third-read path of column A lost
0.8 ns, and the estimated wire length rose 10%. The wedge product path was
no faster at placement (-0.45 against -0.01 ns). A narrower region with the
wedge's own cone only left the partial products, whose weight comes from the
configuration, outside, and made the product path worse. Both were taken
out again (commit ``f8071fb``).

Synthesis was tried once more on the wedge: ABC with the row-position
loop's 2.5 ns target in place of 6 ns changed the wedge's area by 90 um2 and
its cell count not at all, because the Booth multiplier and the Kogge-Stone
adders come from Yosys before ABC. It was not kept.

The leaf buffers (commit ``123b3ff``) bring every register to a leaf. The
product skew (commit ``9767fe9``) hangs the 36 ``chan_product`` registers
from a ``buf_4`` on their leaf nets. On route-7 with the kit's library, the
wedge's stage 2 (the products) had -0.064 ns, stage 1 +0.27 ns, stage 3
(round and view difference) +0.42 ns and stage 4 +0.40 ns, so about
0.13 ns moves from stage 3 to stage 2.

Routes and ECO trials
---------------------

Run route-8 routed cts-17 (leaf buffers only) through the route and ECO
stages. The route's global repair ended at -0.372 ns on
``chan_product_1[16]``, and the ECO stage read -0.066 ns on its first
extraction. Its repair of one resize and five pin swaps expected +0.062 ns,
but its report on the new extraction after the incremental route read
-0.06 ns, so the leaf buffers alone do not close the path.

The same scripts with the product skew (cts-18) are run route-9, which is
``make signoff`` from a clean checkout (runs/route-9.rst). A scratch run of
the same commit's scripts ended its global repair at -0.309 ns, read
-0.019 ns at the ECO's first extraction, and +0.049 ns after two resizes and
one pin swap, which sign-off's timing group confirmed to the picosecond
(setup +0.0493 ns, hold +0.0316 ns). The clean run repeated the scratch run
stage by stage.

Two trials of the ECO's repair on route-9's routed database (scratch copies
of ``flow/eco.tcl``, not committed), read by the stage's own report on a new
extraction:

=======  ============  =======  =============================  ==============
Run      Moves         Margin   Repair expected                After re-route
=======  ============  =======  =============================  ==============
route-9  sizeup, swap  0.05 ns  +0.054 ns (2 sizes, 1 swap)    +0.049 ns
eco-5    sizeup, swap  0.2 ns   +0.211 ns (5 sizes, 15 swaps)  +0.08 ns
eco-6    sizeup        0.2 ns   +0.143 ns (13 sizes)           +0.09 ns
=======  ============  =======  =============================  ==============

The pin swaps are expected to gain far more than they keep. Our reading,
not checked further, is that after a swap the extracted network no longer
matches the pins it was read for, so the repair's estimate is too good, and
the new route shows the real figure (route-8 expected +0.062 ns from five swaps and
got -0.06 ns). Sizing alone kept two thirds of its expected gain. An ECO of
sizing only with a 0.2 ns margin is the next step on the worst path; it was
not taken into release 1.1, because it would have needed a second clean
run.
