Partition clock tree, routing and first full sign-off
=====================================================

Run p6 took ``gharial_part`` from placement through the clock tree, routing, fill and
GDS, and ran the sign-off command in full on it, with ``--record`` on the last run.

Clock tree
----------

The first tree, with one freeze clock gate at the root, clocked that gate about 200 ps
ahead of the registers, and the freeze, which arrives 460 ps after the registers' mean
clock by the partition's budget, missed the gate's enable by 138 ps. Each gate is now split
into leaf copies of 16 registers (296 ICGx5 cells), fed by a built enable tree held from the
repairs. The tree uses LVT buffers from BUFx4f to BUFx12f under a BUFx16f root with a 30 ps
skew bound, and the SRAM clock pins are hung on the register tree after it is built. Register
latency is 170 to 220 ps at SS.

Sign-off
--------

Five sign-off runs fixed a name clash between an instance and a net, 82 ports without a
buffer, the scan-enable tree that the repairs had rebuilt with weak cells (295 ps slew at the
SE pins), the lockup latches (listed under ``[[allow]]``) and setup and hold at the SRAM
enables. The recorded run passed every check but ``record``, which had no row yet::

    PASS  slack        36 of 36 items passed
    PASS  clocks
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc, lvs, routing, equiv, rtl, gatesim, mutants, coverage
    FAIL  record       0 of 1 items passed

==========================  ==============  =====================================
figure                      value           limit
==========================  ==============  =====================================
setup slack, SS             +4.0 ps         0
hold slack, FF              +3.3 ps         0
clock skew (sign-off)       39.7 ps         60 ps (the specification's)
clock slew at TT            29.7 ps         60 ps
static IR drop              0.56%           1.5% (the partition's share)
power, workload at TT       60.8 mW
placed cells, utilization   45,150, 66.6%
router violations, DRC      0, 0
wire length                 276,333 um
line and branch coverage    99.4%, 97.7%    90%
mutants, all and control    86.7%, 70%      85%, 70%
==========================  ==============  =====================================

The project's own checks on the same layout (``checks/``) found the clock-net transition at
SS over its limit at seven pins: the inputs of five leaf buffers and of two SRAM clock
buffers on one net, ``clknet_2_2__f_clk``, which a BUFx12f drives to ten loads across a
quarter of the partition::

    clkbuf_macro_u_line.mem1.macro_clk  73.3 ps  (limit 60)
    clkbuf_leaf_14_clk                  70.9 ps

Sign-off's clock check reads only register clock pins at TT, so it passes. The miss stands
in ``signoff/pending``; the next tree needs more drive or shorter nets on that level. Skew
within the partition by the own check is 44.1 ps at SS, SLVT 2.6% of cells and hold buffers
0.94% of cell area.

The margins are thin: setup +4.0 ps and hold at the SRAM enables +3.3 ps. The freeze reaches
the SRAM enables straight from its port, and the window between the slow corner's setup and
the fast corner's 50 ps macro hold is narrow. Registering the freeze term of the SRAM
enables, or a minimum input delay on ``lock_freeze_i`` that the top guarantees, would widen
it before the stepping-B rules add 5 ps of hold uncertainty.
