Row-position loop and placed timing
===================================

The first placements of the full design missed the period by about 2 ns at the
slow corner, and the worst paths were the read scheduler's row-position loop
(z register, 24-bit add, row-crossing test, bank address select, ``A_ADDR``).
Five placements later the loop has positive slack and the worst path is
within 5% of the period. All figures are ``make place`` at the slow corner
with an ideal clock and placement wire estimates, from
``build/pnr/reports/4_place.*``.

Cause
-----

Two faults added up.

ABC mapped the 24-bit add as a ripple carry. Synthesis flattened the design
and ran ABC for the whole period, and with 8.333 ns to spend it recovered area
on every adder. The loop's report showed a chain of about 25 ``a21oi`` and
``o21ai`` cells from the z register to the address::

   u_read_sched_a.z[3][1]$_DFF_P_/Q   0.386
   _34566_/Y (sg13g2_xnor2_1)         0.629
   ...  (ripple carry, 21 more stages)
   _40339_/X (sg13g2_mux2_1)         10.039
   u_view_buffer.u_sram_a_even.u_macro/A_ADDR[6]
   slack                             -1.592

The placer then pulled column A's scheduler towards the lanes and the plane
sequencer. Its registers sat at a median x of 1,051 um, while the address
pins of its two macros are near x = 540 um, so every loop bit crossed about
500 um of wire at a 0.7 to 0.9 ns slew.

Fixes
-----

* ``rbn_read_sched`` selects the row from two integer sums (with and without
  the fraction's carry) by the carry out of the 18-bit fraction, which a
  parallel prefix function gives. The add stays a 24-bit add in one cycle.
* ``flow/synth.tcl`` keeps the hierarchy through ABC (``read_slang
  --keep-hierarchy``), maps the read scheduler for 2.5 ns and the rest for 6 ns,
  and runs Yosys's own synthesis with ``-noabc`` so that ABC sees the
  Kogge-Stone carry trees.
* ``flow/place.tcl`` puts each scheduler's registers and the fan-in of its
  macros' address and enable pins into a region centred between those pins
  for global placement, then removes the regions before legalization (the
  detailed placer crashed with them in place).
* ``flow/place.tcl`` runs setup repair before legalization.
* The lane's 17x12 row-interpolation product now takes two cycles, since it
  was the worst path once the loop met (latency 15 to 16 cycles).

Results
-------

=======  ==========================================  =========  ========  ==========
Run      Change                                      Loop (ns)  WNS (ns)  TNS (ns)
=======  ==========================================  =========  ========  ==========
place-1  first full netlist                          -2.05      -2.17     -89.9
place-2  hierarchy kept through ABC, 4 ns loop map   -1.59      -1.59     -55.9
place-3  carry-select row sum in the RTL             -2.06      -2.06     -217.7
place-4  loop regions, Yosys synthesis -noabc        +0.19      -1.36     -54.8
place-5  ABC at 6 ns, setup repair at placement      +0.19      -0.47     -5.8
place-6  two-cycle lane product                      +0.11      -0.23     -1.6
=======  ==========================================  =========  ========  ==========

Place-3 shows that the RTL change alone did not help while the scheduler sat
500 um from its pins: the same netlist with the regions (place-4) gained
2.2 ns on the loop. In place-4 the worst paths moved to the ring's bound
check (-1.36 ns) and the lane multipliers (-1.13 ns). After place-5 only the
lane 0 multiplier missed (-0.47 ns). After place-6 the worst paths are the
lane's weight product (-0.23 ns) and the wedge's channel product (-0.20 ns),
all within 5% of the period, and the global-route estimate has no overflow.

Not checked here: hold (repaired after the clock tree), routed timing and
the other corners.
