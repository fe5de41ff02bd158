Integration notes
=================

Gharial-MAS is delivered as one hard block, ``gharial_mas``, which holds eight copies of the
hard partition ``gharial_part``. Chip integration places the block beside the module
serializer and its PLL, which fill the notch of the block's L outline.

Hand-off
--------

``make handoff`` writes one folder for each stepping and level, ``build/handoff/a0/`` and
``build/handoff/b0/``, each with ``gharial_mas`` and ``gharial_part``. It copies the layouts
that sign-off judged and the views written from them, and writes the netlists, SPEF and SDC
from the same final layouts, so it rebuilds nothing that ``make signoff`` built. The
partition's folder serves flat timing and LVS of the block, which contains its layout eight
times. In the table LEVEL stands for the level's
name, CORNER for ``ss``, ``tt`` or ``ff`` and MODE for ``func`` or ``shift``.

=========================  ====================================================================
file                       use
=========================  ====================================================================
``LEVEL.gds``              layout; the block's has the partition's cell merged in
``LEVEL.odb``              routed database of the router
``LEVEL.def``              routed DEF, with the pin orders
``LEVEL.lef``              abstract for placement and routing of the level above
``LEVEL_CORNER.lib``       timing view at SS (0.63 V, 100 C), TT (0.70 V, 25 C) or FF
                           (0.77 V, 0 C)
``LEVEL.v``                routed netlist of the cells with logic, for timing
``LEVEL.lvs.v``            routed netlist with the fill, decap and tap cells and the supply
                           pins, for LVS
``LEVEL_CORNER.spef``      parasitics of the level's own wires, for timing with ``LEVEL.v``
``LEVEL.MODE.sdc``         constraints of functional mode or scan shift
``scan_chains.txt``        scan chains, in the format of Scan, section Chain file
``pins.txt``               pin-order table
``manifest.txt``           size, SHA-256, commit and origin of every file, and the sign-off run
                           whose inputs hold the same bytes
=========================  ====================================================================

Stepping A is taped out from the ``a0`` folders and stepping B from the ``b0`` folders. The
stepping-B constraints are ``LEVEL.b0_func.sdc`` and ``LEVEL.b0_shift.sdc``. They are
those of stepping A with its hold uncertainty raised to 10 ps and its limit on data-net
transition lowered to 110 ps, and these two rules exist only there. Stepping B keeps the
pins, outline and clock tree of stepping A, and its LEF, chain file and pin table are the
same bytes as stepping A's, which the last column of its manifest shows. Every other file
differs.

Each SDC is the project's file of that mode with the files that it sources written in. It
still sources the sign-off command's ``sdc.tcl``, whose ``at_mean_arrival`` counts the port
budgets from the mean clock arrival at the level's registers (see Clocks). A flow without it
must give the budgets against that arrival as measured on the routed level.

The platform's extraction rules hold one model, so the SS, TT and FF SPEF files come from
one extraction and differ only in their date line. The sign-off command times every corner
with that one extraction too. It uses OpenROAD's ``extract_parasitics`` with the platform's
``rcx_patterns.rules`` and the via resistances of its ``setRC.tcl``, and the hand-off SPEF
is that same extraction. The block's SPEF covers its own wires only, so flat timing reads
the partition's SPEF for each of the eight instances. Run h1, recorded as Hand-off of both
steppings among the runs, found each SPEF equal to the sign-off command's in every net, the
fill, decap and tap cells in the LVS netlists and in no timing netlist, and the partition's
layout in the block's GDS.

Each Liberty view was written from the final layout in a session with only its own corner
loaded, because with several corners loaded the fast view takes the slow clock-to-output.
The constraints were read without their driving cells, which the timing model would
otherwise count into every arc. The views hold timing only, with no power. They model the
level at its pins and leave out every path inside it, so the block's views say nothing of
paths inside the partitions, which only flat timing sees. The SRAMs have a typical view only
(with a 10% derate in place of 5%), so every arc and check through an SRAM is an estimate
at SS and FF.

The top's LEF obstructs M1 to M7 over the L alone, as two rectangles (0 to 433.728 um up
to y = 304.83 um, and 0 to 300.672 um above it). Its SIZE is still the 433.728 x 439.83 um
bounding box, because a LEF macro is a rectangle, so a chip that places the serializer in
the notch must allow that overlap. M8 and M9 are free over the whole block, for the chip's
grid to reach the M7 supply pins. The partition's LEF obstructs M1 to M6 over its die.

