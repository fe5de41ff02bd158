Release 1.3: the low-power build
================================

Release 1.3 builds the 1.35 GHz block again from the released RTL, to stepping B's rules,
for power: synthesis infers clock gates, and the layout gives the gates' registers trees of
their own. Runs lp1 to lp8 build the partition and lt1 to lt7 the top; each was made at a
pinned thread count (``FLOW_THREADS=4``, sign-off at four cores), in the work tree or in a
clone of it. The plan's section *Release 1.3: low-power build* gives the method, and the
review table's rows 32 to 40 the faults found in it. Power is the sign-off command's
figure at the workload (TT, functional mode, 1.35 GHz); stepping B's figures are runs p10
(59.958 mW a partition) and t7 (529.672 mW), and the targets are 54.0 mW and 476.7 mW.

The partition
-------------

=====  ================================================  ======  ===========  ========  ========  ==========
run    change                                            gates   clock slew   skew      setup SS  power
=====  ================================================  ======  ===========  ========  ========  ==========
lp1    gates inferred for every register with an          n/a    n/a          68.6 ps   -72 ps    not run
       enable, behind the freeze gates too
lp2    registers on the free-running clock only, each     220    139.3 ps     n/a       n/a       not run
       gate driving its registers directly
lp3    gates split into copies that reach their          1,288   n/a          n/a       n/a       57.277 mW
       registers within 20 um
lp4    spread gates get trees of their own, built         220    81.5 ps      67.0 ps   n/a       53.886 mW
       before the main tree
lp5    lp4 with the gates sized at the tree, late         220    50.1 ps      54.4 ps   0.0 ps    53.952 mW
       buffers upsized, macro leaves apart
lp6    lp5 with 8-bit groups and power recovery on the    218    53.0 ps      n/a       -1.6 ps   53.976 mW
       global routes
lp7    lp5 with 8-bit groups                              218    53.3 ps      46.0 ps   -0.9 ps   53.968 mW
lp8    lp5 built again from a fresh clone                 220    50.1 ps      54.4 ps   0.0 ps    53.952 mW
=====  ================================================  ======  ===========  ========  ========  ==========

Clock slew and skew are the project's clock check at SS (lp2 and lp6 the router's own
report), where the register latency spread stands for skew in lp1; setup is the router's
worst slack at SS after the last repair; power is the sign-off command's ``power`` check
alone (``--only power``), which lp1 and lp2 did not reach. Blank figures were not
measured.

Run lp1 let synthesis gate every register set that shares an enable, including the window
operands, lane operands, seam outputs and line-buffer words that already sit behind the
freeze gates. A second gate in series puts its delay into those registers' clocks: the
register latency spread over 68.6 ps against the 60 ps limit, and setup missed by 72 ps. From
lp2 on, only registers on the free-running clock are gated (``-gate_scope free``): 220 gates
over 3,426 bits, 2,880 of them the coefficient registers.

In lp2 each gate drove its registers directly. The coefficient bits of one gate follow the
lanes that read them and lie up to 100 um apart, so the gates' output nets read up to
139.3 ps of slew, and 2,952 clock pins were over 60 ps. Run lp3 split each gate into copies
whose registers lie within 20 um (half the perimeter of their box): 1,288 gates, mostly
driving one or two registers. The slew was met, but a gate's clock pin carries 2.27 fF
against 0.49 fF for a register's, and the main tree now drove 1,288 gate pins: the
partition drew 57.277 mW, the tree 0.96 mW and the gates 0.8 mW more than before.

Run lp4 kept the 220 gates and gave each of the 187 whose registers lie over 20 um apart a
tree of its own, built first with the gate's output as its root, and moved the gate beside
that tree's root; the main tree, built next, balances through the gates. The partition
drew 53.886 mW, but the own clock check failed with 81.5 ps of clock transition and
67.0 ps of skew. Earlier tries of lp4, with the tap points of the gated trees moved, left
55 to 67 ps of residual skew and were dropped; building the main tree through every gate
at once put trees under the freeze gates' copies and cost the freeze enable 16.1 ps.

