Partition clock edges, supply pins and lockstep hold, signed off
================================================================

Run p7 rebuilt ``gharial_part`` from synthesis to GDS with three changes that the first
full pass (``part_route.rst``) and the top's sign-off called for, and the sign-off command
passed it in full (``build/signoff/part_s3``, recorded in ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants
    SIGNOFF PASS gharial_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Clock edges
-----------

Run p6 left seven clock-buffer inputs over 60 ps at SS, all on ``clknet_2_2__f_clk``, which
fed seven leaf buffers and two SRAM clock buffers across a quarter of the partition. The
placement estimate already read 73.7 ps there, so the fix could be judged right after the
tree. Upsizing the driver alone to BUFx24 left 60.5 ps, because the wire to the SRAM clock
buffers, which stood at the far macro pins, carried most of the load. The SRAM clock buffer
now stands halfway between the leaf buffer that it copies and the macro pin, the tree
builder aims at 45 ps, and a tree driver whose net still reads over 50 ps after the SRAM
buffers are joined takes the next larger size (one BUFx12f became a BUFx16f).

Supply pins
-----------

The top's drop analysis draws each partition's 61 mW from the middle of its M6 pins, so each
of the 20 pins of a rail carries about 4.4 mA over about 5 um of 0.288 um wire to the nearest
M7 strap of the top: 16 mV, 2.29% of the supply, against the top's 1.5% share. The M6 straps
are now 0.576 um wide. The partition's own drop fell from 0.56% to 0.40%.

Lockstep hold
-------------

The freeze reaches the SRAM enables straight from ``lock_freeze_i``. With a minimum input
delay of 0 ps the fast corner's 50 ps macro hold and the slow corner's setup left a window of
about 10 ps, and the first rebuild missed hold by 1.5 ps there. The lockstep inputs come
from registers of the top near the grid centre, whose clock-to-output and route take at
least 30 ps at FF, so the SDC and the port budget now give them a 30 ps minimum. The top's
flat timing holds the top to it (``checks.rst``).

==========================  ==============  ==============  =====================================
figure                      p6              p7              limit
==========================  ==============  ==============  =====================================
setup slack, SS             +4.0 ps         +7.6 ps         0
hold slack, FF              +3.3 ps         +9.7 ps         0
clock skew (sign-off)       39.7 ps         42.4 ps         60 ps (the specification's)
clock-pin slew, SS (own)    73.3 ps         52.9 ps         60 ps
skew, SS (own check)        44.1 ps         47.1 ps         60 ps
static IR drop              0.56%           0.40%           1.5% (the partition's share)
power, workload at TT       60.8 mW         60.9 mW
placed cells, utilization   45,150, 66.6%   44,388, 66.3%   started at 62%
hold buffers, SLVT          0.94%, 2.6%     0.55%, 2.6%     7%, 25%
wire length                 276,333 um      277,485 um
router violations, DRC      0, 0            0, 0
==========================  ==============  ==============  =====================================

Slack figures of paths through the SRAMs rest on their typical-only views with a 10% derate
and are estimates. The die is 112.968 x 115.032 um and the core 110.376 x 110.7 um.
