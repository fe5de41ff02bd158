Speed grade 1.45 GHz: closure of both levels
============================================

The grade was built with ``make layout-g145`` and its variants at 4 threads, each level
synthesized again at 689.6 ps. Runs g1 to g3, g10, g13 and g15 are the partition, the
others the top. The
figures are the router's own, on its extraction of the routes, at SS for setup and FF for
hold, with the grade's constraints (22 ps setup and 10 ps hold uncertainty, 5% OCV).

=====  ==============================================  ==========  ==========  ===========
run    change                                          setup, SS   hold, FF    overflow
=====  ==============================================  ==========  ==========  ===========
g1     partition, budgets at 1.0's share, pins by      -7.6 ps     +11.7 ps    n/a
       the placer
g2     lockstep inputs 320 ps                          0.0 ps      +11.6 ps    n/a
g3     pins from the committed table                   +7.5 ps     +11.4 ps    n/a
g4     top on 1.0's partition views, to the tree       -3.9 ps     +5.6 ps     n/a
g5     top on g2's partition                           +13.8 ps    +16.4 ps    7,779
g6     top on g3's partition                           +16.2 ps    +14.3 ps    920
g7     10% reserve on M4 to M7                         +10.3 ps    +15.9 ps    3
g8     late clocks for the top's input registers       +16.0 ps    +15.0 ps    7
g9     no late clocks; input paths kept 40 ps by       +16.5 ps    +15.8 ps    3
       threshold twins after routing
g10    partition, slew margin 24%, hold swaps keep     +8.0 ps     +11.6 ps    n/a
       7 ps of setup
g11    top on g10, slew margin 32%, hold swaps keep    +14.8 ps    +13.1 ps    748
       15 ps, 25% reserve on M2 to M5
g12    25% on M4 and M5 only in 1.2 um strips along    +14.5 ps    +9.4 ps     266
       the partitions' faces
g13    partition, ``lock_fill_i`` 390 ps, lockstep     +10.5 ps    +11.6 ps    n/a
       outputs 480 ps
g14    top on g13, 10% reserve on M4 to M7             +11.6 ps    +7.0 ps     317
g15    partition, test trees repaired on the global    +9.9 ps     +11.7 ps    n/a
       routes
g16    top on g15, partitions fed one level higher     +11.1 ps    +10.4 ps    391
g17    partitions fed two levels higher                +8.7 ps     +14.7 ps    432
=====  ==============================================  ==========  ==========  ===========

Setup in g4 is at the tree with placement parasitics; overflow is against the router's
derated capacity at the last global route (at the first for g5, whose later figures went
unrecorded). Every routed run ended with 0 router violations.

Partition
---------

The grade's synthesis gave 40,192 cells (1.0: 38,814), 8.0% of them SLVT, and the
placement met the clock on its estimate. Routed, run g1 missed by 7.6 ps on the freeze's
way into the lane clock gates::

   lock_freeze_i (in)                        619.0   input external delay 428.0
   freeze_enable_root/Y (INVx8_ASAP7_75t_SL) 649.4
   freeze_enable15155/Y (BUFx16f_ASAP7_75t_SL) 693.0
   freeze_enable15154/Y (BUFx16f_ASAP7_75t_SL) 728.8
   freeze_enable15146/Y (BUFx12f_ASAP7_75t_SL) 750.4
   gate_lanes.icg_125/ENA (ICGx5_ASAP7_75t_SL) 753.1   required 745.5   slack -7.6

The gate's clock arrives 65 ps ahead of the registers' mean and its setup takes 42 ps,
which leaves 133 ps inside a 428 ps budget for a tree that takes 140 ps. The budget itself
was 1.0's 460 ps scaled to the cycle, but ``make port-usage`` on 1.0's routed levels shows
that the top uses at most 253 ps of these inputs (``lock_run_i`` of B0). Run g2 took the
lockstep inputs to 320 ps and closed; the plan gives the derivation under Speed grade
1.45 GHz, Port budgets.

Run g2 failed only ``rebuilt`` at sign-off (28 other checks passed): the pin placer follows
the netlist, and the grade's netlist moved every interface's pins along its edge. The
grade's floorplans now read each pin's place, layer and size from the committed pin tables
(run g3), whose rebuilt table then equals 1.0's byte for byte. Run g3 is the signed-off
partition (``release_1_1.rst``).

