Gharial-MAS design plan
=======================

Gharial-MAS assembles one detector module of a photon-counting CT gantry. Eight readout
chips, two rows of four under one CdTe sensor, each send their rows of Gray-coded counters
over a 32-bit AXI4-Stream link. The block corrects every pixel for charge sharing with a
3x3 recombination that reaches across the chip seams, splits the 2.5-pitch gap pixels into
virtual pixels, and packs the module's rows into two 128-bit AXI4-Stream outputs. It is
built in the ASAP7 kit for 1.35 GHz at the slow corner (SS, 0.63 V, 100 C).

The ports, registers and the arithmetic are given in the *Interface specification*, and
the partition's own ports in *Partition interface*. This document gives the structure, the
floorplan, the clocks and the budgets that follow from them.

Hierarchy
---------

=============  ======  ===================================================================
level          count   content
=============  ======  ===================================================================
gharial_part   8       one readout chip: link receiver, row reorder, line buffers, window,
                       correction lanes, coefficient and error registers, sequencer
gharial_mas    1       the partitions, link pipelines, seam registers, lockstep, gap
                       splitter, two stream packers, AXI4-Lite slave, clocks and resets
=============  ======  ===================================================================

The partition is hardened once and placed eight times. All eight are identical: a chip's
place in the module reaches the partition only through two strap inputs (first and last
side are seams or module edges) and through the top's wiring of its seam ports.

Partition
---------

================  ===================================================================
unit              function
================  ===================================================================
link_rx           AXI4-Stream slave, CRC-32 and framing checks, Gray decode, two
                  masked counter writes a cycle, at most three words in four cycles
reorder           two ``fakeregfile_128x64`` (1R1W, bit write mask), even columns in
                  one and odd columns in the other, each holding half of both row
                  buffers, with the buffers' frame and row tags
line_buf          two ``fakeram7_128x64`` (single port) holding rows y-1 and y
window            3x3 window of pixel words, halo columns from the seams, operands
                  (center, edge sum, corner sum) and the position class
corr_lanes        LANES multiply-accumulate lanes, 45 products a pixel in P cycles,
                  round, shift and saturate
coef_regs         180 coefficients, error counters, row timeout, configuration bus
part_ctrl         slot, phase, column, row and pass counters, fill, normal and gap
                  passes, row handling, stall request
seam_io           seam output and input registers, parity
================  ===================================================================

A pixel takes P = ceil(45 / LANES) cycles. Fifteen lanes give P = 3 with every product
slot used, and sixteen give P = 3 with three of 48 slots idle, so LANES is set at 15 or 16,
whichever comes nearest the partition's estimate of 36,000 cells. The choice and the
counts are kept in the run records.

A row pass has 130 slots: one for each of the 128 columns and a halo slot at each end,
which brings in the facing chip's edge column. At P = 3 the slots take 390 cycles, and in
every normal pass the gap splitter's store holds the freeze for two more after the long
slots of columns 0 and 127 (counted in ``STALL``), so a pass takes 392 cycles. The reorder's
two writes a cycle fill a row of 640 counters in 320 cycles, and the link, held to three
words in four cycles, delivers a packet of 242 words in about 323 cycles, so both stay ahead
of the pass.

A frame is a fill pass (row 0 into the line buffers), 63 normal passes for center rows 0 to
62, and the gap pass for row 63. In the gap pass each partition sends its row 63 across the
horizontal gap and takes the facing chip's row 63 as its row 64. When every partition
already holds the next frame's row 0 at the start of the gap pass, row 0 is written into
the line buffers during the gap pass and the next frame needs no fill pass. The choice is
made once at the top (the AND of the eight ``lock_row0_ready_o``) so that all partitions
take the same branch even when the links are not aligned. The same decision sets the next
frame's number. Each partition reports with its readiness how many frame numbers its oldest
packet lies beyond the expected frame (``lock_row0_step_o``, 15 bits), and the top sends
the smallest of the eight back with the fill (``lock_step_i``). Every partition then takes
the frame that lies that many numbers beyond its expected one, so the module steps by the
smallest step of the eight chips in one decision, whatever its size, and a chip that lost a
frame is not joined with another exposure of the others. The top registers the steps where
they arrive, takes the smaller of each pair in the next cycle and the smallest of the four
pairs, compared all at once, in the cycle after. Three levels of 15-bit comparison in one
cycle missed setup by 115 ps on the first layout. The take comes six edges after the last
readiness, in time for the fill inside the gap pass.

Seam exchange
~~~~~~~~~~~~~

The chips' readout directions are chosen so that two facing chips reach their common seam
in the same slot, and a chip and the one across the gap are at the same column in the same
slot. A halo word therefore travels in step with the local pixels. Every seam path is four
cycles from the sender's window register to the receiver's: the sender's output register,
one top register and the receiver's input register. Facing seams get their top register
too, so identical partitions capture every seam at the same point of their schedule. A
corner pixel reaches the diagonal chip in two hops (across the gap, then across the
vertical seam), which the gap pass's lead-in covers.

Lockstep and freeze
~~~~~~~~~~~~~~~~~~~

One freeze signal stops every pipeline register of every partition through clock gates,
and with the same timing the top's seam registers, the pixel registers and the writes into
the gap splitter's pixel store. The SRAMs' enables are gated by it as well, so a frozen macro
repeats no access. The stall requests of the eight partitions and of the gap splitter's store are
ORed into one register at the grid's center, and a second register broadcasts the freeze, so
the OR register high after edge n stops everything from edge n+2, and a request that a
partition registers at edge n stops it from edge n+3. The link receivers and the
configuration registers are never frozen. A signal from a frozen register that a
free-running register acts on is qualified by the freeze, so a held pulse acts once.

In every cycle after reset, every partition has the same pass, slot, phase and four-cycle
beat count (``pass``, ``slot``, ``phase`` and ``beat`` of
``part_ctrl``). The top releases all eight partition resets at the same edge, from copies of
one register, and a partition's sequencer moves only at edges that the shared freeze lets
through. The stall request of a partition that waits with a late packet at the head relies on
this. It drops the request in beats 2 and 3 of the count, and because every partition counts
alike, all waiting partitions release the freeze in the same two cycles, so the pop can act
while no sequencer leaves the end of its pass. The top's RTL asserts the rule
(``partitions_in_step``), because the testbench may not reach inside the design.

Top
---

================  ===================================================================
unit              function
================  ===================================================================
link_pipe         register slices for each link near the south and west edges, with one
                  more stage for the links of inner partitions (B1, B2) and two more for
                  B0's, which runs past A0; each slice carries the run tag beside the word