Placement and pins
------------------

The block is an L: its northeast ninth is left for the serializer and the PLL. Links enter on
the south and west edges next to the partitions that they serve, the two output streams
leave on the notch's inner edges (stream 0 on its floor, stream 1 on its west side), and the
clock enters at the notch's inner corner. AXI4-Lite, ``div_phase`` and ``frame_sync`` are on
the north edge, and the resets, scan ports and ``test_mode`` on the west edge near the
south-west corner. Pin orders are in the routed DEF and the LEF.

Pin orders
----------

The pin orders of both levels are tables that the flow writes from the layout of the power
grid stage, the first that holds every pin. The committed copies are
``doc/pins/gharial_mas.txt`` and ``doc/pins/gharial_part.txt``, and ``make pins`` renews
them from ``build/``. Each table lists every signal pin by interface with its edge, its order
along that edge, its layer, its center and its size, and then the supply straps by net.
Orders run from the west end of a horizontal edge and from the south end of a vertical one.
The notch's floor and its west side are named ``notch_south`` and ``notch_west``. Sign-off of
each level compares the committed table with the one just built, so a layout that moves a
pin fails until the table is renewed. Stepping B keeps the pins of stepping A, and its
sign-off compares the tables written from its final layouts with the same committed tables.

Every signal pin is 24 nm wide and stands on a track of the 48 nm grid, on M5 on horizontal
edges and on M4 on vertical ones. Pins that the flow spreads are 84 nm deep and touch the
die edge. The stream pins and ``clk`` are 192 nm deep and stop 96 nm short of the notch's
edges, because the router treats the notch as a wide obstruction. The figures below are
those of the tables renewed after the row-timeout fix (commit 613bbae). Pitch is the smallest step between two pins of
an interface, and the span runs between the centers of its end pins along the edge.

Pins of the block (``gharial_mas``, 701 signal pins):

==============  ===========  ====  =====  =========  ==================
interface       edge         pins  layer  pitch, um  span, um
==============  ===========  ====  =====  =========  ==================
``link0_``      south        36    M5     0.096      335.532 to 343.980
``link1_``      south        36    M5     0.096      165.900 to 172.812
``link2_``      south        36    M5     0.096      87.180 to 94.668
``link3_``      west         36    M4     0.096      133.740 to 138.732
``link4_``      south        36    M5     0.096      325.740 to 344.460
``link5_``      west         36    M4     0.096      255.084 to 259.692
``link6_``      west         36    M4     0.096      381.612 to 386.892
``link7_``      west         36    M4     0.096      380.076 to 385.932
``strm0_``      notch_south  132   M5     0.192      301.452 to 326.604
``strm1_``      notch_west   132   M4     0.192      305.628 to 330.780
``axil_``       north        110   M5     0.096      2.028 to 186.540
``div_phase``   north        1     M5                170.412
``frame_sync``  north        1     M5                177.036
``clk``         notch_west   1     M4                305.244
resets          west         2     M4     119.424    18.828 to 138.252
scan            west         34    M4     0.096      2.028 to 138.156
==============  ===========  ====  =====  =========  ==================

The east edge has no pins. Links 0 and 4 share a stretch of the south edge and their pins
are interleaved, as are those of links 6 and 7 and, near 135 um, those of link 3,
``rst_axil_n`` and the scan ports on the west edge; ``rst_n`` stands among the scan ports
near the southwest corner. Each stream leaves in the order ``tlast``, ``tready``,
``tuser``, ``tvalid`` and then ``tdata`` from bit 127 down to bit 0, west to east on the
notch floor and south to north on its west side.

Pins of the partition (``gharial_part``, 568 signal pins, in R0):

===============  =====  ====  =====  =========  ==================
interface        edge   pins  layer  pitch, um  span, um
===============  =====  ====  =====  =========  ==================
``seam_vert_``   north  128   M5     0.096      14.508 to 32.172
``seam_last_``   east   128   M4     0.096      46.092 to 67.308
``seam_first_``  west   128   M4     0.096      52.908 to 77.100
``pix_``         south  28    M5     0.096      54.156 to 58.284
``lock_``        south  7     M5     0.096      32.076 to 41.484
``cfg_``         south  75    M5     0.096      89.964 to 107.244
``strap_``       south  2     M5     8.832      23.148 to 31.980
``link_``        south  36    M5     0.096      28.044 to 37.836
``clk``          south  1     M5                80.652
``rst_n``        south  1     M5                38.220
scan             south  34    M5     0.096      2.028 to 93.036
===============  =====  ====  =====  =========  ==================

