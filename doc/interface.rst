====================
Kaweah-RBN interface
====================

Kaweah-RBN takes fan-beam views from the chip's view-fetch unit on its west
edge and sends tilted-plane samples to the backprojector on its east edge.
Both sides are valid-only, with no backpressure. Each input goes to a
register in ``rbn_ingress``, each ``bp_*`` output comes from a register in
``rbn_egress``, and ``st_*`` come straight from registers. This document
defines what is seen at the ports. The arithmetic behind the samples is in
the specification.

Ports
=====

The top module is ``kaweah_rbn`` with the parameter ``LANES`` (2 or 4,
default 4).

.. list-table::
   :header-rows: 1
   :widths: 16 7 12 8 57

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - west
     - The only clock
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, active low, synchronous to ``clk``
   * - ``vf_valid``
     - in
     - 1
     - west
     - A word is on ``vf_tag`` and ``vf_data``
   * - ``vf_tag``
     - in
     - 1
     - west
     - 0 for a data word, 1 for a packet
   * - ``vf_data``
     - in
     - 64
     - west
     - Four samples, or a packet
   * - ``bp_valid``
     - out
     - 1
     - east
     - All lanes hold a sample
   * - ``bp_first``
     - out
     - 1
     - east
     - High with the first output group of a view (plane 0, channel 0)
       and low in all other cycles
   * - ``bp_sample``
     - out
     - 16 x ``LANES``
     - east
     - Lane i in bits [16i+15:16i]
   * - ``st_error``
     - out
     - 6
     - north
     - Sticky error flags
   * - ``st_ring_count``
     - out
     - 9
     - north
     - Ring entries held, 0 to 256
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - west
     - Scan chain inputs (unread in the RTL)
   * - ``scan_out``
     - out
     - 8
     - east
     - Scan chain outputs (0 in the RTL)

``scan_en`` must be held at 0 in functional use. While it is high, no macro
is accessed.

Data words
==========

A view is 4,096 data words (``vf_tag`` = 0) in detector-row order. Word w holds
row w >> 8 and parallel channel w mod 256, so w = row * 256 + channel (row 0 to
15, channel 0 to 255). Each word carries the four 16-bit unsigned fan-beam
samples around one parallel-beam sample.

==============  ==========  ====================================
Bits            Sample      Meaning
==============  ==========  ====================================
[15:0]          s(v0,c0)    lower view, lower channel
[31:16]         s(v0,c1)    lower view, upper channel
[47:32]         s(v1,c0)    upper view, lower channel
[63:48]         s(v1,c1)    upper view, upper channel
==============  ==========  ====================================

Views are delimited by count alone. A view is the next 4,096 data words after
reset, after the previous view, or after a ``SYNC`` packet. Packets are not
counted, and gaps (``vf_valid`` low) may fall anywhere.

Brackets
--------

