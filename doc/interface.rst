Interface specification
=======================

Gharial-MAS assembles one detector module of a photon-counting CT gantry. Eight readout
chips in two rows of four sit under one CdTe sensor, and each chip sends one row of
counters at a time over a 32-bit AXI4-Stream link. The block corrects every pixel for
charge sharing with a 3x3 recombination across chip seams, splits the 2.5-pitch gap pixels
into virtual pixels and sends the module's rows out on two 128-bit AXI4-Stream outputs.
An AXI4-Lite slave loads the coefficients and reads the error counters.

This document gives what can be seen at the ports of both levels and at the registers.
Everything here is needed to verify the block, and the reference model in ``model/``
follows it bit for bit.

Module geometry
---------------

The lower chips are A0 to A3 from west to east and the upper chips B0 to B3, with Bi above
Ai. Each chip has 128 columns and 64 rows of pixels. Every chip reads out row 0 first,
from the module's outer edge, and row 63 last, at the horizontal gap. Columns are numbered
in readout order (local columns). Chips A0, A2, B0 and B2 read their columns from west to
east and chips A1, A3, B1 and B3 from east to west, so that:

* two horizontally adjacent chips meet at a seam where both have the same local column
  (A0 and A1 at column 127, A1 and A2 at column 0, A2 and A3 at column 127, and the same
  for the B row);
* local column x of chip Bi lies directly above local column x of chip Ai.

For one chip the side at local column 0 is its *first* side and the side at column 127 its
*last* side. A side is either a *seam*, facing another chip, or a *module edge*:

=====  ============  ============
chip   first side    last side
=====  ============  ============
A0/B0  module edge   seam (A1/B1)
A1/B1  seam (A2/B2)  seam (A0/B0)
A2/B2  seam (A1/B1)  seam (A3/B3)
A3/B3  module edge   seam (A2/B2)
=====  ============  ============

Row 63 of every chip faces row 63 of the chip above or below it across the horizontal gap.
Row 0 always lies on a module edge.

Pixels on a seam side (column 0 or 127 as the table gives) and in row 63 are *gap pixels*:
they sit under sensor pixels 2.5 pitches wide.

Counters and pixel words
------------------------

Each pixel has five 12-bit Gray-coded counters, planes 0 to 3 for the energy bins and
plane 4 for the summed charge. The block decodes them to binary at the link. A *pixel
word* is 60 bits, plane p in bits ``12p+11:12p``.

Correction
----------

For pixel (x, y) of one chip and for each plane p, three operands are formed from the 3x3
window of decoded counters around it:

* center ``c[p]`` (12 bits): the pixel itself;
* edge sum ``e[p]`` (14 bits): the four pixels at (x-1, y), (x+1, y), (x, y-1) and (x, y+1);
* corner sum ``k[p]`` (14 bits): the four pixels at (x±1, y±1).

A neighbor is taken across the chip boundary as follows.

================================  =================================================================
neighbor position                 value
================================  =================================================================
column -1, side is a module edge  0
column -1, side is a seam         the facing chip's column 0, same row
column 128, module edge           0
column 128, seam                  the facing chip's column 127, same row
row -1                            0 (outer edge)
row 64                            the chip across the gap, its row 63, same local column
row 64 and column -1 or 128       the diagonal chip's row 63 at column 0 or 127, or 0 if that side is a module edge
================================  =================================================================

Every pixel has a position class, from its local coordinates and the chip's sides:

=====  ===========  ===========================================================================
class  name         pixels
=====  ===========  ===========================================================================
0      interior     all others
1      next to gap  not a gap pixel, and in row 62 or in the column next to a seam column
                    (column 1 where the first side is a seam, column 126 where the last side
                    is a seam)
2      gap          in a seam column or in row 63, not both
3      corner gap   in a seam column and in row 63
=====  ===========  ===========================================================================

The coefficient set has, for each class, three lower-triangular 5x5 matrices: Kc (center),
Ke (edge) and Kk (corner). Entries are signed 16-bit numbers in Q2.14 (16384 is 1.0). The
corrected value of plane i is

.. math::

   s_i = \sum_{j \le i} \left( Kc_{ij} c_j + Ke_{ij} e_j + Kk_{ij} k_j \right)

   out_i = \min(65535, \max(0, \lfloor (s_i + 8192) / 16384 \rfloor))

