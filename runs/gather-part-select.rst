View-buffer gather read through Yosys
=====================================

The first mutant run (``signoff run signoff/kaweah_rbn.toml --only
lock,design,bench,coverage,mutants``) failed every bench run before any mutant
was applied. The mutant check simulates the RTL as Yosys reads it, and in that
design lanes 1 to 3 of ``bp_sample`` were always zero::

   ERROR cycle 4153 [back2back   ] view 0 plane 0 channel 1 (lane 1): 0000, expected 5666
   ERROR cycle 4153 [back2back   ] view 0 plane 0 channel 2 (lane 2): 0000, expected 9d0b

The same sources passed in Verilator, so the synthesized netlist would have
carried the fault while the bench showed none.

Cause
-----

We wrote the Yosys reading of the RTL (``read_slang``, ``proc``, ``flatten``)
back to Verilog and ran the bench on it. The lanes' inputs ``row_low`` and
``row_mid`` had only their low 16 bits set, so the words in the macros held
channel 0 only. The view buffer's gather register was written with a variable
part-select, ``gather[16*smp_chan[1:0] +: 16] <= smp_data``, and Yosys kept
only the lane-0 slice of it.

Fix
---

The gather register is now written in a loop over the four lanes with a
compare on ``smp_chan[1:0]``. The same twelve bench runs then passed on the
Yosys reading, and the mutant check ran: 2 of 2 items passed, with four
survivors listed in the README.

A check on the gate-level netlist (``gatesim``) would have found the same
fault; it has not been run yet, since it needs the final netlist.