The supplies are straps over the whole core. The block's are vertical M7 straps, 0.544 um
wide at 10.8 um for each net, VSS from x = 3.780 um and VDD from x = 9.180 um, 40 of each.
Those east of the notch's west side end at y = 304.758 um, below the notch floor. The
partition's are horizontal M6 straps, 0.576 um wide at 5.4 um for each net, VSS from
y = 3.510 um (21 straps) and VDD from y = 6.210 um (20 straps), and the block's M7 straps
land on them.

The block places the partitions in four orientations. A partition's north edge holds the
vertical seam, its east edge the last seam, its west edge the first seam and its south edge
every other interface. The table gives the block edge that each of them faces:

===========  ==========  =====  =====  =====  =====
orientation  chips       north  east   south  west
===========  ==========  =====  =====  =====  =====
R0           A1          north  east   south  west
MX           B1, B3      south  east   north  west
MY           A0, A2, A3  north  west   south  east
R180         B0, B2      south  west   north  east
===========  ==========  =====  =====  =====  =====

An orientation that mirrors x (MY, R180) reverses the order of a partition's north and
south pins as seen from the block, and one that mirrors y (MX, R180) reverses the order of
its east and west pins.

Clocks
------

``clk`` is the only clock input. The AXI4-Lite interface runs on ``axil_clk``, which the block
makes by gating every second ``clk`` pulse. A master on ``clk`` finds the divider's phase from
``div_phase``, which is launched and timed on ``clk``. A master on its own divided clock must
be phase-aligned with ``axil_clk`` by the same means. In scan shift ``clk`` runs at 100 MHz
and ``test_mode`` holds every clock gate open.

Port timing is counted from the mean clock arrival at the block's port registers:

=============================  ===========  ===========
ports                          input (ps)   output (ps)
=============================  ===========  ===========
``link0_`` to ``link7_``       330          330
``frame_sync``                 370
``strm0_``, ``strm1_``         260          260
``axil_`` (on ``axil_clk``)    740          740
``div_phase`` (on ``clk``)                  260
=============================  ===========  ===========

Drivers are taken as ``BUFx2_ASAP7_75t_R`` and loads as 4 fF. Minimum delays are 0.

Resets
------

``rst_n`` resets the whole block and ``rst_axil_n`` the AXI4-Lite slave alone. Both are
active low, may be asserted at any time and must stay low for at least:

==============  =================================  ========================================
reset           minimum length                     clears
==============  =================================  ========================================
``rst_n``       8 ``clk`` cycles                   partitions, top and AXI4-Lite slave
``rst_axil_n``  4 ``axil_clk`` cycles (8 ``clk``)  the AXI4-Lite slave
==============  =================================  ========================================

The lengths count cycles of a running ``clk``. Readies and valids at the ports fall as soon
as their reset falls. After ``rst_n`` rises, the links and the AXI4-Lite slave start to
accept transfers a few cycles later, once every partition has left reset. Issue one
``frame_sync`` pulse to start processing: a packet is used when its header is taken after
the edge at which the pulse is sampled, on every link alike. Each chip takes the number of its
own first packet used, so issue the pulse after every link's last packet of one exposure has
been taken and before any link's first header of the next: a pulse while some links are still
inside a frame starts those chips one exposure apart, for good.

Power
-----

The block has one supply, VDD, and ground, VSS, both on M7 straps. In the sign-off runs of
the run table, power was measured at TT (0.70 V, 25 C) on the testbench's sustained
workload in functional mode, and the static drop with every supply pin of the level held
ideal:

========  ================  ==========================  ===============  ===============  ===
stepping  level             power (mW)                  drop, VDD        drop, VSS        run
========  ================  ==========================  ===============  ===============  ===
A         ``gharial_part``  60.2                        3.78 mV (0.54%)  2.75 mV (0.39%)  p16
A         ``gharial_mas``   533.7, 481.7 of it in the   7.97 mV (1.14%)  7.62 mV (1.09%)  t15
                            eight partitions