Run lp5 sizes each gate that drives its registers directly by their count (ICGx1 to
ICGx5), keeps the SRAMs' leaves off buffers behind any gate, and upsizes the late
buffers and gates on a gated tree until their slew is under the aim. The clock check
passed with 50.1 ps and 54.4 ps of skew, setup and hold met (0.0 ps and +10.89 ps at FF),
and the partition drew 53.952 mW, 0.048 mW under the target.

Runs lp6 and lp7 looked for margin. A minimum of 8 bits a gate, against the review's
concern that a 4-bit gate costs more than it saves (row 39), gave 218 gates and 53.968 mW
(lp7): the 2 gates of 4 to 7 bits (11 bits) save more than their pins cost. Power recovery on the
global routes (``repair_timing -recover_power``, 15 ps of setup kept) on top of that gave
53.976 mW (lp6): it downsized cells off the critical paths, but the hold repair that
followed added 555 hold buffers, and setup ended 1.6 ps short. Both were dropped, and lp5's
settings stand; run lp8 built them again from a fresh clone with the same figures.

Run lp8's power by group and unit, against stepping B's partition (run p10, the released
layout signed off again in this session), as ``make power-lp`` writes them from the sign-off
command's per-instance tables (``flow/power_breakdown.py --compare``):

.. table:: Power by group (mW), run p10 against run lp8

   ============================================  ======  ======  ======  ========
   group                                            p10     lp8  change  change %
   ============================================  ======  ======  ======  ========
   clock tree buffers and inverters               3.757   2.040  -1.717     -45.7
   clock gates (ICG)                              2.445   2.636  +0.191      +7.8
   register clock pins, estimate                 10.612   5.844  -4.768     -44.9
   registers, other power                         3.593   2.905  -0.688     -19.1
   combinational logic, hold and repair buffers   7.172   8.148  +0.977     +13.6
   SRAMs, power table                            22.380  22.379  -0.001      +0.0
   SRAMs, configured figure                      10.000  10.000  +0.000      +0.0
   fillers, decaps, taps                          0.000   0.000  +0.000      n.a.
   total                                         59.958  53.952  -6.006     -10.0
   ============================================  ======  ======  ======  ========

.. table:: Power by unit (mW), run p10 against run lp8

   =====================================  ======  ======  ======  ========
   unit                                      p10     lp8  change  change %
   =====================================  ======  ======  ======  ========
   reorder buffers (u_reorder)            20.013  19.953  -0.060      -0.3
   line buffers (u_line)                  12.820  12.821  +0.001      +0.0
   other                                   7.184   8.182  +0.998     +13.9
   correction lanes (u_lanes)              5.964   5.873  -0.092      -1.5
   coefficients, error counters (u_coef)   5.062   0.110  -4.952     -97.8
   clock tree                              3.757   2.040  -1.717     -45.7
   freeze gates                            2.451   2.452  +0.001      +0.0
   window (u_window)                       1.227   1.231  +0.004      +0.3
   link receiver (u_link)                  0.572   0.361  -0.212     -37.0
   seams (u_seam)                          0.500   0.516  +0.016      +3.3
   control (u_ctrl)                        0.222   0.221  +0.000      -0.1
   pixel bus, straps, saturation count     0.188   0.194  +0.006      +3.1
   physical cells                          0.000   0.000  +0.000      n.a.
   total                                  59.958  53.952  -6.006     -10.0
   =====================================  ======  ======  ======  ========

By unit, the coefficient registers and error counters fell from 5.06 to 0.11 mW, and the
link receiver by 0.21 mW. The register clock pins fell by 4.77 mW: 3,426 of the 8,210 flip-flops (41.7%) stand
behind an inferred gate, and the gates' clocks run in 3.3% of the cycles on average,
weighted by the registers they hold (200 of the 220 gates below 10%). The tree shrank by
1.72 mW, since the gated trees idle with their gates. The combinational row grew by
0.98 mW: this build repairs from the start to stepping B's 110 ps and 10 ps, where 1.0's
stepping B was an ECO on a layout made to stepping A's rules, and its repair buffers
(8,630) draw 3.2 mW.

The top
-------

