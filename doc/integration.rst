Integration notes
=================

Gharial-MAS is delivered as one hard block, ``gharial_mas``, which holds eight copies of the
hard partition ``gharial_part``. Chip integration places the block beside the module
serializer and its PLL, which fill the notch of the block's L outline.

Views
-----

==================  ===============================================================
view                content
==================  ===============================================================
GDS                 the block with the partitions merged in
LEF                 abstract of the block, signal routing M1 to M7, supplies on M7
Liberty             timing view at SS, TT and FF, each written from a session of its
                    own corner
netlist             the routed Verilog netlist, scan chains included
SPEF                parasitics at the slow and fast corners
SDC                 ``constraints/gharial_mas.func.sdc`` and
                    ``constraints/gharial_mas.shift.sdc``
==================  ===============================================================

``make`` writes every view under ``build/``. The partition's own views, used only inside the
block, are written the same way. Stepping B has the same views, from the ECO on the routed
stepping-A layout (``make eco``, under ``build/gharial_mas/b0`` and
``build/gharial_part/b0``), with ``constraints/gharial_mas.b0_func.sdc`` and
``constraints/gharial_mas.b0_shift.sdc``. Its pins, outline and clock tree are those of
stepping A.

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
those of the tables committed at c96de32. Pitch is the smallest step between two pins of
an interface, and the span runs between the centers of its end pins along the edge.

Pins of the block (``gharial_mas``, 701 signal pins):

==============  ===========  ====  =====  =========  ==================
interface       edge         pins  layer  pitch, um  span, um
==============  ===========  ====  =====  =========  ==================
``link0_``      south        36    M5     0.096      335.244 to 344.652
``link1_``      south        36    M5     0.096      165.420 to 172.620
``link2_``      south        36    M5     0.096      87.756 to 95.052
``link3_``      west         36    M4     0.096      133.740 to 138.732
``link4_``      south        36    M5     0.096      325.260 to 342.156
``link5_``      west         36    M4     0.096      255.084 to 259.308
``link6_``      west         36    M4     0.096      381.132 to 387.084
``link7_``      west         36    M4     0.096      380.268 to 386.028
``strm0_``      notch_south  132   M5     0.192      301.452 to 326.604
``strm1_``      notch_west   132   M4     0.192      305.628 to 330.780
``axil_``       north        110   M5     0.096      2.028 to 183.276
``div_phase``   north        1     M5                167.820
``frame_sync``  north        1     M5                175.308
``clk``         notch_west   1     M4                305.244
resets          west         2     M4     5.376      132.876 to 138.252
scan            west         34    M4     0.096      2.028 to 138.156
==============  ===========  ====  =====  =========  ==================

The east edge has no pins. Links 0 and 4 share a stretch of the south edge and their pins
are interleaved, as are those of links 6 and 7 and, near 135 um, those of link 3, the resets
and the scan ports on the west edge. Each stream leaves in the order ``tlast``, ``tready``,
``tuser``, ``tvalid`` and then ``tdata`` from bit 127 down to bit 0, west to east on the
notch floor and south to north on its west side.

Pins of the partition (``gharial_part``, 566 signal pins, in R0):

===============  =====  ====  =====  =========  ==================
interface        edge   pins  layer  pitch, um  span, um
===============  =====  ====  =====  =========  ==================
``seam_vert_``   north  128   M5     0.096      17.004 to 32.076
``seam_last_``   east   128   M4     0.096      49.932 to 64.716
``seam_first_``  west   128   M4     0.096      52.908 to 72.780
``pix_``         south  28    M5     0.096      41.964 to 54.732
``lock_``        south  5     M5     0.096      31.500 to 37.164
``cfg_``         south  75    M5     0.096      85.452 to 107.244
``strap_``       south  2     M5     0.192      22.572 to 22.764
``link_``        south  36    M5     0.096      27.564 to 38.988
``clk``          south  1     M5                80.268
``rst_n``        south  1     M5                58.476
scan             south  34    M5     0.096      2.028 to 88.812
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

``rst_n`` resets the whole block and ``rst_axil_n`` the AXI4-Lite slave alone. Both may be
asserted at any time and must stay low for the lengths in the interface specification.
Readies and valids at the ports fall as soon as their reset falls. After ``rst_n`` rises,
the links and the AXI4-Lite slave start to accept transfers a few cycles later, once every
partition has left reset. Issue one ``frame_sync`` pulse to start processing.

Power
-----

The block has one supply, VDD, and ground, VSS, both on M7 straps. The static IR-drop
limit of 3% is shared as 1.5% inside the partitions and 1.5% in the block's own grid, so the
chip's grid must deliver the supply at the block's M7 straps within its own budget. Each
SRAM is taken at 2.5 mW.

Test
----

Sixteen scan chains run from ``scan_in`` to ``scan_out`` through the block's own flops and,
in the order A2, A1, A0, B0, B1, B2, B3, A3, through the partitions' chains. Chains change
clock domain and enter partitions through lockup latches, and ``scan_en`` reaches every scan
flop through a buffer tree. The chains' lengths and order are written by the flow to
``build/gharial_mas/scan_chains.txt``.