The sum is exact (34 bits signed suffice). A corrected pixel is 80 bits, plane i in bits
``16i+15:16i``. A pixel is counted as *saturated* when the rounded value of any plane lies below 0 or
above 65535 (a value of exactly 0 or 65535 is not clipped).
After reset every class has Kc = identity (16384 on the diagonal) and all other entries 0,
so each plane passes its center counter unchanged.

Gap pixel split
---------------

A corrected gap pixel of value v (per plane) is split into two outer virtual pixels of
``q(v) = floor(2v/5)`` and a remainder ``r(v) = v - 2 q(v)``. At a seam the two remainders
of the facing gap pixels form the shared middle virtual pixel ``r(a) + r(b)``. Counts are
conserved exactly. Each plane is split on its own.

In x, each row of four chips becomes a module row of 4 x 128 + 3 x 3 = 521 pixels. In y,
the A chips' row 63 and the B chips' row 63, each already split in x, become five virtual
rows: two rows of q(vA), the middle row r(vA) + r(vB) and two rows of q(vB). A frame is
63 + 5 + 63 = 131 module rows. The corner gap pixels are split first in x and then in y.

Slot order
----------

The eight chips are processed in lockstep, and local column x of every chip is handled in
the same slot. The output streams send pixels in slot order, not in physical order. For a
row of the lower chips, the pixels of slot x are, in this order:

=========  ====================================================================================
column x   pixels sent
=========  ====================================================================================
0          A0[0], q(A1[0]), q(A1[0]), r(A1[0]) + r(A2[0]), q(A2[0]), q(A2[0]), A3[0]
1 to 126   A0[x], A1[x], A2[x], A3[x]
127        q(A0), q(A0), r(A0) + r(A1), q(A1), q(A1), q(A2), q(A2), r(A2) + r(A3), q(A3), q(A3)
=========  ====================================================================================