Run lt1, the top on lp5's partition with 634 inferred gates over 9,592 of its 14,827
flip-flops, met setup and hold at the router (0.0 ps at SS, +14.15 ps at FF) with 55.2 ps
of clock slew, but its global routes ended 1,096 to 1,185 tracks over the router's derated
capacity. Run lt2, on lp7's partition, read 1,427 tracks at the first global route and
1,505 at the last. ``flow/congestion_map.py`` put it all in the row channel between B1
and B2, at its west end, 98.6% east-west::

   868 gcell edges over the derated capacity by 1505 tracks (1484 horizontal, 21 vertical)
   (  140,   240)    541    181 cells: (top glue) 100%
   (  140,   260)    428    128 cells: (top glue) 97%, u_seam_route 2%, u_lockstep 1%
   (  120,   240)    163    460 cells: (top glue) 100%, u_gap_split 0%

The channel is 11.7 um high and the only way east and west there, since the partitions
block M2, M4 and M6. Counted on the routed wires, 465 east-west segments crossed x = 150 um
inside it (run lt2's DEF, each net traced through its buffers to the registers and pins
at its ends): the seams between B1 and B2 and B2's vertical seam (about 225), link 5 into
B1 (35), and the configuration bus (about 135), between its row registers and the
partitions' configuration pins. B0's and B1's configuration pins lie at the channel's east end, but
the bus's registers for row 1 stood at its west end, at the crossing with the column
channel, the centre of A3, B1, B0 and the AXI4-Lite slave to the north: the read registers
of B0 and B1 (``owned_rdata``) 75 to 100 um west of their pins, and ``row_rdata[1]`` and
``bus_wdata[1]`` at the crossing. Their words could as well go north beside B2, up the
column channel east of it, at the same length.

Run lt3 keeps the channel and its west crossing free of the bus's registers
(``bus_*``, ``part_*``, ``owned_rdata*``, ``row_rdata*``, ``read_owner*``) and of the
logic that feeds only them: a full blockage holds every cell out of the channel in the
first global placement, then the bus's cells stay where they stand, the blockage goes,
and an incremental placement lets the seam and link registers back in. The overflow fell to
3 tracks at the first global route, and 28 at the last, incremental one after the repairs.
The incremental route moves only the nets that the repairs touched; run lt4 routes every
net again after the repairs, with up to 200 rounds against overflow, and read 1 track,
one gcell edge at the channel's west mouth or in the south margin, where a partition's
corner or a pin row cuts the capacity to 11 to 17 tracks. A placement that also looks at
congestion (``-routability_driven``) gave 4 tracks and was dropped; 500 rounds in place of
200 still left 1. The router's own repair after detailed routing then reroutes the nets
of its few changes incrementally, and read 4 tracks there.

=====  =======================================================  =============  ============
run    change                                                   first route    last route
=====  =======================================================  =============  ============
lt1    lp5's partition, 1.0's placement settings                n/a            1,096-1,185
lt2    lp7's partition, 1.0's placement settings                1,427          1,505
lt3    configuration bus held out of the B1-B2 channel          3              28
lt4    lt3 and every net routed again after the repairs         2              1
lt5    lt4 with each compact gate driving its registers         0              2
       directly, and trees of their own for the rest
lt6    lt4 on lp8's partition, with the held-out registers      2              7
       set out of the channel again
lt7    lt6 with each compact gate driving its registers         2              3
       directly, the builder building behind the rest
=====  =======================================================  =============  ============

The overflow is against the router's capacity less its 25% reserve on every layer, 1.0's
setting; the grade's 10% on M4 to M7 is not used here. Detailed routing ended with 0
violations in every run.

At the workload, lt4's top drew 44.958 mW of its own (``--only power``), against 50.004 mW
in stepping B's top (run t7), with lp7's partition; with eight partitions at lp8's
53.952 mW that is 476.574 mW, 0.126 mW under the target. Its tree drew 16.6 mW against
13.6 mW in t7: the builder put a buffer behind each of the 631 inferred gates, 1,520 clock
buffers in all against 991, though 79% of the gates' registers lie within 20 um of each
other. Run lt5 gave the top the partition's treatment: 496 gates drive their registers
directly, sized by count, and the 135 spread gates and the RTL's two gates get trees of
their own, built before the main tree. It needed 943 clock buffers, and the first global
route had no overflow and the top drew 42.216 mW of its own, but the own checks failed::

   FAIL clocks gharial_mas: transition 53.3 ps at u_part_a0/u_lanes.lane_g[12].weight[5]$_DFF_P_/CLK (ss func, limit 60), skew 46.0 ps (limit 60), across the hierarchy 146.5 ps (limit 120)
   FAIL cells gharial_mas: SLVT 1.2% of 82608 cells (limit 25%), hold buffers 7.65% of 11373 um2 (limit 7%)