The block computes the channel weight and the view weight of each word from
the wrapping 24-bit recurrences of the per-scan registers (see the wedge
rebinner in the specification). The fetch unit must pick c0, c1, v0 and v1
from the integer part of the same recurrences, run with the same register
values (those active for the view) at unbounded integer width. For the channel bracket of parallel
channel c in any row::

   X(c)  = base * 2^24 + CHAN_START + c * CHAN_STEP + CHAN_ACCEL * c * (c-1) / 2
   c0    = floor(X(c) / 2^24)        c1 = c0 + 1
   wc(c) = (X(c) mod 2^24) >> 12     (the block's weight)

where ``base`` is the fetch unit's channel origin for the row, and
``CHAN_STEP`` and ``CHAN_ACCEL`` are taken as signed. The view bracket follows
the same rule with the ``VIEW_*`` registers. Bracketing from any other
arithmetic (a rounded second difference, for example) can differ from the
block's fraction by a few units in the last place, and where the fraction
is near a wrap the output then moves by a whole channel or view.

For example, with ``base`` = 57, ``CHAN_START`` = 0xFFF000, ``CHAN_STEP`` =
0x002000 and ``CHAN_ACCEL`` = 0, channel 0 has c0 = 57 and weight 4095, and
channel 1 has X = 58 * 2^24 + 0x001000, so c0 = 58 and weight 1. With
``CHAN_START`` = 0x001000 and ``CHAN_STEP`` = 0xFFE000 (-0x002000), channel 1
has c0 = base - 1 and weight 4095.

Packets
=======

A word with ``vf_tag`` = 1 is a packet. Its opcode is ``vf_data[63:56]``.
Packets may fall anywhere between data words, and bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Opcode
     - Name
     - Fields
   * - 0x00
     - ``PAD``
     - None. Ignored, sets no flag (release 1.2, level ``kaweah_rbn_eco1``)
   * - 0x01
     - ``REG_WRITE``
     - [51:48] register index, [23:0] value
   * - 0x02
     - ``RING_A``
     - [23:0] offset O, [47:24] slope S
   * - 0x03
     - ``RING_B``
     - [15:0] curvature A, [27:16] redundancy weight W, [47:28] plane spacing P
   * - 0x04
     - ``SYNC``
     - [8:0] drop count N (0 to 256, a larger value is taken as 256)
   * - 0x05
     - ``CLEAR``
     - [5:0] mask, each set bit clears that bit of ``st_error``
   * - other
     -
     - Ignored, sets ``BAD_PACKET``

A padding packet lets the fetch unit fill a burst with zero packet words
(``vf_tag`` = 1, ``vf_data`` = 0). It may
stand anywhere a packet may, also between a ``RING_A`` and its ``RING_B``,
which it leaves paired, and in the first cycle in which a word can be
accepted after reset. Its other bits are ignored. The base level ``kaweah_rbn``
(releases 1.0 and 1.1) has no padding packet and takes opcode 0x00 as
unknown, so it sets ``BAD_PACKET``.

For example, ``REG_WRITE`` of 0x000123 to ``CHAN_STEP`` is the word
0x0101_0000_0000_0123, and a ``SYNC`` that drops two entries is
0x0400_0000_0000_0002.

Per-scan registers
==================

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Index
     - Register
     - Format
     - Use
   * - 0
     - ``CHAN_START``
     - u24, U0.24
     - Channel weight fraction at channel 0
   * - 1
     - ``CHAN_STEP``
     - s24, 2^-24
     - First difference of the channel position
   * - 2
     - ``CHAN_ACCEL``
     - s24, 2^-24
     - Second difference of the channel position
   * - 3
     - ``VIEW_START``
     - u24, U0.24
     - View weight fraction at channel 0
   * - 4
     - ``VIEW_STEP``
     - s24, 2^-24
     - First difference of the view position
   * - 5
     - ``VIEW_ACCEL``
     - s24, 2^-24
     - Second difference of the view position

A ``REG_WRITE`` with another index changes nothing and sets ``BAD_PACKET``.
Each register has a written copy, loaded by ``REG_WRITE``, and an active copy,
loaded from the written copy when word 0 of a view is accepted. Word 0 already
uses the new values. Reset clears both copies to 0, which gives weight 0 at
all channels, so each rebinned sample is then s(v0,c0).

Ring entries
============

An entry is sent as a ``RING_A`` packet followed by a ``RING_B`` packet, and
is committed at the ``RING_B``. Entries are used by views in the order they
are committed, one per completed view.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 18 32

   * - Field
     - Packet
     - Bits
     - Format
     - Unit
   * - O, offset of plane 0
     - ``RING_A``
     - [23:0]
     - s24, Q6.18
     - rows
   * - S, slope
     - ``RING_A``
     - [47:24]
     - s24, Q6.18
     - rows per channel
   * - A, curvature
     - ``RING_B``
     - [15:0]
     - s16
     - 2^-18 row per channel squared
   * - W, redundancy weight
     - ``RING_B``
     - [27:16]
     - u12, U1.11
     - 2048 is 1.0
   * - P, plane spacing
     - ``RING_B``
     - [47:28]
     - s20
     - 2^-18 rows per plane

Plane p (0 to 31) lies at z_p(c) = O + p*P + S*c + A*c*(c-1)/2 rows at channel
c. The entry is checked at commit against four bounds, all inclusive and
computed at full width::

   |S| <= 2^14        |S + 255*A| <= 2^14        |O| <= 2^22        |O + 31*P| <= 2^22

In rows, the slope stays within 1/16 row per channel, and planes 0 and 31
start within 16 rows of row 0. An entry that breaks any bound is stored flat
(O = S = A = P = 0, W kept) and sets ``RING_BOUND``. A flat entry gives
row 0 at all channels of all planes, weighted by W.

A ``RING_B`` with no ``RING_A`` staged commits a placeholder and sets
``RING_PAIR``. A ``RING_A`` that finds one already staged commits a placeholder
in place of the staged one, stages the new one and sets ``RING_PAIR``. A view
that takes a placeholder is suppressed. Any commit, entry or placeholder,
that finds 256 entries held is dropped and sets ``RING_FULL``.

An entry serves its view when its ``RING_B`` is on ``vf_*`` at least 3
cycles before the view's last data word, and all entries committed before it
has been taken or discarded. This holds whatever packets
follow the ``RING_B``.

Status
======

``st_error`` bits are sticky until cleared by a ``CLEAR`` packet.

.. list-table::
   :header-rows: 1
   :widths: 7 22 71

   * - Bit
     - Flag
     - Set when
   * - 0
     - ``BAD_PACKET``
     - A packet has an unknown opcode other than 0x00 or a ``REG_WRITE`` an
       unknown index (at level ``kaweah_rbn``, 0x00 is unknown too)
   * - 1
     - ``RING_FULL``
     - A commit (entry or placeholder) finds 256 entries held and is dropped
   * - 2
     - ``RING_BOUND``
     - A committed entry breaks a bound and is stored flat, also when a
       pending discard drops it on arrival. When it finds 256 entries
       held, only ``RING_FULL`` is set.
   * - 3
     - ``RING_PAIR``
     - A ``RING_B`` comes with no ``RING_A`` staged, or a ``RING_A`` with one
       already staged (a placeholder is committed)
   * - 4
     - ``VIEW_SUPPRESSED``
     - A view gives no output (no entry ready at its take, or a placeholder)
   * - 5
     - ``PARTIAL_VIEW``
     - A ``SYNC`` discards a partial view

``st_ring_count`` is the number of entries and placeholders committed and not
yet taken or discarded, including the one held for the next view. It does not
exceed 256 and does not wrap. Both status outputs follow their cause within 20
cycles, so a testbench can compare them after 20 cycles with no input word.

Output
======

The output of one view is 8,192 samples in the order plane 0 to 31, and within
a plane, channel 0 to 255. Lane i carries the channels c with c mod ``LANES``
= i.

==========  ================================  ===================================
``LANES``   One group (channels 4g to 4g+3)   ``bp_valid``
==========  ================================  ===================================
4           lanes 0 to 3 carry 4g to 4g+3     high every other cycle, 2,048 times
            in one cycle, the next is idle    per view
2           lanes 0 and 1 carry 4g and 4g+1,  high in every cycle, 4,096 times
            then 4g+2 and 4g+3 next cycle     per view
==========  ================================  ===================================

Within a view the pattern has no gap. The first valid cycle of a view carries
``bp_first`` (plane 0, channels 0 to 3 with ``LANES`` = 4, channels 0 and 1
with ``LANES`` = 2). With back-to-back input the views follow one another
with the same pattern. ``bp_sample`` has no meaning while ``bp_valid`` is low.
A suppressed view gives no ``bp_valid`` at all. The next view still comes at
its own fixed latency.

Latency
=======

The latency runs from the cycle in which a view's last data word is on
``vf_*`` to the cycle in which that view's ``bp_valid`` and ``bp_first`` are on
the outputs. It is 16 cycles (at most 19), the same for all views, whatever
packets, gaps or views follow the last word.

Reset
=====

``rst_n`` is sampled into a two-flop pipeline, and the block is reset while
the pipeline's output is low. ``rst_n`` must be low for at least three
consecutive rising edges of ``clk``.

Let F be the first rising edge at which ``rst_n`` is sampled low. The
control state (valid bits, counters, pointers, flags), the ring, the per-scan
registers, the rebinner and the input and output registers are reset at edge
F + 2, and from then on ``bp_valid``, ``bp_first``, ``st_error`` and
``st_ring_count`` are 0 until new traffic gives them a value. The datapath
registers of the view buffer, plane sequencer, read schedulers and lanes have
no reset. Outputs may still change in the two cycles after F.

Let E be the first rising edge at which ``rst_n`` is sampled high again. Words
presented while ``rst_n`` is low, in the cycle that ends at E, and in the two
cycles after it are ignored. The first word that can be accepted is presented
in the third cycle after E (the cycle that ends at edge E + 3), and it is
treated as the first word after reset.

A reset ends a view in progress without a flag. The first data word accepted
afterwards is word 0 of a view written into pair A. A reset also clears both
copies of the per-scan registers, the ring (count, staging register, the entry
held for the next view, the pending discards) and ``st_error``, and stops the
output of a view in flight. The fetch unit must send the per-scan registers and
the ring entries again. The macros keep their contents, but nothing written
before the reset is read after it. The block has one clock domain, so this is
the only reset. After scan shift, a functional reset is needed before use.

Where requests meet
===================

Ring commit and prefetch read
-----------------------------

The ring macros are single-port, and a commit always takes the port. An entry
committed with no other entry held ahead of it goes into the prefetch register
from its write data and needs no read, so the packets after its ``RING_B``
cannot delay it. Any other entry is read when the prefetch register empties,
at a take or a discard, and each commit in that cycle or the next ones delays
the read by one cycle. A read that waits in this way has the 4,096 words of the
next view to land, so nothing is lost.

The base level ``kaweah_rbn`` (the frozen RTL) reads every entry from the
macros. There a commit in each of the cycles right after a view's own
``RING_B`` delays its read by one cycle, so the ``RING_B`` must come one cycle
earlier per such commit (specification, Engineering change 2).

A commit is judged against takes and discards in stream order, with one
exception. A ``RING_B``, or a ``RING_A`` that commits a placeholder, in the
cycle right after a ``SYNC`` is judged on the count held before that
``SYNC``'s discards, so with 256 entries held it is dropped and sets
``RING_FULL``. From the second cycle after the ``SYNC`` on, stream order holds.

View-buffer write and read at the ping-pong switch
--------------------------------------------------

The reads of a view end at least four cycles before the first write of the view
two later into the same pair, whatever the input timing. A write and a read
never meet on one macro, and the order needs no rule. The derivation is in
the specification under view buffer.

Packets at a view boundary
--------------------------

Words act in stream order, one per cycle.

* A ``REG_WRITE`` before word 0 of a view in stream order, even in the cycle
  right before it, is used by that view. A ``REG_WRITE`` after word 0 is used
  from the next view on. Two writes to one register before word 0 leave the
  later value.
* A ``REG_WRITE`` between the words of a view that is then discarded by a
  ``SYNC`` stays in the written copy, and the restarted view uses it.
* A ring entry serves a view if its ``RING_B`` comes no later than the latest
  cycle above. A ``RING_B`` that comes later, before or after the view's last
  data word, commits an entry that is not ready at the take. If no other entry
  is ready, the view is suppressed and that entry is discarded when it reaches
  the head of the ring, so the next view uses its own entry.
* A ``RING_A`` staged before a take stays staged across it, and across a
  ``SYNC``.

SYNC
----

A ``SYNC`` that finds the view being received with 1 to 4,095 words discards
those words and sets ``PARTIAL_VIEW``. With 0 words nothing is discarded and no
flag is set. In both cases the next data word is word 0 of a new view, written
into the same pair as the discarded one, and the discarded view takes no ring
entry.

Then N entries (placeholders included) are discarded, in order. They are the
entries after those of all views whose last word came before the ``SYNC``,
and before the entry of the next view. Entries not yet committed are discarded
when they arrive. For example, with entries E5, E6 and E7 committed, view 5
partial and a ``SYNC`` with N = 1, E5 is discarded and the next view uses E6.
When the fetch unit resends view 5, it sends N = 0 and view 5 uses E5. Drop
counts of several ``SYNC`` packets add up. Up to 511 pending discards are kept.
Beyond that the outcome is not specified.

Reset in mid-view
-----------------

A reset in mid-view discards the words received so far and sets no flag. A
view whose output is in flight stops at the edge at which the reset acts, and
its remaining samples are not sent. The first view after the reset is written
into pair A and uses the per-scan registers and ring entries sent after the
reset, since the reset clears both.

Brackets and weights
--------------------

The fetch unit's brackets and the block's weights meet in every data word.
They agree only when the brackets follow the rule under data words, and the
output for words bracketed any other way is not specified.

CLEAR and a flag set
--------------------

When a ``CLEAR`` and a new cause for the same flag act in the same cycle, the
flag stays set. A ``CLEAR`` at least 20 cycles after the word that caused a
flag (for ``VIEW_SUPPRESSED``, the view's last data word) clears it. Closer
than that the order is free, and the flag may stay set.
