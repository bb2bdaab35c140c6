Size at synthesis
=================

``make synth`` on the full RTL, cells counted by ``flow/synth.tcl`` from
Yosys's statistics at the slow corner, buffers and tie cells aside. LANES sets
the number of lane datapaths and is the only sizing parameter.

======  ======  ========  ===========  =========  ===========
LANES   Cells   Buffers   Logic cells  Registers  Clock gates
======  ======  ========  ===========  =========  ===========
4       24,834  1,036     23,796       2,736      20
2       20,215  843       19,370       2,545      18
======  ======  ========  ===========  =========  ===========

Both settings are under the planned 31,000 cells, and LANES = 4 is the nearer,
so the design uses it. These counts are from the first synthesis of the
complete RTL (flat, ABC for the full period). LANES = 2 was synthesized only
for this count.

The netlist of run place-6 (hierarchy kept through ABC, tighter ABC targets
and the two-cycle lane product) has 28,271 cells, of which 27,097 are logic
cells and 3,047 registers. Scan replacement, the tie cells for the
registers' unused reset pins, and placement repair come on top.