The skew across the hierarchy rose from 89.0 ps (lt4) to 146.5 ps, and hold repair at the
tree put in 4,848 buffers. The trees behind the freeze gate's 2,169 registers and behind
the spread gates are built before the main tree, which sees only their roots; the spread
was not traced further in this release. lt5 was dropped, and lt4's flow stands.

On lp8's partition, lt4's placement stopped on its own check: legalization after the
placement's repair had pushed two of the bus's registers (``read_owner[4]`` among them)
from the channel's edge into it. Such a register is now set just beyond the nearer end of
the channel and legalized again, which moved the two in lt6.

lt6 drew 45.568 mW of its own, 0.61 mW more than lt4, whose partition (lp7) differs from
lp8 only in its groups of 4 to 7 bits; with eight partitions at 53.952 mW that is
477.184 mW, 0.484 mW over the target. Its global routes read 2, 5 and 7 tracks over at
the first route, after the repairs and after the second full route, and 25 after the
router's own repair of the detailed routes.

Run lt7 keeps lt4's single tree but takes lt5's gates: each inferred gate whose registers
lie within 20 um is sized by their count, moved to their middle and drives them directly,
and its output net is kept from the builder (``set_dont_touch`` while the tree is built),
which builds behind the other gates as before and balances all of them. 519 of the 634
gates drive their registers directly; the tree took 965 buffers against lt6's 1,624, and
the hold repair at the tree 4,277 against 5,916. The top drew 42.156 mW of its own,
473.772 mW with its partitions, and the own checks passed::

   PASS clocks gharial_mas: transition 54.8 ps at clkbuf_0__017280_/A (ss func, limit 60), skew 54.4 ps (limit 60), across the hierarchy 67.6 ps (limit 120)
   PASS cells gharial_mas: SLVT 1.2% of 81499 cells (limit 25%), hold buffers 6.38% of 11261 um2 (limit 7%)
   PASS flat gharial_mas: setup +7.0 ps (ss func) at u_part_b3/u_lanes.corner_q[68]$_DFFE_PP_/D, hold +6.3 ps (ff func) at g_link[7].u_link_pipe.g_stage[0].skid_data[11]$_DFFE_PP_/D

Its global routes read 2 tracks over at the first route, 7 after the repairs, 3 after the
second full route and 14 after the router's repair of the detailed routes. lt7's flow is
the release's.

The release run
---------------

A fresh clone of d4cda38 with an empty ``build/`` and HOME ran ``make signoff-lp
SIGNOFF_FLAGS=--record``. Its partition (run lp8) equals the work tree's build byte for
byte and passed::

   SIGNOFF PASS gharial_part_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_cycles=67197 synth_cells=32510 die_area_um2=12995 core_area_um2=12219 cell_area_um2=7058.2 wire_length_um=2.655e+05 power_mw=53.952 period_ns=0.7407 setup_slack_ns=0.004564 hold_slack_ns=0.010204 timed_endpoints=26986 exceptions=4 excepted_endpoints=8226

