Top rebuilt on the signed-off partition, signed off
===================================================

Run t4 rebuilt ``gharial_mas`` from synthesis to GDS with the views of the partition of run
p7 and the RTL and flow changes below, and the sign-off command passed it in full
(``build/signoff/top_s3``, recorded in ``runs/signoff.csv``)::

    PASS  crossings    5 of 5 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  drc, lvs, routing, equiv, rtl, bench, coverage, mutants, clocks, sdc
    SIGNOFF PASS gharial_mas: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each item that run t3 left open (``top_route.rst``) was closed as follows.

gatesim
  The partitions' RTL assertions read arbitrary state from a random start before the top's
  reset pipeline had reset them. The bench now holds the design's assertions off until its
  first reset has been held for its full length. All 20 gate-level runs pass.

crossings
  ``rst_n`` reached 862 registers besides its synchronizer: through the port gating of the
  link pipes and stream packers into their first stages, and through the AXI4-Lite slave's
  handshake. The link pipes and stream packers now gate only their port readies and valids
  with the raw reset, and their registers take the ungated handshake; what moves in the
  cycles before the synchronized reset arrives is cleared by it, while the sender has seen
  no transfer. The same change in the AXI4-Lite slave failed two bench runs (a write whose
  handshakes the master never saw took effect), so the slave keeps the gated handshake, and
  its five handshake registers are listed as a crossing of scheme ``other`` with the reason.

ir
  The partitions' M6 supply pins are twice as wide (``part_signoff.rst``): 1.15% on VDD and
  1.10% on VSS against the top's 1.5% share, at the middle of partitions a0 and a1.

levels and record
  The partition's run p7 passed in full, and this run wrote the top's figures.

Setup at SS first came out 12.5 ps short with the new partition views, on the paths from
the top's last reset stage to each partition's ``rst_n``: the partition takes 448 ps of the
cycle to fan its reset out inside. Those eight registers are now SDFHx4 in SLVT, which left
11 ps.

==========================  ==============  ==============  =====================================
figure                      t3              t4              limit
==========================  ==============  ==============  =====================================
setup slack, SS             +1.4 ps         +11.3 ps        0
hold slack, FF, func        +13.9 ps        +12.4 ps        0
hold slack, FF, shift       +3.6 ps         +12.4 ps        0
clock skew (sign-off)       60.5 ps         71.7 ps         120 ps across the hierarchy
clock latency, SS           518 ps          520 ps
static IR drop              2.29%           1.15%           1.5% (the top's share)
power, workload at TT       n/a             538 mW          (487 mW of it in the partitions)
placed cells, utilization   n/a             77,250, 61.1%
wire length                 699,147 um      704,286 um
router violations, DRC      0, 0            0, 0
line and branch coverage    pass            99.7%, 98.5%    90%
mutants, all and control    pass            90%, 85%        85%, 70%
==========================  ==============  ==============  =====================================

The die is 433.728 x 439.83 um less the notch, and the core 431.568 x 437.67 um. The
project's own checks on this layout are in ``checks.rst``: flat timing across the hierarchy
(setup +4.2 ps at SS, hold +10.1 ps at FF), 81.5 ps of skew across the hierarchy at SS, and
the scan shift through all 16 chains.

Slack figures of paths through the SRAMs rest on their typical-only views and are estimates.
The partitions are timed by their Liberty views here; only the flat check times paths inside
them in the top's context.

``img/gharial_mas_place.png`` is now the placement of the release's run t6
(``release_1_0.rst``), on the same floorplan as t4: the eight partitions on their grid, the
top's logic in the L beside the notch and in the channels, and the east and north margins,
which hold some of the packers' cells beside their pins, parts of the AXI4-Lite slave and
the upper links, and repair buffers. It is the placement
stage's own picture, scaled to 1,100 pixels.