B         ``gharial_part``  60.2                        3.78 mV (0.54%)  2.75 mV (0.39%)  p17
B         ``gharial_mas``   533.8                       7.97 mV (1.14%)  7.63 mV (1.09%)  t16
========  ================  ==========================  ===============  ===============  ===

These figures are estimates, because the SRAMs have no power model beyond their typical
Liberty view and 2.5 mW each, and the activity comes from a simulation without cell delays,
which leaves out glitch power. The static IR-drop limit of 3% per rail is shared as 1.5%
inside the partitions and 1.5% in the block's own grid. Both levels' worst drops add up to
10.8 mV (1.54%) on VDD below the block's M7 straps. The chip's grid feeds those straps and
adds its own drop, at 0.76 A per rail for the workload. A chip that holds its cells within
3% of the supply at its bumps leaves its own grid 1.46% (10.2 mV) up to the block's straps.

Test
----

Both levels have 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. In functional
mode ``scan_en`` and ``test_mode`` are held low. For scan shift both are high and ``clk``
runs at 100 MHz. ``test_mode`` holds every clock gate open, the divider's gate included, so
the AXI4-Lite registers shift on ``clk``, and ``scan_en`` reaches every scan flop through a
buffer tree. The SDC files time these two modes only.

Block chain i runs from ``scan_in[i]`` through the block's own flops and chain i of every
partition, in the order A2, A1, A0, B0, B1, B2, B3, A3, to ``scan_out[i]``. Chains change
clock domain and enter and leave partitions through lockup latches, and the last stage
before every ``scan_out`` is a lockup latch, so ``scan_out`` changes half a cycle after the
rising edge of ``clk``. From the chain files of both steppings, which are the same:

================  ======  ======================  =====================
level             chains  scan flops a chain      scan flops in all
================  ======  ======================  =====================
``gharial_part``  16      513 (chains 0 and 1:    8,210
                          514)
``gharial_mas``   16      5,031 (chains 0 to 3:   80,500, of them 14,820
                          5,032)                  in the block's own
                                                  logic
================  ======  ======================  =====================

A block chain holds 920 to 928 of the block's own flops and 8 to 11 lockup latches, so one
load takes 5,032 shift cycles (50.3 us at 100 MHz). Seven sequential cells of the block are
in no chain: the first stages of the two reset synchronizers and the AXI4-Lite slave's five
handshake registers. ``scan_chains.txt`` lists every chain cell by cell.

Speed grade 1.45 GHz
--------------------

Release 1.1 adds a 1.45 GHz grade of the same block, built to stepping B's rules, as a
drop-in replacement for 1.0's views. ``make handoff-g145`` writes its folders to
``build/g145/handoff/g145/``, with the same files as 1.0's folders; their SDC files are
``LEVEL.g145_func.sdc`` and ``LEVEL.g145_shift.sdc``.

The same as 1.0:

- the RTL, so the logic at the ports and every register of the specification;
- the outlines, the LEF footprints and obstructions, and the pins: every signal pin's
  layer, center and size comes from the pin tables of 1.0, and sign-off compares the
  grade's rebuilt tables with them;
- the supply pins and straps, since the power grids are 1.0's;
- the macros and their places, and the partitions' places and orientations;
- the scan chains' count, ports and number of flops in each chain. The chains' order of
  flops differs, and the block's chains hold 148 lockup latches against 147.

The grade's layouts were built before the row-0 decision took its present form, so their
partitions lack ``lock_row0_step_o`` and ``lock_step_i`` and carry the differences that the
interface specification lists under Releases. The block's own ports are the same.

What differs:

==========================  ==============================  ==============================
item                        1.0                             1.45 GHz grade
==========================  ==============================  ==============================
``clk`` period              740.7 ps                        689.6 ps
``axil_clk`` period         1481.4 ps                       1379.2 ps
hold uncertainty            5 ps (A0), 10 ps (B0)           10 ps
data-net transition         160 ps (A0), 110 ps (B0)        110 ps
port budgets of the block   as in Clocks                    the same
Liberty timing              1.0's layouts                   the grade's layouts: other
                                                            arcs, checks and clock
                                                            latencies
netlists, DEF, SPEF, GDS    1.0's layouts                   the grade's layouts
power at the workload, TT   60.2 mW, 533.7 mW (runs p16,    64.7 mW, 574.5 mW (runs g15,
(partition, block)          t15)                            g17)
static drop on VDD          0.54%, 1.14%                    0.42%, 1.22%
==========================  ==============================  ==============================