Top
---

Run g4 placed the grade's top on 1.0's partition views while the partition was rebuilt,
and met the clock to within 3.9 ps once the tree stood, so the top needed no change of
structure. Run g5 ended routing with +13.8 ps, but on a partition whose pins had moved.

Run g6, on g3's partition, ended the first global route 856 tracks over the router's
derated capacity and the last 920 over. ``flow/congestion_map.py`` puts all of it in the
row channel between B1 and B2 (x 120 to 200 um, y 240 to 280 um), as in 1.0's run t6, which
had 3,359 of its 3,451 tracks there. Its wires, traced through their buffers to the registers at either end,
are the A2-B2 and B1-B2 seams between the partitions and the seam registers (42%), link 5
into B1 (6%) and the gap splitter's logic (5%); 891 of the 920 tracks are east-west. That
channel is 11.7 um high and the only east-west way there, since the partitions block M2,
M4 and M6, and it holds B1's link, pixel, lockstep and configuration pins (B1 is mirrored
about the x axis) and B2's seam pins (B2 is rotated). The overflow is against a 25%
reserve on every layer. Run g7 kept 25% on M2 and M3, which hold the cells' pins, and set
10% on M4 to M7, which hold none: the overflow fell to 2 tracks at the first global route
and 3 at the last, and detailed routing still ended with 0 violations.

The project's flat check of g7 then failed setup at SS by up to 12.9 ps on 227 endpoints,
all of them first-stage registers behind the top's inputs (links and ``frame_sync``)::

   clock network delay (propagated)                    452.7
   input external delay                                330.0   782.7
   link3_tvalid (in)                                           787.4
   ...
   rebuffer13739/Y (BUFx12f_ASAP7_75t_R)                       915.0
   _075366_/Y (AO32x1_ASAP7_75t_R)                             969.2
   hold28984/Y (HB1xp67_ASAP7_75t_R)                          1000.3
   hold30249/Y (HB1xp67_ASAP7_75t_R)                          1034.5
   g_link[3].u_link_pipe.g_stage[0].skid_data[31]/D   required 1021.7   slack -12.9

The input delay counts from the mean clock arrival at the block's registers. Flat, that
mean takes in the partitions' registers and reads 452.7 ps; the top's own timing, which
sees the partitions as views, reads 429.1 ps over the top's registers and gave these paths
+10.3 ps. The two hold buffers guard the skid register's own loop back through the AO32,
so they cannot move off this path.

Run g8 gave the top the partition's rule for late inputs: a register that takes an input
within 40 ps of its edge in the top's own timing, and keeps 40 ps on its own paths, was
clocked one BUFx2 later, eight to a buffer. 190 registers moved behind late buffers and the
top's own setup rose to +16.0 ps, but the flat check still failed by 7.7 ps on 194
endpoints: with the later clock, hold repair put buffers on the inputs' own branches as
well (an HB4xp67 of 114 ps on ``link3_tdata[6]``), which took back what the clock gave.
At FF the inputs' reference pin arrives 35 ps before the top registers' mean, so an input
register clocked later needs hold delay on its input.

Run g9 dropped the late clocks. After routing, every path from an input that keeps less
than 40 ps in the top's own timing (the top's 15 ps setup margin, the 24 ps between the
two means, and 1 ps) takes faster threshold twins of its cells, from the register back,
each swap kept only while hold through the cell keeps its 14 ps margin. 841 cells changed
on the paths into the link pipelines. The lowest input path kept 20.3 ps, because the
swaps stop at the hold buffers of the skid loops. The flat check then passed::

   corner mode      setup  failing      hold  failing
   ss func            7.9        0      30.2        0
   ss shift        1735.6        0      30.2        0
   ff func          141.4        0       3.2        0
   ff shift        1865.7        0       3.1        0
   PASS flat gharial_mas: setup +7.9 ps (ss func) at g_link[6].u_link_pipe.g_stage[0].skid_data[29]$_DFFE_PP_/D, hold +3.1 ps (ff shift) at strm1_tdata[6]

