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