(In row 127 entries, every chip's value is its column 127.) The upper row is sent the same
way with B0 to B3. For x from 0 to 127 that gives 7 + 4 x 126 + 10 = 521 pixels a row.

Link input (``link0_`` to ``link7_`` at the top, ``link_`` at the partition)
--------------------------------------------------------------------------------

=========  ===  =====  ======================================================
signal     dir  width  function
=========  ===  =====  ======================================================
tdata      in   32     packet word
tvalid     in   1      word valid
tready     out  1      word accepted when tvalid and tready are both high
tlast      in   1      last word of a packet
tuser      in   1      first word of a packet
=========  ===  =====  ======================================================

Link k carries chip k in the order A0, A1, A2, A3, B0, B1, B2, B3 (k = 0 to 7).

One packet carries one chip row in 242 words:

=========  ===================================================================================
word       content
=========  ===================================================================================
0          header, with tuser = 1: frame number in bits 15:0, row number (0 to 63) in bits
           21:16, bits 31:22 reserved and zero
1 to 240   payload: plane 0's 128 counters, then planes 1 to 4. Each plane's counters are
           packed LSB first, column 0 first, counter n in bits 12n+11:12n of the plane's
           1536-bit string, which fills 48 words (word w holds bits 32w+31:32w)
241        the CRC in bits 31:0, as zlib returns it, with tlast = 1
=========  ===================================================================================

The CRC is CRC-32 as in IEEE 802.3 and zlib (polynomial 0x04C11DB7 reflected, initial value
0xFFFFFFFF, final inversion) over words 0 to 240, each taken as four bytes, least significant
byte first.

The block accepts at most three words in any four consecutive cycles, because eight counters
arrive in three words and the row store takes two counters a cycle. ``tready`` is also low
while both row buffers of the chip are full, and while the chip's logic is in reset.

A packet is rejected, and counted, when:

* its CRC word does not match (CRC error);
* tuser is high on a word other than the first, tlast is high before word 241 (the header
  included) or low on it,
  the reserved header bits are not zero, or the row number is over 63 (framing error). A
  word with tuser high always starts a new packet, and the packet that it cuts short is
  rejected. After a framing error, words without tuser are dropped until the next tuser.

A rejected packet is counted once: a framing error is found as its word arrives, and the
CRC is compared only for a packet whose framing was good. Words without tuser while no
packet is open are dropped without counting.

After reset no packet is used until the first ``frame_sync`` pulse that the block takes
(section Frame sync), while ``tready`` behaves as usual. A packet is used only when its header
is taken at a clock edge after the edge at which that pulse is sampled high. A packet whose
header is taken at that edge or before is accepted and dropped whole, without counting,
alike on every link, so that all chips start on the same exposure. Its later words, faults
included, are dropped with it and count nothing.

Row handling
------------

Each chip's rows are used in frame order. The block expects row r of frame f. A frame
begins with row 0. The first frame after reset takes each chip's number from that chip's first
packet used, so the eight chips' numbers need not be equal. Frame numbers count modulo 65536
and compare in serial arithmetic: g is newer than f when (g - f) mod 65536 lies in 1 to 32767,
and g is older than f when it is neither f nor newer, 32768 frames away included.

When the pipeline needs row r, it takes the oldest good packet received and compares its
tag (g, s):

================================================  ===========================================
case                                              action
================================================  ===========================================
(g, s) = (f, r)                                   the row is used
same frame and s > r, or g newer than f           row r is missing: it is processed as zeros,
                                                  counted as missing, and the packet is kept
same frame and s < r, or g older than f           the packet is late: dropped and counted
no good packet, r > 0, for ROW_TIMEOUT cycles     row r is processed as zeros and counted as a
                                                  timeout
no good packet, r = 0                             the block waits (frames may have gaps)
================================================  ===========================================

Row 0 of every frame, the first included, is decided for the eight chips together, once
every chip holds a good packet for it. For the first frame that is any packet, and a first
packet of row r > 0 makes that chip's rows 0 to r - 1 missing. For a later frame, a chip
whose frame was f expects frame f + 1, and drops late packets as above until its oldest
good packet (g, s) is of that frame or newer. The chip's step is then (g - f - 1) mod 65536,
0 for the expected frame. Every chip then expects frame f + 1 plus the smallest of the eight
steps, for which the table applies from row 0 on. Where every chip steps alike (frames with
gaps), the module steps with them. A chip that has lost whole frames while the others have
not processes the frames that it lacks as zeros, each row counted as missing, and keeps its
newer packets for the frame that they belong to. The decision takes the same time whatever
the steps. A chip that sends no packet, or only packets older than its
expected frame, holds the module at row 0 until it sends one or a reset.

The block waits at row 0 without freezing, so ``STALL`` does not count that wait. A row that
was given as zeros after a timeout and arrives later is late. A damaged or lost row
therefore costs only that row, a lost frame only that frame, and later rows and frames keep
their positions.

Row timeout
~~~~~~~~~~~

A chip waits for row r > 0 from the first cycle in which its pipeline needs the row and it
holds no good packet for it. That cycle is cycle 0 of the wait, and in cycle n the chip has
waited n cycles. The count runs on ``clk`` and goes on while the pipeline is frozen. The row
times out at the end of the first cycle n in which the ROW_TIMEOUT value in force is not 0
and is at most n. With an unchanged value T the row therefore times out at the end of cycle
T. The wait ends earlier when a good packet of the row, of a later row or of a newer frame
becomes the oldest one held, and the table above then applies.

A ROW_TIMEOUT write during a wait is compared with the cycles already waited from the cycle
in which it comes into force (partition interface, section Row wait). For a value V in
force from cycle m of the wait:

=========================================  ======================================================
write                                      outcome
=========================================  ======================================================
0 < V <= m, before the timeout             the row times out at the end of cycle m
V > m, before the timeout                  the wait goes on, and the row times out at the end of
                                           cycle V unless it ends earlier
V = 0, before the timeout                  the row does not time out unless a later write
                                           sets another value
any V, once the row has timed out          none, the timeout stands until the next pass
                                           starts and the row is processed as zeros
=========================================  ======================================================

A timed-out row releases the freeze, and the other chips may already be moving on with it,
so a later write must not withdraw the timeout. The value in force when the next wait starts
applies to that wait.

Output streams (``strm0_`` and ``strm1_``)
------------------------------------------

=========  ===  =====  ========================================================
signal     dir  width  function
=========  ===  =====  ========================================================
tdata      out  128    beat
tvalid     out  1      beat valid
tready     in   1      beat taken when tvalid and tready are both high
tlast      out  1      last beat of a packet
tuser      out  1      start of frame, on the first beat of each frame's row 0
=========  ===  =====  ========================================================

Stream 0 carries the lower chips and stream 1 the upper chips. A packet is a string of
80-bit pixels in slot order, pixel n in bits 80n+79:80n, cut into 128-bit beats (beat b
holds bits 128b+127:128b), with zeros after the last pixel.

==============================  ==========  =========  =========================================
packet                          stream      beats      content
==============================  ==========  =========  =========================================
row y, y = 0 to 62              0 and 1     326        the 521 pixels of row y of A or B chips
gap rows                        0           977        slot by slot: for each column x, the
                                                       slot's pixels of q(vA) (first 2/5 row),
                                                       of q(vA) again, then of r(vA) + r(vB)
gap rows                        1           652        for each column x, the slot's pixels of
                                                       q(vB), then q(vB) again
==============================  ==========  =========  =========================================

The gap-row packets are the last of each frame. After reset both streams start with row 0
of the first frame. Each stream keeps its own order; the two streams are not aligned with
each other beyond the shared frame.

``tvalid`` stays high until the beat is taken, and tdata, tlast and tuser hold meanwhile.
A stream that is held back long enough stops all processing through the freeze, and then
the links through ``tready``. No data is lost.

Throughput
----------

A pass over one row has 130 slots (128 columns and one halo slot at each end) of P cycles,
with P = ceil(45 / LANES). At the chosen LANES of 15 or 16, P = 3 and the slots take 390
cycles. The gap splitter's store holds the freeze for two more cycles in every pass before
the gap pass (counted in ``STALL``), after the long slots of columns 0 and 127 (7 and 10
pixels), so a row takes 392 cycles. A frame takes 63 such passes and the gap pass, which is
paced by stream 0's 977 beats. With back-to-back frames and both streams always ready, a
frame takes at most 26,000 cycles between start-of-frame beats (51,900 frames/s at
1.35 GHz), whatever the steps between their frame numbers.

A separate fill pass takes 136 cycles and needs row 1 from its last four cycles on. A frame
whose row 0 is not decided by the start of the gap pass, because a packet arrives late,
takes such a pass after the gap pass.

AXI4-Lite slave (``axil_``)
---------------------------

The slave runs on ``axil_clk``, which is ``clk`` divided by two inside the block. Its port
signals are timed against ``axil_clk``.

==========  ===  =====  ==========================================
signal      dir  width  function
==========  ===  =====  ==========================================
awaddr      in   14     write byte address
awvalid     in   1
awready     out  1
wdata       in   32
wstrb       in   4      byte strobes
wvalid      in   1
wready      out  1
bresp       out  2      OKAY (0) or SLVERR (2)
bvalid      out  1
bready      in   1
araddr      in   14     read byte address
arvalid     in   1
arready     out  1
rdata       out  32
rresp       out  2      OKAY (0) or SLVERR (2)
rvalid      out  1
rready      in   1
==========  ===  =====  ==========================================

``div_phase`` is an output on ``clk``: it is high in the ``clk`` cycle that ends with a rising
edge of ``axil_clk``. A master that runs on ``clk`` samples it to find the divider's phase.
It is launched and timed on ``clk``, not on ``axil_clk``.

The slave takes one write and one read at a time. A write is accepted when both its address
and its data have arrived, in either order, and its response follows once the register is
written. Bits 1:0 of awaddr and araddr are ignored. Registers are 32 bits, made of two
16-bit halves; a half is written only when both of its byte strobes are set.

If a write and a read arrive together, the write is done first. A read of an address that a
write is changing returns the new value when the write's response has already been given,
and otherwise either value.

Register map
~~~~~~~~~~~~

=================  ================================================================
byte address       region
=================  ================================================================
0x0000 to 0x1FFF   partition k (k = 0 to 7) at 0x0400 k: its registers below
0x2000 to 0x23FF   broadcast: a write goes to all eight partitions; a read returns
                   partition 0's register
0x3000 to 0x300F   top registers
other              SLVERR, no write, read data 0
=================  ================================================================

Partition registers (word offset = byte offset / 4):

===========  ===========  ======  ==================================================================
word         name         access  content
===========  ===========  ======  ==================================================================
0 to 89      COEF         RW      coefficient n = 2w in bits 15:0, n = 2w + 1 in bits 31:16, with
                                  n = 45 class + 15 term + t, term 0 = Kc, 1 = Ke, 2 = Kk, and
                                  t = i(i+1)/2 + j for entry (i, j), j <= i
96           ERR_LINK     RW1C    CRC errors in 15:0, framing errors in 31:16
97           ERR_ROW      RW1C    missing rows in 15:0, late packets in 31:16
98           ERR_PIPE     RW1C    row timeouts in 15:0, saturated pixels in 31:16
99           ERR_SEAM     RW1C    seam parity errors in 15:0; bits 31:16 read 0
100          ROW_TIMEOUT  RW      row timeout in cycles in 15:0 (reset 4095, 0 waits forever, see
                                  Row timeout); bits 31:16 read 0
other        (none)               SLVERR, no write, read data 0
===========  ===========  ======  ==================================================================

Error counters are 16 bits and stop at 65535. Writing a half of an error register clears
that counter (the written value is ignored). Whether a count that meets a clear of its counter
in the same cycle is lost or kept depends on the release (section Releases). Section Counter
timing gives the cycles in which counts and clears take effect.

Top registers:

=====  ============  ======  ==========================================================================
word   name          access  content
=====  ============  ======  ==========================================================================
0      ID            RO      identifies the release, see Releases
1      FRAME_SYNC    RO      frame_sync pulses since reset in 15:0, wrapping; bits 31:16 read 0
2      FRAMES_OUT    RO      start-of-frame beats sent on stream 0 in 15:0, wrapping; bits 31:16 read 0
3      STALL         RW1C    cycles with the freeze active in 15:0, saturating; bits 31:16 read 0
=====  ============  ======  ==========================================================================

A write of bits 15:0 of STALL clears it in the same way as an error counter. A write to ID,
FRAME_SYNC or FRAMES_OUT is answered OKAY and changes nothing.

A coefficient write takes effect for each coefficient in the pixel in progress or the next
one, so the two coefficients of one word can change in different pixels. Software writes
coefficients between frames.

Counter timing
~~~~~~~~~~~~~~

Counts and clears take effect at ``clk`` edges. Here cycle n is the ``clk`` cycle that ends
with edge n, and a count and a clear meet when both take effect at the end of the same cycle.
At the partition, a cycle in which ``lock_freeze_i`` is low is an advancing cycle.

A clear takes effect at the end of the cycle given below. At the top, ``bvalid`` of the write
rises at the end of cycle b. When the slave is idle (no other read or write lies between the
end of its handshakes and the rise of its response's valid) and the later of the write's AW
and W handshakes completes at the end of cycle h, b is h + 8.

========================================  ===================
write                                     clear at the end of
========================================  ===================
partition, strobed on its configuration   cycle w + 1
bus (``cfg_``) in cycle w
top, error counter                        cycle b - 1
top, STALL                                cycle b - 4
========================================  ===================

A write from the top is strobed at its partition in cycle b - 2, so a ROW_TIMEOUT write is
in force from cycle b.

At the partition, a count changes its counter at the end of the cycle given below. CRC and
framing errors follow the link port. The other kinds come from the pipeline: each of them is
registered at the end of an advancing cycle and reaches the counter at the end of the next
cycle, frozen or not.

=====================  ========================================================================
count                  counter changes at the end of
=====================  ========================================================================
CRC error              cycle t + 3, where the packet's CRC word is taken in cycle t
framing error          cycle t + 2, where the word that shows the error is taken in cycle t. A
                       header that is bad and cuts a packet short counts twice, in cycles t + 2
                       and t + 3
saturated pixel        the first cycle in which ``pix_valid_o`` is high for the pixel
seam parity error      the cycle after the second advancing cycle after the one in which the
                       word is on its input. Errors found in the same cycle follow in later
                       advancing cycles, one in each
missing row r or       the cycle after the 21st advancing cycle before ``pix_valid_o`` rises for
timeout of row r,      the first pixel of row r - 1, counting the cycle at whose end it rises
r > 0                  as the first
missing row 0          in a wait, the cycle after the second advancing cycle after the first
                       cycle of the wait in which ``lock_fill_i`` is high.
                       When the gap pass fills the next frame's row 0, the cycle after the 23rd
                       advancing cycle before ``pix_valid_o`` rises for the first pixel of row
                       63, counted in the same way
late packet            the cycle after the advancing cycle that follows the one at whose end the
                       packet is dropped
=====================  ========================================================================

The partition checks the input of each seam side in the second advancing cycle after each one
at whose end it loads its own output of that side, which is where a word from the facing
partition arrives through the register between them.

A late packet is dropped at the end of the first advancing cycle in which it is the oldest good
packet held while the partition decides on a row: in the last four cycles of a pass that takes
a row from the link, in a wait, and, for the next frame's row 0, over the span in which
``lock_row0_ready_o`` can rise (partition interface, section Lockstep). In a wait the
partition lowers ``lock_stall_o`` for one or two cycles at a time while a late packet is held,
so that the freeze lets the packet be dropped. When a wait ends with a missing row or a
timeout, ``lock_stall_o`` falls, and the counter changes at the end of the fifth cycle counted
from the first one in which ``lock_freeze_i`` is low again, if it then stays low.

At the top, link k reaches its partition through S register stages: three for link 4, two for
links 5 and 6 and one for the others. A word of a packet other than its header, taken at the
top port after at least two idle cycles on its link, is taken by the partition S cycles later,
and the table above then applies with t counted at the partition. Other words can wait longer
in the stages. The top shows neither the pixel bus nor the freeze, so the other kinds have no
fixed cycle at its ports, but two of them count in runs. STALL counts at the end of every cycle
in which the partitions' ``lock_freeze_i`` is high, which end with the edges from n + 2 on in
section Freeze, so a clear during a freeze always meets a count. A partition finishes a pixel
in every P-th advancing cycle, so while nothing is frozen a run of saturated pixels counts in
every P-th cycle.

Frame sync
----------

``frame_sync`` is a one-cycle pulse on ``clk``. A pulse in the first six ``clk`` cycles with
``rst_n`` high after a reset is ignored. The first pulse taken after reset sets the edge from
which link packets are used (see Link input), and every pulse taken is counted in FRAME_SYNC.

Clocks and resets
-----------------

===========  ===================================================================
clock        source
===========  ===================================================================
clk          port, 740.7 ps (1.35 GHz); 10 ns in scan shift
axil_clk     clk divided by two inside the top, rising with every second clk edge
===========  ===================================================================

================  =====================================================  ==============
reset             clears                                                 minimum length
================  =====================================================  ==============
``rst_n``         everything: partitions, top, AXI4-Lite slave           8 clk cycles
``rst_axil_n``    the AXI4-Lite slave only                               4 axil_clk cycles
================  =====================================================  ==============

Both are active low and may fall at any time. Each is taken through a synchronizer whose
output asserts and releases on a clock edge, and which drives the synchronous resets of the
logic. On its own, the falling input also forces low, at once, every ready and valid output
of its interfaces (link tready, stream tvalid, and the AXI4-Lite readies and valids), so no
transfer completes on the first edge of a reset.

After ``rst_n`` rises, the link ports and the AXI4-Lite slave first accept a transfer once
every partition has left reset. ``rst_axil_n`` alone leaves the coefficients, counters and
pixel processing untouched; a transfer cut by it was either done whole or not at all.
``rst_n`` alone drops any transfer on the AXI4-Lite slave, which then must not be waiting
for a response.

The minimum lengths cover the two-stage synchronizers and one more edge for every register
that they reset: rst_n's four-stage pipeline to the partitions keeps its length, and
``axil_clk`` keeps running through both resets.

Freeze
------

If any partition or the gap splitter's pixel store asks to stall, all pixel processing stops
together: every register of the partitions' pipelines, the top's seam registers, the pixel
path and the store's writes. The requests are ORed into one register. If that register is
high after clock edge n, none of these registers changes at edge n+2 or later until it
falls, and processing restarts at the second edge after it falls. The SRAMs make no access
while frozen. The links keep receiving.

Releases
--------

Releases 1.0, 1.1 and 1.3 share one function, as this specification gives it. Release 1.2
differs from them in two points only:

===================================  =========================  ===========================
point                                releases 1.0, 1.1, 1.3     release 1.2
===================================  =========================  ===========================
``ID``                               0x47A5_0001                0x47A5_0002
a count that meets a clear of its    the clear wins and the     the count is kept and the
counter (the seven error counters    counter is 0               counter restarts at 1, also
of each partition and STALL)                                    from 65535
===================================  =========================  ===========================

The layouts of releases 1.1, 1.2 and 1.3 were built before the row-0 decision and the link
boundary took their present form, and differ from this specification in both:

===================================  ======================================================
point                                layouts of releases 1.1, 1.2 and 1.3
===================================  ======================================================
row 0 of a later frame (Row          each chip takes the frame of its own oldest packet
handling)                            that is not late, so a chip that loses a whole frame
                                     stays one frame off the others until the next reset
packets before the first             a header is used on link k when taken at the top's
``frame_sync`` (Link input)          port at edge n + 2 - S or later, where the pulse is
                                     sampled at edge n and S is the link's register
                                     stages (section Counter timing)
===================================  ======================================================