seam_route        the ten seam connections, one frozen register each way, placed midway
lockstep          stall OR and freeze broadcast, fill choice and smallest step, frame sync
                  and run flag
gap_split         a store of four slots of the chips' pixels, written with the freeze and
                  read freely, and the virtual pixels of the gap pixels, in x for every
                  row and in y in the gap pass, in slot order; it asks for a stall when
                  the store nears full
stream_pack       two packers, 8 pixels in 5 beats, packets and a skid buffer
axil_slave        AXI4-Lite on ``axil_clk``, register decode, configuration bus in the
                  core domain with per-partition select, broadcast and a read mux
clk_rst           divide-by-two clock gate for ``axil_clk``, reset synchronizers, the
                  partitions' reset pipeline
================  ===================================================================

Clocks and modes
----------------

==========  =================================================  ==========  ==========
clock       source                                             period      modes
==========  =================================================  ==========  ==========
clk         port ``clk``                                       740.7 ps    func
axil_clk    clock gate on ``clk``, enabled every second cycle  1481.4 ps   func
clk         port ``clk``                                       10 ns       shift
==========  =================================================  ==========  ==========

``axil_clk`` is generated from ``clk`` through a clock gate rather than a divider flop, so
it shares the root of the core tree and the transfers between the two domains are
synchronous and timed. ``div_phase`` leaves the block on ``clk`` and tells a core-clock
master where the divider stands. In test mode the gate is held open, so scan shift sees one
clock.

Setup uncertainty is 22 ps and hold uncertainty 5 ps. Every cell and net carries a 5%
early and late derate, and the SRAMs, whose views are typical only, 10%. SRAM outputs are
registered before any logic for the same reason.

The partition's tree feeds the clock pins of its four SRAMs from one level above their
nearest leaf, about 15 ps ahead of the registers, for the hold of the SRAM enables at FF.
Skew is judged over every clock sink, those SRAM clock pins included: 60 ps within a
partition and 120 ps across the hierarchy, at every corner and mode (``make checks``).
Release 1.0's partition reads 48.0 ps so (run p16). Release 1.3's reads 71.1 ps, a miss:
its settings clock 58 registers one buffer later as late inputs, up to 261 ps at SS, while
the SRAM clock pins stand at 190 ps.

Resets
~~~~~~

Each reset input goes to two synchronizers of its own clock. The first asserts and releases
on a clock edge and drives the synchronous resets of every register, so that every flop can
be a scan flop and a reset that falls just before an edge cannot split a transfer. The
second path is the raw input, which forces the port readies and valids of its interface low
at once. The core reset runs through a pipeline of equal length to all eight partitions,
and the AXI4-Lite slave takes its core-ready from the end of that pipeline.

Floorplan
---------

Partition
~~~~~~~~~

The partition is near-square, sized for 62% utilization at the start of placement from the
cell area after scan insertion and the four macros (two register files of 8.36 x 33.6 um and
two RAMs of 16.72 x 21.6 um, 1,284.1 um2 together). The floorplan stage takes the square
root of that area over 0.62 and rounds the core up to whole sites and row pairs, and the die
adds 1.296 um a side in x and 2.16 um in y, snapped to the top's 48 nm pin grid. The sizes
of the layout of run p7 are given below (see *Sizes*). Each macro's signal pins
lie on one long side, so the register files stand on the link edge (south in R0) and the
RAMs on the adjacent edge by the window, with their pin sides toward the logic. Pins: first
seam west, last seam east, vertical seam north, and link, pixel, lockstep and configuration
south. The partition routes on M1 to M6 and brings its supply pins out on M6.

Top
~~~

The top is an L: a square with its northeast ninth cut out for the module serializer and
its PLL. The eight partitions fill the other cells of a 3 x 3 grid with channels of at most
12 um, and the top's own logic stands in the channels, in the free ninth cell and in the
margins. The channels alone cannot hold that logic (11,050 um2 in the routed layout of run
t4) and still leave tracks for the buses, so the notch stands 40 um back from the
partitions' grid. The L that this leaves in the ninth cell, along the notch's inner edges,
holds the gap splitter and the packers beside their pins and the clock. The margins of
60 um on the east and north keep the notch at about a third of the die each way: the die is
433.728 x 439.83 um and the notch 133.056 x 135 um. The areas are given under *Sizes*. The
partitions stand as follows (row from south, column from west):

=====  ======  ===========
chip   cell    orientation
=====  ======  ===========
A0     (0,2)   MY
A1     (0,1)   R0
A2     (0,0)   MY
A3     (1,0)   MY
B0     (1,2)   R180
B1     (1,1)   MX
B2     (2,1)   R180
B3     (2,0)   MX
=====  ======  ===========

Seven seams face each other across a channel. A2 to A3 and B1 to B2 are adjacent but not
facing, and A2 to B2 lies three cells apart, so those three run through the channels. M2,
M4 and M6 run east-west and are blocked inside the partitions, so the top's east-west wires
use the row channels alone (about 700 tracks in 12 um, less straps), while north-south
wires can also cross partitions on M7. The A2 to B2 seam and the lower partitions' pixel
buses run east in the row channel above row 0 and then north on M7 or in the column
channel east of the middle, which ends at the notch corner where the packers sit. The pixel
buses are narrowed to ceil(80 / P) = 27 bits for this reason.

Links enter on the south and west edges, the streams leave on the notch's inner edges, the
clock enters at the notch, and AXI4-Lite, ``div_phase`` and ``frame_sync`` sit on the north
edge. The freeze register sits near the grid's center.

Power
~~~~~

The partition's grid runs from the M1 rails to M6 straps, which are also its supply pins.
The top's M7 straps cross the partitions and connect to those pins. The static IR-drop limit
of 3% per rail is shared as 1.5% in the partition and 1.5% at the top, since the drops add,
with 2.5 mW taken for each SRAM. The top's analysis draws each partition's 61 mW from the
middle of its M6 pins, so a pin carries about 4.4 mA over half the 10.8 um between two M7
straps to either side. With 0.288 um pins that cost the top 16 mV (2.3%), and the pins are
therefore 0.576 um wide.

Sizes
-----

The specification estimates 36,000 cells a partition and 25,000 at the top. Both levels
were synthesized at full size, and the figures below come from the synthesis reports and
netlists of runs p7 and t4 (``build/LEVEL/synth``) and from those runs' layouts. Cells are
counted to a unit by their names: a register carries its unit's instance name, and a logic
cell is counted to the units of the registers that it feeds, shared evenly where it feeds
several (``python3 flow/unit_cells.py build/LEVEL/synth/LEVEL.v --cells
build/LEVEL/synth/cells.txt``). Sign-off fits about 110,000 synthesized cells in one level
on this machine, so both levels stay well under it.