The block's port budgets are the same absolute figures as 1.0's, which the grade's clock
leaves less room around. A chip that holds 1.0's views swaps the grade's in with the same
placement, pins and power connection, and times them at 689.6 ps with 10 ps of hold
uncertainty. Its power and drop figures are estimates for the reasons given under Power.

Release 1.2
-----------

Release 1.2 is the 1.45 GHz grade with spare gates in its base layers and a change of
function made on them in metal alone. ``make handoff-r12`` writes its folders to
``build/r12/handoff/r12/``, with the same files as the grade's; their SDC files are the
grade's, ``LEVEL.g145_func.sdc`` and ``LEVEL.g145_shift.sdc``, since the change keeps the
grade's clocks and budgets.

What release 1.2 changes, as the interface specification gives it under Releases:

- a count that meets a clear of its counter in the same cycle restarts the counter at 1
  instead of 0, for the seven error counters of each partition and for ``STALL``;
- ``ID`` reads 0x47A5_0002, against 0x47A5_0001 in releases 1.0 and 1.1;
- the masks of V1, M2, V2, M3, V3 and M4 at both levels. M1, V4 and every layer above it
  (M5 and M6 in the partition, M5 to M7 at the block) are the base's, and so are every
  cell and its place, fill included.

What it keeps from 1.1:

- the outlines, pins and pin orders, the supply pins and straps, the macros and the
  partitions' places, and the scan chains' count and ports; the pin tables are the same
  bytes as 1.1's;
- the LEF footprints and obstructions. The change's LEF files hold the same lines as 1.1's,
  but list the supply pins ahead of the signal pins, because the changed layout is read
  back from DEF, which lists them first; the base's LEF files are the same bytes as 1.1's;
- the clocks, budgets and timing targets of the grade.

Its cell placement, clock trees, chain order and sizing are the base's own, not 1.1's, so
its Liberty views, netlists, DEF, SPEF and GDS differ from 1.1's. The base holds 124 spare
groups in each partition and 285 in the block's own logic, each of eleven gates and a tie
cell with every input tied low and the outputs open; the change uses 15 of the
partition's 1,364 spare gates and 4 of the block's 3,135. The netlists list the spares,
free and used, since they are logic cells. A later change on this base can use those left.

Release 1.3
-----------

Release 1.3 is the block built again at 1.35 GHz to stepping B's rules, for power: it
draws less at the workload than 1.0's stepping B, with the same function and speed.
``make handoff-lp`` writes its folders to ``build/lp/handoff/lp/``, with the same files as
1.0's and 1.1's folders; their SDC files are stepping B's, ``LEVEL.b0_func.sdc`` and
``LEVEL.b0_shift.sdc``.

What release 1.3 keeps from 1.0:

- the RTL, so the logic at the ports and every register of the specification;
- the outlines and the pins: every signal pin's layer, center and size comes from 1.0's pin
  tables, and sign-off compares the build's rebuilt tables with them;
- the supply pins and straps, since the power grids are 1.0's;
- the macros and their places, and the partitions' places and orientations;
- the scan chains' count, ports and shift: with ``scan_en`` high every clock gate is open,
  so each chain shifts as in 1.0;
- stepping B's clocks, budgets and timing targets (10 ps hold uncertainty, 110 ps on data
  nets, 60 ps on clock nets).

What differs:

- synthesis puts clock gates on registers that share an enable (in each partition 220
  gates over 3,426 of its 8,210 flip-flops, the 2,880 coefficient bits among them; at the
  top those of the gap splitter, the stream packers, the link pipelines and a few of the
  lockstep unit and the AXI4-Lite slave), so the netlists, cell placement, clock trees,
  chain order and sizing are the build's own, and its Liberty views, netlists, DEF, SPEF
  and GDS differ from 1.0's;
- each level holds spare gates, placed as in release 1.2's base, so that a later change
  can be made in metal alone;
- the block's LEF gives the L's footprint on the layer ``OVERLAP`` as well, in the same two
  rectangles as its obstructions. A chip's placer that reads it finds the notch free: a
  block of the notch's size stands in it with no overlap reported, and over the L with one
  (``make check-notch-lp``). The SIZE is still the bounding box;
- the power at the workload, in the release record.

The block's configuration bus keeps its row registers out of the channel between B1 and B2,
so its read and write words take the column channels; this changes no timing at the ports.
