Make signoff from a clean checkout: SIGNOFF PASS
================================================

Run route-7 is ``make signoff`` in a fresh clone of commit ``9bb3b2a`` with an
empty ``build/`` and an empty HOME. It ran synthesis, the layout stages at
four threads (floorplan, scan, grid, placement, tree, route, ECO), the GDS,
``signoff run signoff/kaweah_rbn.toml -j 12 --record`` with the hand-off
views written alongside, and then the own checks with each one's bad input.
It took 128 minutes, from 07:17 to 09:25, of which sign-off's DRC took 44.

Placement and tree gave exactly the figures of place-13 and cts-13, which
ran the same scripts at the same thread count. The route's global repair
ended at -0.400 ns by the flow's estimate, as in route-6, and its antenna
pass after the detailed route found 11 nets and left none after a second
route.

ECO stage
---------

The ECO stage read its own extraction of the routed database in a separate
session and found two setup endpoints at -0.075 ns and ten hold endpoints
(kit Liberty, with the SDC's 5% derate; this record first said no derate)::

   0* | ... | -0.075 | -5.8 | -0.1 | 2 | u_wedge.chan_product_1[17]$_SDFF_PP0_/D
   final | ... pin swaps 10 | 0.081 | ...
   eco: 10 instances new, resized or moved, 20 nets routed again

The 20 nets were routed in place, one antenna net more was found and
repaired, and the stage's report on a new extraction read -0.06 ns setup and
+0.03 ns hold. The GDS, the views and sign-off all took this database.

Sign-off
--------

::

   SIGNOFF PASS kaweah_rbn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=28296 die_area_um2=2.3559e+06 core_area_um2=2.2114e+06 cell_area_um2=5.5753e+05
            wire_length_um=2.0735e+06 power_mw=29.714 period_ns=8.333 setup_slack_ns=0.15492
            hold_slack_ns=0.04689 timed_endpoints=16499 exceptions=1 excepted_endpoints=0

``lock`` was not applicable because the clone has no lock folder beside it.
DRC ran without the density rules, which the configuration does not ask
for, and with the kit's SRAMs as black boxes. The rtl check passed, with 362
of 11,058 compare points resting on 20,000 random cycles rather than a
proof. The three mutant survivors of route-4 survived again (numbers 8, 94
and 108 of this draw) within the passing figures.

=================================  ===========  ===========
Figure (sign-off)                  route-4      route-7
=================================  ===========  ===========
Setup WNS, func, slow              -0.46 ns     +0.155 ns
Hold WNS, worst corner             +0.023 ns    +0.047 ns
Capacitance pins over              2            0
Antenna nets                       2            0
rtl registers not shown equal      68           0
Cell area                          560,015 um2  557,527 um2
Power, typical                     29.95 mW     29.71 mW
IR drop VDD / VSS                  1.19 / 0.91  1.06 / 1.07 mV
DRC, LVS                           pass         pass
Verdict                            FAIL         PASS
=================================  ===========  ===========

Own checks
----------

The four-state simulation, the scan shift through all eight chains of the
final netlist (385 or 386 flops each, no mismatch) and the outline
measurement (start utilization 53.84%, core and die 1.6002:1) passed, and
each failed on its bad input, as did the view checks. The loop's slack at
the four macros, read with the kit's Liberty on sign-off's database and
slow SPEF by ``make loop-slack``, with the functional SDC's 5% derate in
force (this record first said without it; without it the four slacks read
+1.07 to +1.28 ns)::

   PASS  loop slack u_sram_a_even: 0.603 ns at u_view_buffer.u_sram_a_even.u_macro/A_ADDR[6], 0 delay cells
   PASS  loop slack u_sram_a_odd: 0.689 ns at u_view_buffer.u_sram_a_odd.u_macro/A_ADDR[7], 0 delay cells
   PASS  loop slack u_sram_b_even: 0.578 ns at u_view_buffer.u_sram_b_even.u_macro/A_ADDR[6], 0 delay cells
   PASS  loop slack u_sram_b_odd: 0.482 ns at u_view_buffer.u_sram_b_odd.u_macro/A_ADDR[7], 0 delay cells

Not checked in this run: DRC and LVS of the views' GDS with the kit's fill
(sign-off judges ``8_final.gds`` without it), and the density rules.

.. image:: route-7.png
   :alt: Final layout, run route-7