Run g9, with g3, passed the sign-off command at both levels (setup +19.9 ps and hold
+12.9 ps at the top) and every own check.

After review
------------

A review of the plan's grade section (``doc/design_review.rst``, rows 18 to 24) found the
grade's slew margins taken as shares of 160 ps rather than of 110 ps, hold swaps that kept
only 5 ps of setup, port uses read from the wrong reference, and a reserve argument that
overlooked the partitions' M4 and M5 pins. ``make port-usage`` had taken each register's
output as its clock arrival, about 100 ps late; read at the clock pins instead, the top uses
295 ps of the link inputs and 358 ps of ``lock_fill_i`` on runs g3 and g9, and up to 461 ps
of the lockstep outputs. Run g10 rebuilt the partition with 24% of slew margin and 7 ps kept
in hold swaps, and g11 the top with 32% and 15 ps, keeping the 25% reserve on M4 and M5:
the overflow rose to 748 tracks, all in the B1-B2 channel. Run g12 kept 25% on M4 and M5
only in a 1.2 um strip along each partition face and read 266 tracks. Both routed with 0
violations, so the grade keeps 10% on M4 to M7.

Run g13 gave ``lock_fill_i`` 390 ps and the lockstep outputs 480 ps. Its first build stopped
in the enable tree (ODB-1200): the placement's repair had cloned the freeze's inverter and
left ``gate_lanes.icg`` on a second net. The enable tree now joins such enables to the first
gate's net and removes the clone, which changes nothing in 1.0, whose gates share one net.
Its sign-off failed only ``electrical``: 16 scan-enable pins read 117.4 ps at SS against
110 ps. Case analysis hides the scan-enable and test-mode trees from the repairs, and the
flow held them as placement built them. Run g15 repairs both trees on the global routes
with their cases lifted, and then holds them again.

Run g14 rebuilt the top on g13. Its clock tree came out three levels deeper than g9's, with
the partitions' clock pins at 363 to 380 ps against 277 to 292 ps and the top's registers
at a mean of 515 ps against 429 ps; g3's partition with the top's new margins
alone gave 476 ps, and g13's partition with the top's old slew margin 503 ps. The flat check failed
by 9.7 ps on 11 endpoints of the link pipelines' first stage. On those paths the skid
registers' hold and the input's setup leave about 30 ps between them in the top's own
timing, so the swaps after routing could not reach 40 ps (one such endpoint ended at
15.4 ps with hold at 14.4 ps), and the flat mean lay 21 ps after the top's own. Raising
the tree's skew bound from 40 to 60 ps built the same tree.

The builder balances each partition by the insertion delay of its view, and the partitions'
registers came after the top's own on average. Feeding each partition's clock pin one
level higher (run g16) left the flat check 1.2 ps short on two endpoints; two levels (run
g17) put the flat mean 5 ps before the top's own (487.4 against 492.1 ps), and the flat
check passed::

   corner mode      setup  failing      hold  failing
   ss func           14.1        0      32.8        0
   ss shift        1705.5        0      32.8        0
   ff func          149.0        0      11.6        0
   ff shift        1852.8        0      11.7        0
   PASS flat gharial_mas: setup +14.1 ps (ss func) at g_link[5].u_link_pipe.g_stage[0].main_data[3]$_DFFE_PP_/D, hold +11.6 ps (ff func) at g_link[0].u_link_pipe.g_stage[0].main_data[11]$_DFFE_PP_/D

The skew across the hierarchy fell from 74.1 ps (g14) to 52.7 ps. Global routing ended 432
tracks over in the B1-B2 channel's west end, where g9 had 3: the overflow follows the
repair buffers placed there, and every layout routed the channel with 0 violations.
Runs g15 and g17 are the grade's final layouts (``release_1_1.rst``).

What was not done
-----------------

The sign-off command judged g2, g3 with g9, g13, and the final g15 with g17; the own checks
ran on g7, g8, g9, g13 with g14, g15 with g16, and g15 with g17. The other runs were judged
by the router's reports. Runs g3 and g9 passed the sign-off command at both levels and every
own check, but were built with the margins that the review found wrong.
