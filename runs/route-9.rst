Make signoff with the kit's library: SIGNOFF PASS
=================================================

Run route-9 is ``make signoff`` in a fresh clone of commit ``9767fe9`` with
an empty ``build/``. It ran synthesis, the layout stages at four threads,
the GDS, ``signoff run signoff/kaweah_rbn.toml -j 12 --record`` with the
hand-off views written alongside, and then the own checks with each one's
bad input. It took 115 minutes, from 11:57 to 13:52, of which sign-off's DRC
took 46.

Sign-off read the kit's cell and SRAM Liberty at every corner. Each timing
session's script (``build/signoff/kaweah_rbn/timing/MODE/CORNER/sta.tcl``)
lists, in both modes, under ``$PDK_ROOT/ihp-sg13g2/libs.ref``::

   slow_1p08V_125C  sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
                    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
                    sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   typ_1p20V_25C    sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
                    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
                    sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
   fast_1p32V_m40C  sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
                    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
                    sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

No other cell or SRAM Liberty is named anywhere in the scripts and logs
that sign-off wrote in this run.

Placement gave exactly place-13, and the tree exactly cts-18: twelve
registers on branch nets got leaf buffers, and the 36 wedge product
registers twelve skew buffers. The route's global repair ended at -0.309 ns
on ``u_wedge.chan_product_1[17]``, and its antenna pass after the detailed
route found 11 nets and left none after a second route. The ECO stage read
-0.02 ns setup and -0.02 ns hold on its first extraction, resized two cells,
swapped the pins of one and added four hold buffers, routed 15 nets again and read
+0.05 ns setup and +0.03 ns hold on a new extraction.

Sign-off
--------

::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=28296 die_area_um2=2.3559e+06 core_area_um2=2.2114e+06 cell_area_um2=5.5738e+05
            wire_length_um=2.0725e+06 power_mw=30.291 period_ns=8.333 setup_slack_ns=0.049303
            hold_slack_ns=0.031644 timed_endpoints=16499 exceptions=1 excepted_endpoints=0

The worst setup path is ``u_wedge.row_start`` to ``chan_product_1[16]`` at
+0.049 ns, then ``chan_product_1[17]`` at +0.094 ns, and every other
endpoint has more than 0.27 ns. Hold is thinnest at the fast corner on the
view-buffer macros' data inputs, +0.032 ns from ``u_view_buffer.gather[38]``
into ``u_sram_b_odd``, and the slow and typical corners have +0.137 and
+0.088 ns on the same kind of path.

``lock`` was not applicable because the clone has no lock folder beside it.
DRC ran without the density rules and with the kit's SRAMs as black boxes.
The rtl check passed with 363 of 11,058 compare points resting on 20,000
random cycles rather than a proof. The mutant check caught 29 of 30 and 18
of 20, and the three survivors were the same three mutations as in route-7
(numbers 8, 94 and 108 of this draw).

=================================  ===========  ===========
Figure (sign-off)                  route-7      route-9
=================================  ===========  ===========
Cell Liberty read by sign-off      0.1.3        0.1.4 (kit)
Setup WNS, func, slow              +0.155 ns    +0.049 ns
Same database, kit Liberty         -0.064 ns    +0.049 ns
Hold WNS, worst corner             +0.047 ns    +0.032 ns
Clock skew, all registers, slow    0.475 ns     0.323 ns
Port register skew, shift, slow    0.275 ns     0.189 ns
Clock slew at typical              115.9 ps     81.0 ps
Cell area                          557,527 um2  557,378 um2
Wire length                        2,073,520    2,072,523 um
Power, typical                     29.71 mW     30.29 mW
IR drop VDD / VSS                  1.06 / 1.07  1.10 / 1.07 mV
DRC, LVS                           pass         pass
=================================  ===========  ===========

Route-7's power and clock figures were read with the platform's Liberty,
route-9's with the kit's, so part of the change in power comes from the
library and not from the layout. We did not separate the two.

Own checks
----------

The four-state simulation, the scan shift through all eight chains of the
final netlist (385 or 386 flops each, no mismatch), the outline measurement
(start utilization 53.84%, core and die 1.6002:1) and the proofs passed, and
each failed on its bad input, as did the view checks, now with the GDS
identity check among them. ``make loop-slack`` read the loop at the four
macros with the kit's Liberty, sign-off's slow SPEF and the SDC's 5%
derate::

   PASS  loop slack u_sram_a_even: 0.566 ns at u_view_buffer.u_sram_a_even.u_macro/A_ADDR[7], arrival 10.026 ns, 0 delay cells
   PASS  loop slack u_sram_a_odd: 0.513 ns at u_view_buffer.u_sram_a_odd.u_macro/A_ADDR[7], arrival 10.213 ns, 0 delay cells
   PASS  loop slack u_sram_b_even: 0.620 ns at u_view_buffer.u_sram_b_even.u_macro/A_ADDR[6], arrival 9.889 ns, 0 delay cells
   PASS  loop slack u_sram_b_odd: 0.575 ns at u_view_buffer.u_sram_b_odd.u_macro/A_ADDR[6], arrival 9.940 ns, 0 delay cells

The hand-off GDS is ``8_final.gds`` itself, which DRC and LVS passed.
Not checked in this run: the density rules, which only a trial fill can
approach (doc/integration.rst, GDS and fill).

.. image:: route-9.png
   :alt: Final layout, run route-9