Its worst setup path is the freeze enable into a lane gate's copy (``lock_freeze_i`` to
``gate_lanes.icg_94/ENA``, +4.6 ps at SS), its worst data transition an inferred gate's
enable (``clockgate$_5/ENA``, 90.5 ps), and its clock skew 46.8 ps. The top of that clone,
built on lt4's flow, would have stopped on the placement's own check and drawn 477.184 mW
(lt6), so the run was stopped after the partition, the clone moved to a6ebcad, which
changes only the top's placement and clock-tree scripts and settings and the tools'
README, and the top's steps were run: its layout equals lt7's byte for byte. The sign-off
command's checks of the top passed as they ended, all but ``drc`` and ``mutants`` within
115 minutes; the DRC deck ran the top's 388 windows at four cores, about two a minute, and
had done 148 of them when the run was stopped, since it could not end within the session.
The work tree signed off the same files (the same bytes of DEF, GDS, netlists and views, and
the release run's partition report) at eleven cores, with ``--record``::

   SIGNOFF PASS gharial_mas_lp: 30 passed; not applicable: frozen, antenna, faults, record
   figures: bench_frame_cycles=25714 bench_cycles=1.2211e+05 synth_cells=45015 die_area_um2=1.9077e+05 core_area_um2=1.8888e+05 cell_area_um2=11261 wire_length_um=6.7233e+05 power_mw=473.78 period_ns=0.7407 setup_slack_ns=0.017997 hold_slack_ns=0.006731 timed_endpoints=50508 exceptions=7 excepted_endpoints=15052 max_delays_ns=21.481

Its worst setup path runs from ``link3_tdata[0]`` into the link pipeline's skid register
(+18.0 ps), its worst data transition is an inferred gate's test enable
(``clockgate$_1/SE``, 90.2 ps), the skew across the hierarchy is 72.0 ps and the top's
IR drop 1.02%. The own checks of lt7, the spare check and the notch check::

   PASS clocks gharial_mas: transition 54.8 ps at clkbuf_0__017280_/A (ss func, limit 60), skew 54.4 ps (limit 60), across the hierarchy 67.6 ps (limit 120)
   PASS cells gharial_mas: SLVT 1.2% of 81499 cells (limit 25%), hold buffers 6.38% of 11261 um2 (limit 7%)
   PASS flat gharial_mas: setup +7.0 ps (ss func) at u_part_b3/u_lanes.corner_q[68]$_DFFE_PP_/D, hold +6.3 ps (ff func) at g_link[7].u_link_pipe.g_stage[0].skid_data[11]$_DFFE_PP_/D
   PASS xprop gharial_mas: control outputs known 0 cycles after rst_n and 0 after both resets (limit 16), 0 unknown samples in 1108 checked cycles
   spare area: 112.6 um2 of 7058.2 um2 of cells, 1.60% (limit 3.0%)
   spare area: 263.7 um2 of 11260.8 um2 of cells, 2.34% (limit 3.0%)
   PASS check_notch build/lp/gharial_mas/abstract/gharial_mas.lef: the notch is free and the L is occupied

The scan shift passed through all 16 chains at both levels. ``make handoff-lp`` then wrote
both levels' hand-off folders from these files and sign-off reports; the manifest of the
top lists its DEF with the SHA-256 beginning 8d88584e, and both pin tables are the same
bytes as 1.0's. The top's power by group and
unit, from the release run's per-instance table (``flow/power_breakdown.py``, with each
partition at lp8's 53.952 mW):

.. table:: Power by group, gharial_mas, run lt7 (mW, share of the level in %)

   ============================================  ======  ========  =========  =======  =======  =====
   group                                          cells  internal  switching  leakage    total      %
   ============================================  ======  ========  =========  =======  =======  =====
   clock tree buffers and inverters                 965     6.561      6.019    0.035   12.615    2.7
   clock gates (ICG)                                636     0.933      1.332    0.002    2.268    0.5
   register clock pins, estimate                           13.174      0.000    0.000   13.174    2.8
   registers, other power                         14971     3.733      0.631    0.005    4.370    0.9
   combinational logic, hold and repair buffers   64927     3.680      6.037    0.013    9.730    2.1
   partitions, 8 x 53.952 mW                          8                                431.616   91.1
   fillers, decaps, taps                         226514     0.000      0.000    0.000    0.000    0.0
   total                                         308021    28.082     14.019    0.055  473.772  100.0
   ============================================  ======  ========  =========  =======  =======  =====

.. table:: Power by unit, gharial_mas, run lt7 (mW, share of the level in %)

   ================================  ======  =========  ========  =========  =======  =======  =====
   unit                               cells  registers  internal  switching  leakage    total      %
   ================================  ======  =========  ========  =========  =======  =======  =====
   partitions                             8          0     0.000      0.000    0.000  431.616   91.1
   clock tree                           965          0     6.561      6.019    0.035   12.615    2.7
   gap split (u_gap_split)             8213       7732     8.953      1.272    0.004   10.229    2.2
   other                              65013        144     3.851      6.124    0.013    9.988    2.1
   stream packer 0 (u_stream_pack0)    1986       1894     1.856      0.230    0.001    2.086    0.4
   stream packer 1 (u_stream_pack1)    1983       1894     1.832      0.232    0.001    2.065    0.4
   seam registers (u_seam_route)       1280       1280     1.909      0.001    0.000    1.910    0.4
   link pipelines (g_link)              895        868     1.375      0.136    0.001    1.511    0.3
   configuration bus registers          838        838     1.369      0.000    0.000    1.370    0.3
   AXI4-Lite slave (u_axil_slave)       226        224     0.228      0.000    0.000    0.228    0.0
   lockstep (u_lockstep)                 65         64     0.080      0.000    0.000    0.080    0.0
   clocks and resets (u_clk_rst)         34         33     0.067      0.002    0.001    0.069    0.0
   freeze gate (u_gate_frozen)            1          0     0.002      0.002    0.000    0.003    0.0
   physical cells                    226514          0     0.000      0.000    0.000    0.000    0.0
   total                             308021      14971                                473.772  100.0
   ================================  ======  =========  ========  =========  =======  =======  =====

Against stepping B's top (run t7, the plan's table), the top's own logic fell from 50.004
to 42.156 mW: the register clock pins from 21.727 to 13.174 mW, the tree from 13.589 to
12.615 mW and the logic and repair buffers from 10.560 to 9.730 mW, while the 634 gates
drew 2.268 mW. 9,592 of the top's 14,827 flip-flops (64.7%) stand behind an inferred gate,
whose clocks run in 39.4% of the cycles on average, weighted by their registers, since the
gap splitter's and the packers' registers load in most cycles of a frame. With its
partitions the block draws 473.772 mW against stepping B's 529.672 mW.

