make signoff from a clean checkout
==================================

Run route-4 is ``make signoff`` in a fresh clone of commit ``0b5e519``, with
an empty ``build/``: synthesis, floorplan, scan, grid, placement, tree,
route (with the repair on global-route wires, now with propagated clocks),
GDS, the hand-off views, ``signoff run signoff/kaweah_rbn.toml -j 12
--record``, and the own checks with each one's bad input. It took 96 minutes
on the shared machine, 54 of them in DRC. Placement and tree gave the same figures as place-9
and cts-9. The global-route repair ended at -0.005 ns on three wedge
endpoints, and the detailed route had no violation.

Results
-------

Sign-off passed 23 checks, among them DRC (862 rules, no marker), LVS,
equiv, gatesim, coverage (100% of lines and branches), mutants, IR drop
(1.19 mV) and power (29.95 mW at typical). Hold was met in both modes at
every corner, worst +0.023 ns. The own checks passed: the four-state
simulation, the scan shift through all eight chains of the routed netlist,
and the outline measurement, and each failed on its bad input. The verdict
was SIGNOFF FAIL. The failing lines::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.46227 ns (at least 0), u_read_sched_a.z[3][22]$_DFF_P_/Q
                 to u_view_buffer.group_up[1]$_DFF_P_/D; 1 of 6641 endpoints miss, by 0.4623 ns in all
   OPEN  electrical  capacitance/func/slow_1p08V_125C: 2 pins over; worst place8762/X 348.7 fF (at most 300),
                 u_view_buffer.u_sram_a_even.u_macro/A_DOUT[48] 66.26 fF (at most 64)
   OPEN  antenna  2 nets break an antenna rule: net7923 on Metal3 at place7921/A (ratio 527.36, at most 200.00),
                 net9159 on Metal3 at _42718_/B_N (ratio 316.20, at most 200.00)
   OPEN  rtl     68 of 3104 registers' next states differ from the RTL: u_view_buffer.write_addr[6] ...

The slack and clocks checks also failed on two rows of ``signoff/pending``
under which nothing failed any more (hold and clock slew); those rows are
removed.

==================================  ===============  ===============  ===============
Figure (sign-off)                   route-1          route-2          route-4
==================================  ===============  ===============  ===============
Setup WNS, func, slow               -3.33 ns         -0.51 ns         -0.46 ns
Setup endpoints over                120              6                1
Hold WNS, worst corner              -0.22 ns         -0.022 ns        met
Slew / capacitance pins over        177 / 105        0 / 1            0 / 2
Clock slew at typical               534.5 ps         met              met
Antenna nets                        13               1                2
DRC                                 pass             pass             pass
LVS                                 pass             pass             pass
==================================  ===============  ===============  ===============

Setup
-----

The one setup miss runs from column A's row positions through the row
clamp and the four-way minimum to the view buffer's ``group_up`` register.
Two small gates on it drive long routed nets::

   5   82.0161    1.2505    1.2080    7.1493 ^ _39356_/Y (sg13g2_o21ai_1)
   1  109.2220    1.9569    1.6522    9.3877 v _39376_/Y (sg13g2_nand4_1)

The first net runs 300 um across the loop region, from x = 374 to 674 um.
The route stage's repair on global-route wires judged the path as met, so
the extracted wires are about 0.5 ns slower there than the estimate. The same
path was the worst in route-2. A trial of the route stage on the same tree
database with a setup margin of 0.4 ns in place of 0.1 (run route-5, a
scratch copy of ``flow/route.tcl``, not committed) ended the global-route
repair at +0.134 ns and left this path at -0.43 ns in sign-off, with the
same two capacitance misses and no antenna miss. So the margin is not the
cause: the estimate does not see the path as critical at all. Sizing the
two drivers on the extracted wires, in an ECO that keeps the route, is the
next step.

Row-position loop
-----------------

We read the loop's paths from sign-off's final database and slow-corner
SPEF in OpenROAD, with the functional SDC and without the 5% derate that
sign-off adds (which passed them). No delay cell is on any of them::

   u_view_buffer.u_sram_a_even.u_macro/A_ADDR[7]   required 10.551   arrival 10.105   slack 0.446 (MET)
   u_view_buffer.u_sram_a_odd.u_macro/A_ADDR[6]    required 10.669   arrival  9.722   slack 0.947 (MET)
   u_view_buffer.u_sram_b_even.u_macro/A_ADDR[6]   required 10.734   arrival  9.981   slack 0.753 (MET)
   u_view_buffer.u_sram_b_odd.u_macro/A_ADDR[6]    required 10.536   arrival 10.176   slack 0.359 (MET)

Antennas and capacitance
------------------------

The route stage repairs antennas with a 30% margin before the detailed
route and once more after it. Two nets were still over the ratio in sign-off,
and OpenROAD's own check had found the same number after the second pass.
The capacitance misses are a placement buffer driving 348.7 fF and a 512x64
macro's ``A_DOUT[48]`` at 66.3 fF against its 64 fF limit.