Partition
~~~~~~~~~

=======================  ======  =========  ==============
unit                     cells   registers  area (um2)
=======================  ======  =========  ==============
corr_lanes               18,317  2,977      2,689.0
coef_regs                11,534  3,089      1,698.2
window                   3,471   863        508.8
seam_io                  1,581   406        245.9
link_rx                  1,420   306        217.6
part_ctrl                838     144        105.2
line_buf                 524     180        81.6
reorder                  414     133        64.1
pixel output, gates      251     114        48.3
all                      38,350  8,212      5,658.7
=======================  ======  =========  ==============

The partition comes to 38,350 cells, 6.5% over the estimate, with 8,210 flip-flops and two
clock gates. The correction lanes and the coefficient registers make up 78% of it. The 180
coefficients are held in 2,880 flip-flops, as the specification asks, and with their write
decode and read multiplexer they take 11,500 cells. The area excludes the macros, which the
report gives as 1,238.3 um2 of its 6,897.1 um2.

=================================  ===========  =================================
step                               area (um2)   source
=================================  ===========  =================================
cells, synthesized                 5,658.7      synthesis report
cells, scan flops swapped in       6,257.2      floorplan stage (``outline`` line)
with the four macros               7,541.3      floorplan stage
core at 62%, rounded up            12,218.6     110.376 x 110.7 um, 61.7% full
die                                12,994.9     112.968 x 115.032 um
cells and macros, placed           7,888        placement stage, 64.6%
cells and macros, routed (p7)      8,096        final stage, 66.3%, 44,388 cells
=================================  ===========  =================================

Scan flops cost 10.6% of the cell area, and placement, the clock tree and the repairs add
another 7.4% to cells and macros together. The first estimate of about 4,300 um2 of cells
and a 95 um side took neither the scan flops nor the measured count into account.

Top
~~~

=============================  ======  =========  ==============
unit                           cells   registers  area (um2)
=============================  ======  =========  ==============
gap_split                      33,684  7,732      4,885.9
stream_pack, two               12,601  3,788      2,019.1
link_pipe, eight               2,953   868        445.2
seam_route                     2,560   1,280      429.2
configuration and read data    1,778   838        301.7
axil_slave                     844     224        119.0
lockstep                       220     64         31.3
clk_rst, freeze gate, ports    62      35         12.0
all                            54,702  14,829     8,243.2
=============================  ======  =========  ==============

The top comes to 54,702 cells, 2.2 times the estimate, with 14,827 flip-flops and two clock
gates. The gap splitter alone exceeds the estimate for the whole top. Its store of four
slots of the chips' pixels is 2,560 flip-flops, and the units that form the virtual pixels,
in x for every row and in y in the gap pass, hold another 5,000 registers with their adders.
The two packers take 12,600 cells with their 8-in-5 beat packing and skid buffers. The rest
is pipelining across a die of 434 um: the register slices of the links, one register each
way on the ten 64-bit seams, and the configuration write and read-data pipelines between the
AXI4-Lite slave and the partitions, which sit at the top level. Scan adds no cells, because
the layout flow swaps every flip-flop for its scan twin, but it raises the top's cell area
from 8,243 to 9,324 um2 before placement. Placement and routing bring it to 11,050 um2 and
77,250 cells in run t4.

The die's area is shared out as follows in the routed layout of run t4 (``python3
flow/top_regions.py build/gharial_mas/final.def`` with the kit's cell LEFs and the
partition's LEF). A cell counts where its centre stands.

=============================  ==========  ===============  =========================
region                         area (um2)  top logic (um2)  size
=============================  ==========  ===============  =========================
partitions                     103,959.5                    8 x 112.968 x 115.032 um
channels, west and south edge  25,159.0    3,370.0          11.4 to 11.9 um wide
L beside the notch             7,484.2     5,525.0          40 um strips
east margin                    18,238.6    740.6            59.832 x 304.83 um
north margin                   17,962.7    1,414.3          300.672 x 59.742 um
notch                          17,962.6                     133.056 x 135 um
die, outline box               190,766.6   11,049.9         433.728 x 439.83 um
=============================  ==========  ===============  =========================

Half of the top's logic stands in the L and 30% in the channels, which global placement
holds to 25% density. The margins add 36,201 um2 and hold the other 2,155 um2 of logic, at
about 6% of their area: the packers' cells next to their pins on the notch's inner edges,
repair buffers, and parts of the AXI4-Lite slave and of the upper links. They are there to
keep the notch at about a third of the die each way (133 of 434 um and 135 of 440 um), not
to hold logic. The top's placed utilization is 61.1% of the core, partitions included.

Budgets
-------

==================  ==================================================================
item                budget
==================  ==================================================================
cells               38,350 a partition and 54,702 at the top, synthesized (estimates
                    36,000 and 25,000), against about 110,000 that sign-off fits in one
                    level
throughput          63 passes of 392 cycles plus the gap pass, paced by stream 0's 977
                    beats, and its lead-in: 25,714 cycles a frame on the bench against a
                    limit of 26,000 (51,900 frames/s)
stall to freeze     two cycles: the stall OR and the freeze broadcast, one register each;
                    the broadcast to the farthest clock gate (about 440 um with the
                    fanout inside the partition) is a known critical path
seam path           four cycles from window register to window register, each hop under
                    300 um
lockstep hold       ``lock_freeze_i``, ``lock_fill_i`` and ``lock_step_i`` change at least
                    30 ps after the partition's mean clock at FF (the top registers'
                    clock-to-output and at least 40 um of route), which the SRAM
                    enables' 50 ps hold needs behind ``lock_freeze_i``; the other two
                    reach ordinary registers and take the same bound
