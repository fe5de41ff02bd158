Partition placement at the slow corner
======================================

Runs p2 to p5 placed ``gharial_part`` on its designed floorplan (110.8 x 110.7 um core at
62%, register files on the link edge, RAMs on the west edge) with scan flops swapped in
after the floorplan and sixteen chains stitched after global placement. Timing is at SS
with ideal clocks and placement wire estimates.

p2: the scan lockups
--------------------

The worst 16 paths ran from each chain's lockup latch, open on the falling edge, to
``scan_out`` against the functional 300 ps budget::

    Startpoint: scan_lockup_15_510 (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[15] (output port clocked by clk)
       370.4   clock clk (fall edge)
       502.7   data arrival time
       418.7   data required time
       -84.0   slack (VIOLATED)

These paths carry no data in functional mode, where ``scan_en`` holds every SE pin at 0.
Setup to SI pins and to ``scan_out`` was made false in the functional constraints, hold
kept, and ``flow/check_scan.py`` checks on each layout that every SE pin comes from
``scan_en`` through buffers and that the lockups feed only SI pins and ``scan_out``. It
was seen to fail on a netlist with one SE pin moved to another net.

p3: the CRC loop and the configuration writes
---------------------------------------------

With the scan paths out, WNS was -48.7 ps and TNS -6,060 ps. The worst endpoints were the
CRC register of the link receiver (-49 ps, a 15-cell loop through mixed XOR, AO and mux
cells) and the coefficient registers (-21 to -29 ps), whose write decode and fan-out to
2,880 flops started at the ``cfg_`` input ports. The CRC update was rewritten as 32 fixed
parity sets computed at elaboration, so synthesis builds balanced XOR trees of at most 18
inputs, and the configuration writes are registered before their decode.

p4 and p5: timing repair
------------------------

p4 left 15 endpoints in the lanes' multiply stages, the worst at -49.7 ps and the rest
under -23 ps, TNS -184 ps. p5 added ``repair_timing -setup`` to the placement stage after
``repair_design``.

======  =========  =========  ===========  =======================
run     WNS (ps)   TNS (ps)   utilization  worst endpoint
======  =========  =========  ===========  =======================
p2      -84.0      -1,257.5   65%          scan_out[15]
p3      -48.7      -6,060.3   65%          u_link.crc[22]
p4      -49.7      -184.3     65%          u_lanes ... part[2][19]
p5      0.0        0.0        65%          (none failing)
======  =========  =========  ===========  =======================

The placed picture ``img/gharial_part_place.png`` is now that of the release's run p9, on
the same floorplan. The static drop at placement, at an assumed input activity of 0.1 and
2.5 mW for each SRAM, was 0.82% on VDD and 0.46% on VSS; it is an estimate, since the SRAM
views are typical only and no workload activity was used.
The early sign-off (lock, sdc, constrained, exceptions and taps) passed on the placed DEF.
Not run at this stage: clock tree, routing, hold, and any sign-off check beyond the early
ones.