Releases 1.0 to 1.2
-------------------

1.0's stepping-B configurations now include stepping B's own locked limits
(``signoff/gharial_part_b0.limits.toml``, ``signoff/gharial_mas_b0.limits.toml``), which
hold 10 ps of hold uncertainty and 110 ps on data nets. The released stepping-B layouts,
rebuilt byte for byte in a clone of 0d033c6, were signed off again under them. The
partition passed with the figures of run p10, its record check writing the same figures
again (``--record``)::

   SIGNOFF PASS gharial_part-b0: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... power_mw=59.958 period_ns=0.7407 setup_slack_ns=0.007015 hold_slack_ns=0.011864 ... eco_changed_pct=0.65525

The top, ``gharial_mas-b0``, was run three times under the new limits. Two whole runs,
each beside another top's sign-off, were stopped by the machine's memory limit (the
out-of-memory killer, 10:00 and 12:15 UTC), and a third, started too late to end within the
session, was stopped. The checks that ended in those runs passed: lock, rebuilt, design,
size, structure, placement, crossings, grid, rtl, lvs, electrical, parasitics, slack,
corners, equiv, frozen, macros, bench and coverage; the sdc, clocks, constrained,
exceptions, ir, power, routing, gatesim, mutants, drc and goals checks of the top under
stepping B's limits were not run to their end.

Release 1.2's base top, ``gharial_mas_g145-spares``, had been signed off only with its
record check writing. It was run again, on the base rebuilt in the clone of 0d033c6, with
the check comparing its figures to the recorded ones (setup +19.6 ps, hold +11.1 ps,
575.417 mW, 25,714 frame cycles)::

   SIGNOFF PASS gharial_mas_g145-spares: 31 passed; not applicable: frozen, antenna, faults

The ten routed DEFs of releases 1.0, 1.1 and 1.2 were built again in a clone of 0d033c6
and in a fresh clone of 7220282 (``make eco``, ``make layout-g145``, ``make eco1-r12``),
and compared with the table of ``release_1_2.rst`` (bytes and SHA-256): all twenty equal
it. 7220282 holds every change of the layout scripts that release 1.3 made; they add only
code that runs where a build's settings name it, which only release 1.3's do.