SRAM outputs        registered before any logic (typical-only views, 10% derate)
B0 headroom         the A0 flow repairs slew toward 112 ps and keeps hold margin and free
                    area, so the B0 ECO stays under 4% of instances (0.82% and 3.32% in
                    the release's runs p17 and t16, most of it hold buffers at the top)
==================  ==================================================================

The frame time follows from the pass structure: 63 x 392 = 24,696 cycles for the normal
passes, and the gap pass is limited by stream 0, which sends three virtual rows of 521
pixels, 1,563 x 80 / 128 = 977 beats, plus a lead-in of a few slots for the two-hop corner
words. The pixels alone would take 64 x 128 x 3 = 24,576 cycles.

Timing model
~~~~~~~~~~~~

The block is closed to the sign-off command's timer, which takes each input of a gate on
its own with the kit's NLDM tables, characterized that way, at 5% OCV with the sign-off
command's extraction. The project's flat check of the top with its partitions uses the same
setting in the router's timer. The router's default also delays a gate whose inputs switch
together. In the flat top that model reads 36 ps more on the seam parity paths of the four
partitions whose unused seam inputs the top ties low, on registers that cannot change after
their first edge. The kit gives no data for
such a model, so it does not decide closure, but the partition's flow gives those endpoints
45 ps of setup slack alone, so that the flat top also passes under it. Its worst endpoint
then reads +4.22 ps at SS under either model (the record *Seam parity paths under
joint-input timing*).

Repair margins
~~~~~~~~~~~~~~

The repairs aim inside each limit by a margin that must cover the difference between the
router's timing and sign-off's. That difference was measured on the signed-off layouts of
runs p7, t4, p8 and t5 (``make correlate``, described in the record *Correlation of the
flow's timing with sign-off*). The router times each layout as its repairs do, on its own
extraction of the routes and on its global-route estimate, and the open timer reads the
same pins and endpoints on sign-off's own parasitics and constraints. A margin is the worst
difference, sign-off minus router, among the pins and endpoints near the limit, plus an
allowance of 2 ps, rounded up. Near the limit means a sign-off slew of at least 70% of the
limit, or a router slack under 50 ps, because the top's slack moves by tens of ps between
rebuilds. The allowance covers the fill and the final reroute that follow the last repair,
and the scatter between layouts. Over all pins and endpoints the two steppings, nearly one
layout, agree to 0.9 ps on every worst difference. Near the limit, where stepping A has
few pins, their worst timing differences on the extraction differ by up to 1.2 ps and
their worst slew differences by up to 5.2 ps.

=====================  =====  ======  ======================  ============  =======  ==========
margin                 level  was     router's view           median,       derived  verdict
                                                              worst (ps)
=====================  =====  ======  ======================  ============  =======  ==========
``slew_margin``        part   30%     global route, A         -1.1, +23.8   17%      kept
``slew_margin``        top    30%     global route, A         -1.0, +27.3   19%      kept
``eco_slew_margin``    part   10%     extraction, B           -1.2, +3.8    6%       kept
                                      global route, B         -1.1, +21.7   22%
``eco_slew_margin``    top    20%     extraction, B           -1.2, +11.5   13%      kept
                                      global route, B         -1.0, +33.0   32%
``threshold_margin``   part   3 ps    extraction, SS, A       +3.9, -4.1    7 ps     raised to 7
``threshold_margin``   top    15 ps   extraction, SS, B       +5.4, -12.5   15 ps    kept
``eco_setup_margin``   part   0       extraction, SS, B       +4.2, -3.2    6 ps     raised to 6
``eco_setup_margin``   top    0       extraction, SS, B       +5.4, -12.5   15 ps    raised to 15
``hold_margin``        part   10 ps   extraction, SS, A       -1.3, -6.1    9 ps     kept
``hold_margin``        top    10 ps   extraction, FF, A       -0.4, -11.2   14 ps    raised to 14
``eco_hold_margin``    part   3 ps    extraction, SS, B       -1.2, -4.9    7 ps     raised to 7
``eco_hold_margin``    top    3 ps    extraction, FF, B       -0.4, -11.3   14 ps    raised to 14
=====================  =====  ======  ======================  ============  =======  ==========

Slew margins are shares of the limit (160 ps in stepping A, 110 ps in stepping B), and the
median is taken over all pins of data nets or all endpoints. Hold is repaired at SS and FF
together, and each row gives the corner with the larger difference. The top's worst differences
lie on paths with nets of 40 to 90 um: setup on the lockstep's stall and fill registers and
the configuration bus, hold on the vertical seam registers. They confirm the 15 ps set after
routing. Within 20 ps of the limit the worst differences are smaller (setup -1.5 and
-2.8 ps, hold at FF -3.4 and -3.1 ps for the partition and the top). The margins that were
too small had held on the paths that the repairs brought near the limit, but not on every
path that a rebuild can bring there, so each was raised to its derived value. The raised
margins touch few endpoints on the present layouts: nine in the partition for setup, two at
the top for hold in stepping A, and 124 for hold and nine for setup in the top's stepping-B
ECO, as read by the router on runs p7, t4 and t5. The hold swaps after routing keep setup slack of
``threshold_setup_room`` (5 ps), which the setup rows also bear on.

The slew repair of stepping A aims on the global-route estimate at 112 ps, well inside 160 ps
at both levels, so that stepping B has little to repair. The stepping-B ECO repairs slew
once with the scan-enable and test-mode cases lifted, on the router's extraction for the
nets it finds and on an estimate for the nets it changes, whose routes it removes until it
routes them again. Its margins cover the extraction's difference but not the estimate's.
Afterwards only data nets are repaired again on the extracted routes, and there at the limit
itself. The scan-enable and test-mode trees differ from the estimate by at most +3.3 ps in
the partition and +8.2 ps at the top, which 10% and 20% cover. For the data nets, a margin
of 6% and 13% in the repair on the extracted routes would cover the measured difference, but
that repair acts only on nets over the limit itself and takes no margin. This stays open; the
worst pins of sign-off runs p8 and t5 read 99.4 ps and 107.5 ps against 110 ps.

Stepping B
----------

Stepping B raises the hold uncertainty to 10 ps and lowers the transition limit on data
nets to 110 ps. It is an ECO on each level's routed stepping-A database, in
``eco/stepping_b.tcl``, under the stepping-B constraints, which read a level's stepping-A
constraints and then set those two rules. RTL, clock tree, macros, ports, outlines and
register placement stay as they are. The clock nets, registers, clock gates, lockup
latches, macros and tree buffers are held from the repairs, and the scan-enable and
test-mode trees, which the stepping-A flow held from them, are repaired for slew with their
case analysis lifted. After the repairs of slew, hold and setup, only new and resized cells
are legalized, the changed nets are routed incrementally and repaired again on their
extracted routes, and the fill goes back in. Added and moved cells must stay under 4% of a
level's cells. The partition's ECO comes first, and the top's reads its stepping-B views.

The top's ECO also keeps the block's flat timing. Timed flat, the top's port budgets count
from the mean clock arrival over every register, the partitions' included. Fed by the
insertion delay of the partition's view, the partitions' registers lay later than the top's
own, by up to 37 ps at SS (run t14), and the top's link inputs missed flat setup behind their
hold padding. Release 1.0's top therefore feeds each partition's clock pin two levels higher
in its tree, as the grade does, and keeps 35 ps on the paths from its inputs after routing by
faster threshold twins. The flat mean then lies 10.2 ps after the top's own (487.6 against
477.4 ps at SS on the release's layouts). Hold padding on an input's path spends that room.
A stage ahead of the ECO (``eco/flat_reference.tcl``) times the stepping-A top with the
stepping-B partitions flat and writes that mean, and the top's hold repair, on the estimates
and on the extracted routes, times each clk input's late arrival that much later plus the
15 ps setup margin (``input_lag`` in the top's constraints), so that padding stops where an
input would keep less than the margin flat. Setup repair and sign-off use the level's own
reference: with the inputs delayed in setup repair too, its margin asked the flat timing for
15 ps on every input path and took the ECO over 4% (``runs/stepping_b_flat.rst``). Both
steppings keep +7.5 ps of flat setup at SS (runs t15 and t16), at an end inside a partition.

The stepping-A flow leaves room for this: slew is repaired toward 112 ps (a 30% margin on
160 ps) and hold to 10 ps in the partition and 14 ps at the top, and the partitions were
67% full after routing (run p9).

Speed grade 1.45 GHz
--------------------

The 1.45 GHz grade is the same design at a clock of 689.6 ps (1.4501 GHz) and an AXI4-Lite
clock of 1379.2 ps. It is a new implementation, which tapes out after stepping B, so it is
built to stepping B's rules from the start: 10 ps hold uncertainty and 110 ps on data nets,
with every other target as in stepping A. The RTL, the outlines, the pins and their order,
the macros and their placement, the power grid and the scan chains' count and ports are
those of 1.0, so that the grade drops into a chip in 1.0's place. The pins come from the
committed pin tables, which the grade's floorplans read instead of placing pins themselves.
Cell placement, chain order, the clock trees, sizing and threshold flavours are the
grade's own. At the bench's 25,714 cycles a frame, the grade delivers 56,390 frames/s.

The grade is built by the same scripts as 1.0, with its own mode files
(``constraints/*.g145_*.sdc``) and its settings in ``flow/LEVEL/g145.tcl``, read over the
level's own. Both levels are synthesized again at the grade's clock.

Port budgets
~~~~~~~~~~~~

The partition's budgets were set for 1.0 from the floorplan. For the grade they are checked
against what the top actually uses of each port's cycle, on the routed levels timed flat at
SS by ``make port-usage``: on 1.0's layouts (runs p9 and t6), on the grade's first ones (g3
and g9) and on its final ones (g15 and g17). For an input, the use is the latest arrival at
the partition's first cell behind the pin, and for an output, the cycle less the time left
from the driver inside, both counted from the mean clock arrival at the partition's own
registers.

=====================  =========  ============  ============  ============  ==============
ports                  1.0        top's use,    grade         top's use,    partition's
                                  t6, worst                   g17, worst    share at the
                                                                            grade
=====================  =========  ============  ============  ============  ==============
``rst_n``              200 ps     74            186 ps        77            504 ps
link inputs            330 ps     431           307 ps        327           383 ps
``link_tready``        330 ps     535           307 ps        438           383 ps
seam inputs            480 ps     477           447 ps        405           243 ps
seam outputs           480 ps     566           447 ps        453           243 ps
pixel outputs          480 ps     483           447 ps        425           243 ps
``lock_freeze_i``      460 ps     336           320 ps        299           370 ps
``lock_fill_i``        460 ps     319           390 ps        311           300 ps
lockstep outputs       460 ps     536           480 ps        464           210 ps
config inputs          400 ps     267           372 ps        287           318 ps
``cfg_rdata_o``        460 ps     452           428 ps        418           262 ps
=====================  =========  ============  ============  ============  ==============

``lock_step_i``, added with the module-wide row-0 decision, takes ``lock_fill_i``'s budget, and
``lock_row0_step_o`` that of the lockstep outputs.
``lock_run_i`` took the freeze input's budget in these runs. It now leaves the link
pipeline's last register with the link word that it tags, and takes the link inputs' budget.
The budgets keep 1.0's share of the cycle (0.931 of 1.0's figure) except on the lockstep
ports. The freeze and run inputs were given 460 ps for a freeze register that could stand
440 um away. At the grade's clock the freeze broadcast inside the partition, from the pin
through its enable tree to the clock gates, needs about 140 ps, a clock gate's clock arrives
about 65 ps ahead of the registers' mean, and the gate checks its enable 42 ps before its
edge. A budget of 428 ps left 133 ps for the tree (run g1), and 320 ps leaves 240 ps. The
top used 358 ps of ``lock_fill_i`` and up to 461 ps of the lockstep outputs on the grade's
first layouts, so those take 390 ps and 480 ps, which the partition meets (run g15).

The top's use stays inside the budget on every port but the link ports and
``seam_first_o``. The link inputs pass the top's link pipeline's last register and up to
about 100 um of wire, and use up to 327 ps (``link_tlast`` of B1) against 307 ps.
``link_tready`` leaves the partition through the reset's gate and drives the enables of
the link pipeline's last stage, and uses 438 ps. Its budget cannot grow,
because with ``rst_n``'s 186 ps it also bounds the reset's combinational way through the
partition to ``link_tready``. ``seam_first_o`` of B2 uses 453 ps against 447 ps. The
partition's own side of these paths is shorter than its share, and the block's flat timing
closes them (``runs/g145_closure.rst``), so the budgets bound the partition's build and the
flat check the whole path.

Clocks and thresholds
~~~~~~~~~~~~~~~~~~~~~

Every cell and net carries 5% OCV, so a path between two registers loses about a tenth of
the clock's insertion delay below the point where their branches part. A path from a port
loses a tenth of the whole insertion, because its input delay counts from a reference
register's clock, which shares no credited path with the register that captures it. The
partition's tree is built of SLVT buffers in the grade, which takes its mean insertion at
SS from 218 ps (run p9) to 185 ps and costs a partition path at most about 18 ps. The
top's tree was SLVT in 1.0 already, and its registers' mean insertion at SS is 492 ps in
run g17 against 531 ps in run t6. The builder's depth at the top moved by up to 86 ps
between layouts that differed only in the partition's view or the top's repair margins
(429 ps in g9, 515 ps in g14), which the input paths pay at about a tenth.

The builder feeds each partition's clock pin by the insertion delay that the partition's
view gives. The partitions' registers then came about 21 ps after the top's own on average
(run g14), which matters in the block's flat timing: there the port budgets count from the
mean over all registers, most of them the partitions', so each input of the top had those
picoseconds less than in the top's own timing. In the grade each partition's clock pin is
fed two levels higher, about 50 ps earlier, which puts the flat mean 5 ps before the top's
own (run g17). The skew targets stay 60 ps within a partition and 120 ps across the
hierarchy (52.7 ps in g17), and the trees' own bounds stay as in 1.0 (30 ps in the
partition, 40 ps at the top).

SLVT cells cost leakage, and at most 25% of a level's cells may be SLVT. Synthesis takes
them where its 10% leakage price pays, the clock trees are SLVT, and in the grade every
repair may also choose SLVT, where 1.0 left them to synthesis and to the swaps after
routing. The final layouts hold 9.6% SLVT in the partition and 5.0% at the top (runs g15
and g17).

Path classes
~~~~~~~~~~~~

Timed again at the grade's clock, 1.0's layouts missed on the following classes. Each is
closed by a new layout, not by a change of RTL:

===========================================  ===========================================
paths                                        means
===========================================  ===========================================
correction lanes, coefficient registers,     synthesis at 689.6 ps, repairs with SLVT,
window, reorder and line-buffer enables      the partition's SLVT tree
lane and pipeline clock-gate enables         the freeze's budget from the top's use (428
                                             to 320 ps)
seam registers, ``seam_last_o``,             the partition's share kept at 1.0's share
``cfg_rdata_o``, link inputs                 of the cycle
top's link pipelines, stream packers, gap    synthesis at 689.6 ps and repairs with SLVT
splitter
partition paths in the flat top, AXI4-Lite   lower insertion delay in the partition, and
write data                                   the partitions fed earlier at the top
top's inputs in the block's flat timing      partitions fed two levels higher, and paths
(links, ``frame_sync``)                      from the inputs kept 40 ps inside the cycle
                                             after routing by faster threshold twins
===========================================  ===========================================

The last class appears only in flat timing. Before the partitions were fed earlier, the
flat mean lay 21 to 24 ps after the top's own (runs g7 and g14), so the top's flow keeps
paths from its inputs 40 ps inside the cycle after routing: its 15 ps setup margin, that
difference, and 1 ps. The swaps stop where hold through a cell would fall under its 14 ps
margin, and on the first stage of the link pipelines the skid registers' hold and the
input's setup leave about 30 ps between them, so the swaps alone did not close the class
(run g14); the earlier partitions did (run g17). Clocking the input registers later also
serves setup, but draws hold buffers onto the same inputs at FF (run g8).

Routing reserve
~~~~~~~~~~~~~~~

1.0's top ended global routing 3,548 tracks over the router's capacity less a 25% reserve
on every layer (run t6). The overflow lies in the row channel between B1 and B2, where B1's
mirrored south face brings its link, pixel, lockstep and configuration pins and B2's
rotated north face brings the A2 to B2 seam, and where the seam and link registers between
them stand. East-west wires can use only that channel's M2, M4 and M6 tracks, since the
partitions block those layers. The reserve serves pin access and the router's detours. The
grade keeps it at 25% on M2 and M3, which hold the cells' pins, and at 10% on M4 to M7.
The partitions' M4 and M5 pins stand on the channel's edges and are reached along their
own tracks; keeping 25% on M4 and M5, everywhere or in 1.2 um strips along the faces, left
748 and 266 tracks over with the same clean detailed route (runs g11 and g12). With 10%
the overflow fell from 920 to 3 tracks on g7, but it moves with the placement of the repair
buffers in the channel's west end and read 317 tracks on g14 and 432 on g17. It stays: the
channel's east-west capacity is fixed by the frozen partitions' places and orientations,
and every layout routed it with 0 violations.

Margins
~~~~~~~

The grade's constraints carry stepping B's 110 ps and 10 ps themselves, so the repairs take
margins derived under *Repair margins* for the flow's own stages rather than 1.0's aim of
112 ps. The slew margin is the worst global-route difference of either stepping and 2 ps,
as a share of 110 ps: 24% in the partition (23.8 ps) and 32% at the top (33.0 ps). Hold is
repaired to 9 ps and 14 ps, setup after routing to 7 ps and 15 ps, and hold swaps after
routing keep that setup margin. The scan-enable and test-mode trees, which case analysis
hides from the repairs, are repaired once more on the global routes with their cases
lifted.

Release 1.2: spare cells and metal-only changes
-----------------------------------------------

Release 1.2 is built in two steps. Its base is the 1.45 GHz grade again, from the released
RTL, with spare cells placed in both levels' base layers. A later change of function is then
made on the base's routed databases in metal alone: spare cells take the new logic, and only
the wires and vias up to M4 change. The outlines, pins and their order, macro placement, the
power grid and the scan chains' count and ports stay as 1.1's, so the base drops into a chip
in 1.1's place.

Spare groups
~~~~~~~~~~~~

Spares come in groups of eleven gates and one tie cell:

=================  =====  ===========================================================
cell               count  used for
=================  =====  ===========================================================
``INVx2``          1      a factor in the other polarity, or a buffer for a long branch
``NAND2xp5``       2      decodes, and the NAND form of a set or clear term
``NOR2xp33``       2      decodes of inverted factors
``AND2x2``         1      two factors of a term
``OR2x2``          1      a set term alone, or two inverted factors
``AO21x1``         1      a set term on a register's next state: D or (A and B)
``OA21x2``         1      a clear term on a register's next state: D and (A or B)
``AO22x1``         1      a two-way read multiplexer
``XOR2xp5``        1      a parity, compare or toggle bit
``TIELOx1``        1      drives every input of the group low
=================  =====  ===========================================================

A group builds a set or clear term of up to four factors on the next state of an existing
register (two or three gates), a decode of up to four bits, or one bit of a two-way read
multiplexer. All gates are of the low-threshold flavour, which is faster than the regular
one and does not count against the 25% SLVT limit. The NOR2 and XOR2 spares are of the
smallest drive, and a NOR2xp33 reaches 110 ps of slew at about 14 um of wire, less than the
distance to the nearest group. A change therefore ends every term in an AO21, OA21, AND2
or OR2, which drive the wire to the register, and uses the NOR2 and XOR2 spares only for
nets inside their group. A base with NOR2x1 and XOR2x2 spares, 9% more spare area, moved
the top's placement and tree enough to fail its flat timing (run s4), so the base keeps
the smaller gates.

The group holds no flip-flop. A spare flop could be clocked from the tree and stitched into
a chain in the base, with its input tied, and a change would then move only wires; the
base keeps none, so a change that needs new state, such as a sticky flag or a count
delayed by a cycle, needs new base layers. The spares serve changes of next-state logic,
decodes and read paths of the registers that exist.

The tie cell's output net drives all 25 inputs of its group, and the outputs are left open.
Tied inputs hold every gate at a constant, so spares draw only leakage, toggle never and
take no part in timing. The flow sets dont_touch on the spares and their tie nets, so
that no repair removes, resizes or buffers them.

Placement and count
~~~~~~~~~~~~~~~~~~~

The placement stage adds the groups after the first global placement, when the registers
have their places, and the legalizer puts each group into the rows beside its target. A
group goes to the mean place of the registers in each square of the level's spare pitch
that holds any register, so that spares follow the logic and none stand in the macros'
halos or in empty space. A second set, at half the pitch, covers the registers where late
changes of function are likeliest:

=========  =====  ============================================  ======  ======  =====
level      pitch  dense at half the pitch                       groups  gates   share
=========  =====  ============================================  ======  ======  =====
partition  12 um  error counters, row timeout, pass control     124     1,364   1.62%
top        18 um  AXI4-Lite slave, lockstep, reset pipelines    285     3,135   2.30%
=========  =====  ============================================  ======  ======  =====

The share is of each level's cell area, tie cells counted with the spares and fill, tap and
decap cells left out, and the limit is 3%. The uniform
grid covers the configuration and error registers, the lanes, the reorder and window logic
in the partition, and the link pipelines, seam registers, gap splitter and stream packers
at the top, in proportion to where their registers lie. In the partition the pitch matches
the spread of a lane's registers; at the top a 15 um pitch took 2.88% of the cell area,
and its longer tree raised the clock transition at two partitions' clock pins to 61.8 ps,
over the 60 ps target (run s1), so the top uses 18 um (runs s2 and s5).

A register then has a spare of every kind within about 1.5 pitches: 18 um in the partition
and 27 um at the top. A set or clear term in front of a register's input takes four wires
of that length (the old next state to the group, the group's output back to the register,
and two factors), about 70 um of M2 to M4 in the partition and 100 um at the top. At SS the
AO21 and its wire then add about 40 to 50 ps, and the old next-state driver, which now
drives the longer wire, up to 25 to 40 ps more: a changed bit's path grows by about 70 ps
in the partition and 90 ps at the top. A change therefore needs that much setup slack on
the changed registers, or a nearer group; the change's own sign-off judges its timing and
slew. ``flow/check_spares.py`` measures the count, the share and, for each kind, the largest
distance from a register to the nearest free spare; ``make check-spares-r12`` holds both
levels to these limits before and after a change.

Metal-only change
~~~~~~~~~~~~~~~~~

A change is written as a table of register bits, each with a set or clear term and its
factors as expressions over registers and ports (``eco/r12/*.changes``). The mapping script
simulates the level's routed netlist with random register and port values, finds for each
factor a net that carries it or its complement, and takes the nearest group with the free
gates that the term needs. It prefers nets routed on M1 to M4 alone, and groups the
factors as the netlist carries them. The test inputs are held inactive, each fifth of the
patterns draws its bits with another probability (1/32 to 31/32), and compared words are
drawn toward the values they are compared with, so that a rare factor still takes both
values; a factor that stays constant is refused, and spare and tie nets are never taken.
A net driven by a register or by a gate of drive under 2 is taken only where no other net
carries the factor, since the wire to a distant spare can push it over the slew limit, and
the change fails on any timing or slew violation in its final reports.
A match by simulation is not a proof: the changed netlist is proved equal to the patched
RTL afterwards. The script writes the rewiring as plain router commands. The
ECO stage then frees each input from its group's tie net, connects it, routes the touched
nets, and finishes as the flow's last stage does.

The routing session holds every other wire: untouched nets become special wires, which the
router cannot move, and the layers above M4 are closed by obstructions everywhere but on
the kept shapes of the nets that gain a pin. The router therefore draws new wires on M2 to
M4 only, with M1 and V1 at the pins. The new routes are then spliced into the base's
routing, and every other net keeps its routing exactly. The splice fails if any wire or via
above M4 would change. The obstructions leave only 0.1 um round the kept nets' upper shapes
and vias, too little for a new via, so a net whose factor lies on M5 or above is joined on
M1 to M4 or not at all. A change that finds no route fails the stage. No cell is added, removed, moved or resized, fill included, and hold
must be met with the spares and wires alone.

The spares' tied inputs make their faults untestable in the base. Once a change uses
spares, its scan patterns must be generated again from the changed netlist, and the scan
shift simulation runs on every changed layout.

The change costs the masks of M1 to M4 and their vias at most. V4 and everything above it
(M5 and M6 in the partition, M5 to M7 at the top) are frozen, and the sign-off of the change
holds them to the base's layout.

Release 1.3: low-power build
----------------------------

Release 1.3 is the same function at the same clock (1.35 GHz, stepping B's hold and
transition rules), built for power from the released RTL. The outlines, pins and their
order, macros and their places, the power grids, and the scan chains' count and ports stay
1.0's, so the build drops into a chip in 1.0's place. Cell placement, chain order, the
clock trees, sizing and threshold flavours are the build's own, and the spare groups of
release 1.2's base are placed as there. The build is made by the same scripts into
``build/lp``, with synthesis inferring clock gates and the build's settings
(``flow/gharial_part/lp.tcl``, ``flow/gharial_mas/lp.tcl``) read over each level's own.
Power is the sign-off command's figure at the workload (TT, functional mode, 1.35 GHz),
and the targets are 54.0 mW a partition and 476.7 mW for the block, 90% of stepping B's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The tables split stepping B's power at the workload (runs p10 and t7) by the sign-off
command's per-instance table, as ``flow/power_breakdown.py`` reads it. A register's clock
pin is estimated from the TT Liberty energy of its CLK pin at its toggle rate, and the rest
of the register's power counts as the register's own. The SRAMs' row holds their Liberty
power and the 2.5 mW a macro that the limits add.

.. table:: Partition power by group, run p10 (mW)

   ==========================================  ======  =====
   group                                        power      %
   ==========================================  ======  =====
   clock tree buffers                           3.757    6.3
   freeze gates (296 copies)                    2.445    4.1
   register clock pins                         10.612   17.7
   registers, other                             3.593    6.0
   combinational logic and repair buffers       7.172   12.0
   SRAMs (Liberty 22.380, limits 10.000)       32.380   54.0
   total (leakage 0.553)                       59.958  100.0
   ==========================================  ======  =====

.. table:: Partition power by unit, run p10 (mW)

   ========================================  ==========  =======
   unit                                       registers    power
   ========================================  ==========  =======
   reorder (two register files)                     133   20.013
   line buffers (two RAMs)                          180   12.820
   correction lanes                               2,977    5.964
   coefficient registers and error counters       3,089    5.062
   window                                           863    1.227
   deframer (``link_rx``)                           306    0.572
   seams                                            406    0.500
   control                                          144    0.222
   clock tree and freeze gates                        0    6.208
   unnamed logic and repair buffers                 128    7.372
   ========================================  ==========  =======

The registers column counts the 16 lockup latches of the scan chains with the 8,210
flip-flops.

.. table:: Top power by group and unit, run t7 (mW)

   ============================================  ==========  =======
   group or unit                                  registers    power
   ============================================  ==========  =======
   eight partitions at 59.958 mW                             479.668
   clock tree buffers                                         13.589
   register clock pins (all units)                            21.727
   registers, other (all units)                                4.121
   combinational logic and repair buffers                     10.560
   of the top's 50.004 mW by unit:
   gap splitter                                       7,732   13.492
   stream packers                                     3,788    6.826
   seam registers                                     1,280    1.912
   link pipelines                                       868    1.647
   configuration bus registers                          838    1.368
   AXI4-Lite slave, lockstep, clocks and resets         321    0.452
   clock tree, unnamed logic and repair buffers         147   24.307
   ============================================  ==========  =======

At the top the 147 registers of the last row are the scan chains' lockup latches, beside
the 14,827 flip-flops.

Half the partition's power is its SRAMs, whose Liberty charges 1.345 pJ at every clock
edge whether or not the macro is accessed, so no layout measure touches it. The clock
network (tree, gates and register clock pins) takes 16.8 mW, 61% of the rest.
Of the 8,210 flip-flops, the 2,880 coefficient bits change only on an AXI4-Lite write and
the error counters rarely, yet each takes a clock edge in every cycle. The freeze gates
stop the pipeline's 4,708 registers only in a freeze, and are shut in 21% of the workload's
cycles (their enable is high in 0.787 of them).
Leakage is 0.553 mW at TT, 0.516 mW of it in the SRAMs.

Levers
~~~~~~

=========================================  ==========  ================================================
lever                                      saving      status
=========================================  ==========  ================================================
clock gates inferred for registers that    5.7 mW      built: 220 gates over 3,426 bits in the
share an enable, outside the freeze gates              partition, coefficient registers 5.0 mW
trees of their own behind gates whose      1.7 mW      built: the main tree shrinks to the gates,
registers lie apart                                    freeze gates and free registers
gates behind the freeze gates              about 1.2   not built: a second gate in series breaks
(1,552 bits with an enable of their own)   mW          the skew limit (run lp1)
threshold recovery on slack                under 0.04  not built: logic leakage is 0.037 mW at TT
                                           mW
sizing down on slack                       not         not built in this release
                                           measured
SRAM clock gates in the wrappers           13.8 mW     needs RTL, later release
operand isolation in the lanes             under 0.4   needs RTL, later release
                                           mW
=========================================  ==========  ================================================

Synthesis turns the enables of registers into clock gates (``ICGx1`` to ``ICGx5``) where
at least 4 bits share an enable, and gives a gate at most 16 bits. It gates only registers
on the free-running clock: in the partition the coefficient registers (2,880 bits, one gate
for each 16-bit coefficient), the error counters and row timeout (128), the deframer's word,
CRC and write registers (about 300), the reorder's tags and the configuration read
registers. Registers that load in every cycle (the lanes' multiplier pipeline, 2,675 bits)
have no enable to gate. Sets under 4 bits (11 bits) keep their multiplexers, since a gate's
clock pin carries 2.27 fF against 0.49 fF for a register's. The 1,552 bits behind the
freeze gates that have an enable of their own (window operands and columns 1,015, lane
operands 360, seam outputs 192, line-buffer words 180) are left ungated: a gate behind a
freeze gate adds its delay to their clocks, and a build with such gates (run lp1) spread the
register latency over 68.6 ps against the 60 ps limit and missed setup by 72 ps.

A gate whose registers lie within 20 um (half the perimeter of their box) drives them
directly and is sized by their count. The coefficient bits follow the lanes that read them
and lie up to 100 um apart. Split into copies that each reach their registers within 20 um,
the partition's 220 gates became 1,288, mostly driving one or two registers, and the main
tree, which then drove 1,288 gate clock pins, drew more than before (run lpx1, 57.3 mW).
Instead, each of the 187 spread gates gets a tree of its own, built before the main tree
and idle while the gate is shut, and the gate stands beside its tree's root. The main tree,
built next, counts the delay behind every gate and balances the gated trees against the
freeze gates' registers. The partition then drew 53.9 mW (run lpx2).

At the top, 634 gates over 9,592 of the 14,827 flip-flops are inferred the same way:
6,374 of the gap splitter's 7,732 registers, 1,398 in each packer, 374 in the link
pipelines, and a few in the AXI4-Lite slave and the lockstep unit. The seam registers and
the configuration bus registers load in every cycle. A gate whose registers lie within
20 um drives them directly, sized by their count, as in the partition, and its output
net is kept from the tree builder; the builder builds behind the other gates and
balances all of them against the rest, as it balanced the freeze and divider gates in
1.0. Built apart, as in the partition, the gated trees spread the top's registers over
the partitions' by 146.5 ps across the hierarchy (run lt5).

The two changes of function that the layout cannot make are sized from the workload's
activity. Each SRAM's Liberty charges its energy at every clock edge, and its enables are
high in only part of the cycles: 0.37 for the line buffers' RAMs, 0.12 for the register
files' reads and 0.61 for their writes. A clock gate in each macro wrapper, opened by the
macro's enable, would save 4.6 mW on the two RAMs and 9.2 mW on the two register files,
13.8 mW a partition. The lanes compute in 128 of the 130 slots of every pass and in every
pass but the fill pass, so isolating their operands in idle slots saves about 3% of the
lanes' registers (6.0 mW) and of their share of the unnamed logic (7.2 mW in all), under
0.4 mW.

Costs
~~~~~

An inferred gate's clock arrives ahead of its registers' by the gate and its tree, so its
enable has that much less of the cycle. Synthesis keeps the multiplexer where an enable is
clearly late, and sign-off times every gate's enable as a clock-gating check at both
corners. A gate's registers and its tree are held to the 60 ps clock transition limit at
every pin and corner, and the gated trees to the 60 ps skew within the partition, by the
project's clock check. Synthesis ties each inferred gate's test enable low, and the scan
insertion joins it to ``scan_en``, so every gate is open while the chains shift; the scan
shift simulation shifts every chain through the gated registers. The freeze is unchanged:
inferred gates serve only registers on the free-running clock, and the freeze gates,
their copies and their enable tree are built as in 1.0, so every pipeline register still
stops within two cycles of a stall. Hold is repaired to stepping B's margins as in the
grade. The gated netlist is proved equal to the RTL by the sign-off command's equivalence
and RTL checks, with ``scan_en`` and ``test_mode`` held low.
