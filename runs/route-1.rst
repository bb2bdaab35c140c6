First route and first whole sign-off run
========================================

Run route-1 took the place-6 database through the clock tree, routing and
GDS (``make route gds views``), and ``signoff run signoff/kaweah_rbn.toml -j 12
--record`` judged it whole, in both modes and at all three corners. The
router finished with no violation of its own and 13 nets over the antenna
ratio. The run took 48 minutes on 12 cores, most of it in DRC.

Results
-------

Passed: lock, design, size, structure, bench, coverage, placement,
crossings, grid, equiv, parasitics, corners, macros, gatesim, exceptions,
constrained, sdc, power, mutants, ir, routing, lvs, drc (48 minutes, without
the density rules) and goals. The verdict was SIGNOFF FAIL, since the
pending list was written after the run had started.

Failed, with the tool's own lines::

   FAIL  slack   setup/func/slow_1p08V_125C: -3.3309 ns, u_ring.u_sram_ring_a.u_macro/A_DOUT[42]
                 to u_ring.entry_slope[18]$_SDFF_PP0_/D; 120 of 6537 endpoints miss
                 hold/func/fast_1p32V_m40C: -0.14295 ns, u_ring.staged_slope[7]$_SDFF_PP0_/Q
                 to u_ring.u_sram_ring_a.u_macro/A_DIN[31]; 23 of 6537 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 177 pins over; worst u_ring.entry_slope[18]$_SDFF_PP0_/D 5.446 ns
                 capacitance/func/slow_1p08V_125C: 105 pins over; worst u_ring.staged_offset[16]$_SDFF_PP0_/Q 465.3 fF
   FAIL  clocks  slew/func/typ_1p20V_25C: 534.5 ps (at most 150), g_lane[0].u_lane.high_h[16]$_DFF_P_/CLK; 77 of 3047 pins over
   FAIL  antenna 13 nets break an antenna rule, worst net8966 on Metal4 (ratio 243.86, at most 200)
   FAIL  rtl     188 of 3028 registers' next states differ from the RTL: u_config.chan_accel[0] ...

Diagnosis
---------

The setup miss and most slew and capacitance misses are one cause: the ring
macros sit at the north and south edges, while their entry and staging
registers were placed in the channel, 300 to 400 um away. A ``nor2b_1`` after
the ring macro's ``A_DOUT[42]`` drives 428 fF at 5.4 ns of slew, so the
prefetch read takes 12.5 ns. Repair at the clock-tree stage estimated these
nets from placement; the routed nets, with the 423 diodes beside the SRAM
inputs, are longer and heavier. The ring's read has thousands of cycles of
slack in the protocol but none in the timing, since the prefetch register
loads in the cycle after the read.

The hold misses are the same staging registers into the ring macros'
``A_DIN`` (hold 1.0 to 1.1 ns at the slow corner), which the tree stage
repaired with placement wires only.

The clock slew miss is at typical (150 ps limit): lane 0's gated branch ends
in leaves loaded to 77 register pins at up to 534 ps. The tree stage built
each gated branch on its own, and the leaf buffers of that branch were sized
for placement wires.

The rtl check could not pair 24 registers of the final netlist
(``u_config.written[0][24]`` and on) with the RTL. Yosys inferred the six
written per-scan registers (``written[6]`` in ``rbn_config``) as a memory and
renamed its flip-flops, so the next states of the active copies that they
feed are reported as different. The equiv check (final netlist against the
synthesized one) and gatesim (every bench run on both netlists, from random
starts) passed, so we take this as a naming fault between the RTL and the
netlist, not a change of function. It is not proved, and it stays open.

Row-position loop after routing
-------------------------------

We read the loop's paths from sign-off's final database and slow-corner
SPEF in OpenROAD, with the functional SDC (``report_checks -from
u_read_sched_X.z* -to .../A_ADDR*``). The loop meets at every macro and has
no delay cell on it; hold repair put its buffers ahead of the address
multiplexers::

   u_view_buffer.u_sram_a_even.u_macro/A_ADDR[6]   required 10.954   arrival 10.553   slack 0.401 (MET)
   u_view_buffer.u_sram_a_odd.u_macro/A_ADDR[6]    required 10.793   arrival  9.949   slack 0.844 (MET)
   u_view_buffer.u_sram_b_even.u_macro/A_ADDR[7]   required 10.812   arrival 10.658   slack 0.153 (MET)
   u_view_buffer.u_sram_b_odd.u_macro/A_ADDR[6]    required 10.757   arrival 10.116   slack 0.641 (MET)

The column A path to ``A_ADDR[6]`` runs through 27 cells from
``u_read_sched_a.z[3][1]`` to the address multiplexer ``_43749_``
(``sg13g2_mux2_1``), none of them an ``sg13g2_dlygate*``.

Next steps
----------

* An ECO on the routed database (``flow/eco.tcl``): ``repair_design`` for the
  ring nets, setup repair with scan_en held low, hold repair, and a new
  route. Its first tries stopped in the router: buffer removal during
  ``repair_timing`` stopped the global router (GRT-0013), and an incremental
  detailed route stopped on pins without access points (DRT-1231).
* In the placement stage, hold the ring's staging, prefetch and entry
  registers beside their macros' pins, as the loop regions do for the read
  schedulers.
* Write ``written`` in ``rbn_config`` as six named registers, so that
  synthesis keeps them as flip-flops with the RTL's names.
