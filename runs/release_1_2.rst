Release 1.2: spare cells and a metal-only change of function
============================================================

Release 1.2 is built in two steps. The base is the 1.45 GHz grade again, from the released
RTL, with groups of spare gates placed in both levels (runs s1 to s5). The change of
function, a count that meets a clear restarting its counter at 1 and ID 0x47A5_0002, is
then made on the base's routed layouts in metal alone (runs e1 and e2). Every run below was
made in the work tree at a pinned thread count (``FLOW_THREADS=4``); the plan's section on
spare cells gives the method and the review table's rows 25 to 31 the faults found in it.

The base
--------

Run s1 put a group at the registers' mean place in every 12 um square of the partition
and every 15 um square of the top. The top's groups took 2.88% of its cell area, and its
clock tree came out deeper than the grade's: the own clock check read 61.8 ps at the clock
pins of ``u_part_b2`` and ``u_part_b3``, both driven by ``clknet_10_8_0_clk``, over the
60 ps target. Run s2 took the top's pitch to 18 um and passed every
own check. Run s3, the same with the partitions fed one level higher instead of two, also
passed but read 4.3 ps less flat setup, so s2's settings stand.

After the review, run s4 built the base with NOR2x1 and XOR2x2 spares instead of NOR2xp33
and XOR2xp5, 9% more spare area. The partition stayed clean, but the top's placement and
tree moved and its flat timing failed::

   PASS clocks gharial_mas: transition 58.5 ps at u_part_b3/clkbuf_0_clk/A (ss func, limit 60), skew 26.7 ps (limit 60), across the hierarchy 98.6 ps (limit 120)
   PASS cells gharial_mas: SLVT 5.3% of 90320 cells (limit 25%), hold buffers 5.71% of 12273 um2 (limit 7%)
   FAIL flat gharial_mas: setup -18.0 ps (ss func) at link3_tready, hold -4.9 ps (ff func) at g_link[5].u_link_pipe.g_stage[0].skid_data[33]$_DFFE_PP_/D

The larger spares were dropped: every term of a change ends in a gate that drives the wire
to its register, so the small NOR and XOR gates only drive nets inside their group. Run s5
is s2's settings built again, and gave the same layouts and figures as s2.

=========  ==========================  ============  ============  ===========================
run        level and change            spare share   clock slew    flat timing
=========  ==========================  ============  ============  ===========================
s1         top, 15 um pitch            2.88%         61.8 ps       not run
s2, s5     top, 18 um pitch            2.30%         54.7 ps       +12.6 ps setup, +8.9 ps hold
s3         s2, partitions fed lower    2.29%         52.4 ps       +8.3 ps setup, +10.0 ps hold
s4         NOR2x1 and XOR2x2 spares    about 2.5%    58.5 ps       -18.0 ps setup, -4.9 ps hold
s2, s5     partition, 12 um pitch      1.62%         47.6 ps
=========  ==========================  ============  ============  ===========================

The own checks on the base (run s5, ``make checks-r12-base`` and ``make check-spares-r12``)::

   PASS clocks gharial_part: transition 47.6 ps at u_coef.coef[2400]$_SDFFE_PP0P_/CLK (ss func, limit 60), skew 19.9 ps (limit 60)
   PASS cells gharial_part: SLVT 18.6% of 52537 cells (limit 25%), hold buffers 1.18% of 7349 um2 (limit 7%), utilization 71.1% (started at 62%)
   PASS clocks gharial_mas: transition 54.7 ps at clkbuf_14_14_0_clk/A (ss func, limit 60), skew 20.0 ps (limit 60), across the hierarchy 50.8 ps (limit 120)
   PASS cells gharial_mas: SLVT 4.9% of 87786 cells (limit 25%), hold buffers 4.05% of 11937 um2 (limit 7%)
   PASS flat gharial_mas: setup +12.6 ps (ss func) at u_part_a0/u_lanes.plane_g[2].level_g[1].node[0][31]$_DFF_P_/D, hold +8.9 ps (ff func) at g_link[7].u_link_pipe.g_stage[0].main_data[27]$_DFFE_PP_/D
   PASS xprop gharial_mas: control outputs known 0 cycles after rst_n and 0 after both resets (limit 16), 0 unknown samples in 1108 checked cycles

The scan shift passed through all 16 chains at both levels. The spare check, with the
plan's limits of 3% and 1.5 pitches (18 um and 27 um)::

   spare cells: 1364 (1364 free, 0 used)
   spare area: 119.3 um2 of 7349.0 um2 of cells, 1.62% (limit 3.0%)
   kind        free  largest distance (um)  register
   AO22x1       124                   13.8  u_lanes.lane_g\[5\].operand\[7\]$_DFF_P_
   spare cells: 3135 (3135 free, 0 used)
   spare area: 274.2 um2 of 11936.6 um2 of cells, 2.30% (limit 3.0%)
   OA21x2       285                   18.0  u_gap_split.acc\[538\]$_DFF_P_

Run on 1.1's partition, which holds no spares, and on the base with limits of 1.5% and
12 um, the check fails as it should::

   FAIL the level holds no spare cells
   FAIL AO22x1: register u_lanes.lane_g\[5\].operand\[7\]$_DFF_P_ lies 13.8 um from the nearest free one, over 12.0 um

Both base LEF files and pin tables are the same bytes as 1.1's, built from a clone of
9ab5018 on the same machine.

The change
----------

The change is two tables, ``eco/r12/gharial_part.changes`` and
``eco/r12/gharial_mas.changes``. Each counter's bit 0 gets a set term, clear and count and
reset released, on its next state; ID's bit 0 gets a clear term and bit 1 a set term, both
under the read of top word 0 with an OKAY response. The mapping found every factor on a
net of the routed netlist, grouped the factors as the netlist carries them, and took the
nearest group with the gates.

The first partition change (run e1a) tapped the registers' own outputs of ``cnt_late``,
``cnt_crc`` and ``write[1]``, which already drove a scan input and a buffer. Their longer
wires read up to 130.6 ps of slew at SS in the flow's report, and 125.0 ps in sign-off,
against 110 ps::

   FAIL  electrical   11 of 13 items passed, 365 s
           fail slew/func/SS: 12 pins over; worst spare_49_4/A 0.125 ns (at most 0.11), _51387_/A 0.1249 ns (at most 0.11)

The mapping then ranked nets by their driver and took a register's output or a gate of the
smallest drives last. The second change (run e1b) tapped an ``AND3x1`` output instead, at
140.8 ps. With a gate of drive under 2 also taken last, and the factors free to take a
term's gate inputs in any order, the third (run e1) reads no violation in the flow's
reports, and the ECO target now fails on any. Spares used, read from ``spares.tsv`` and the
spare check:

===  ==============================  =========  ========================  ==============  =======
run  register bit                    spare      cells                     place (um)      factors
===  ==============================  =========  ========================  ==============  =======
e1   ``u_coef.counter[0][0]``        spare_97   AND2x2, AO21x1            (60.8, 50.8)    3
e1   ``u_coef.counter[1][0]``        spare_95   NOR2xp33, AO21x1          (61.8, 40.0)    3
e1   ``u_coef.counter[2][0]``        spare_39   NOR2xp33, AO21x1          (52.3, 43.2)    3
e1   ``u_coef.counter[3][0]``        spare_49   AND2x2, NOR2xp33, AO21x1  (65.3, 42.9)    4
e1   ``u_coef.counter[4][0]``        spare_119  AND2x2, AO21x1            (50.6, 40.8)    3
e1   ``u_coef.counter[5][0]``        spare_96   NOR2xp33, AO21x1          (61.1, 44.6)    3
e1   ``u_coef.counter[6][0]``        spare_121  NOR2xp33, AO21x1          (56.4, 40.2)    3
e2   ``u_lockstep.stall_count[0]``   spare_212  NOR2xp33, AO21x1          (165.7, 388.8)  3
e2   ``u_axil_slave.core_rdata[0]``  spare_252  OA21x2                    (167.1, 390.2)  2
e2   ``u_axil_slave.core_rdata[1]``  spare_243  AO21x1                    (160.1, 383.9)  2
===  ==============================  =========  ========================  ==============  =======

The partition uses 15 of its 1,364 spares and the top 4 of its 3,135. The touched nets,
read from the base's and the change's final DEFs (``masks.txt``): in the partition 29 nets
rerouted (the seven old next states, the new nets between the spares and the seven tie
nets) and 19 that gained a branch, 48 in all, with shapes changed on V1 and M2 in all 48,
on V2 and M3 in 46 and on V3 and M4 in 45; at the top 10 rerouted and 7 with a branch, 17
in all, 15 of them on V3 and M4. No shape differs on M1, V4 or any layer above, and no
cell, fill included, was added, moved or resized. The masks that change are V1, M2, V2,
M3, V3 and M4 at both levels.

The routing sessions closed the upper layers by 404 obstructions in the partition and 89
at the top. The partition's session counted 115,132 violations after one round, all of
them held special wires under those obstructions, which the router leaves alone and the
splice does not take; the top's counted none. On the spliced layouts the flow's last stage
read 0 router DRC violations, 0 antenna violations and 0 wiring faults at both levels.

The changed registers' slack, read with the router's timer on its own extraction: setup at
SS fell by 20 to 60 ps, within the reviewer's estimate of about 70 ps, and hold at FF
stayed at 35 ps or more without a buffer:

==============================  ===========  =============  ============
register bit                    base, setup  change, setup  change, hold
==============================  ===========  =============  ============
``u_coef.counter[0][0]``        +121.4 ps    +81.6 ps       +60.9 ps
``u_coef.counter[1][0]``        +131.9 ps    +107.6 ps      +55.2 ps
``u_coef.counter[2][0]``        +132.8 ps    +112.2 ps      +51.4 ps
``u_coef.counter[3][0]``        +80.4 ps     +45.3 ps       +64.6 ps
``u_coef.counter[4][0]``        +125.0 ps    +97.1 ps       +59.9 ps
``u_coef.counter[5][0]``        +146.0 ps    +85.8 ps       +49.6 ps
``u_coef.counter[6][0]``        +108.3 ps    +74.0 ps       +35.1 ps
``u_lockstep.stall_count[0]``   +92.2 ps     +60.0 ps       +45.8 ps
``u_axil_slave.core_rdata[0]``  +96.9 ps     +63.4 ps       +75.7 ps
``u_axil_slave.core_rdata[1]``  +103.0 ps    +70.3 ps       +57.2 ps
==============================  ===========  =============  ============

The own checks on the change (``make checks-r12-eco``) passed with the base's figures but
for the flat hold, +8.8 ps (FF, shift mode) at the same link register, and the four-state run on the
patched RTL passed. ``make equiv-r12`` proved both changed netlists and both syntheses of
the patched RTL equal to the patched RTL (exit 0 in all four).

The change's LEF files hold the same lines as 1.1's, but the power pins come first: the
changed layout is read back from DEF, and the DEF lists the supply pins ahead of the signal
pins. The pin tables are the same bytes as 1.1's.

Sign-off
--------

Each configuration was first run in the work tree with ``--record``, which wrote its
figures to ``runs/signoff.csv`` instead of comparing them. The verdict lines::

   SIGNOFF PASS gharial_part_g145-spares: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gharial_mas_g145-spares: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS gharial_part_g145-eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS gharial_mas_g145-eco1: 31 passed; not applicable: antenna, faults, record

The first partition base run (s5, without ``--record``) failed only on the record check,
since the file had no row for the new configuration yet. The change's frozen check
compared the change's final DEF with the base's::

   ports pass 0 changes
   base_layers pass 0 changes
   layer/V4 pass 0 changes
   layer/M5 pass 0 changes
   layer/V5 pass 0 changes
   layer/M6 pass 0 changes

with 0 cells added, removed, resized or moved and 48 nets rerouted in the partition, and
the same with V6 and M7 as well, 0 cells changed and 17 nets rerouted, at the top.

Fresh clone
-----------

A fresh clone of 371715d, with ``build/`` linked to an empty folder, ran::

   make signoff-r12 SIGNOFF_CORES=4 FLOW_THREADS=4 SYNTH_THREADS=4 CHECK_THREADS=4 SIGNOFF_FLAGS=--record
   make handoff-r12 FLOW_THREADS=4

It started at 15:14:19 UTC, while the work tree's top runs were still open, so it recorded
its figures rather than compared them. ``make signoff-r12`` ended after 287 min 29 s with
``PASS signoff-r12``, and ``make handoff-r12`` took 1 min 59 s. The verdict lines::

   SIGNOFF PASS gharial_part_g145-spares: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gharial_mas_g145-spares: 30 passed; not applicable: frozen, antenna, faults, record
   PASS checks
   SIGNOFF PASS gharial_part_g145-eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS gharial_mas_g145-eco1: 31 passed; not applicable: antenna, faults, record
   PASS checks
   PASS spares
   gharial_part: EQUIVALENT (exit 0)
   gharial_mas: EQUIVALENT (exit 0)
   PASS signoff-r12

The last two proofs, of the patched syntheses, also ended EQUIVALENT. Its four routed
DEFs, base and change at both levels, are the same bytes as the work tree's, its 60 rows of
``runs/signoff.csv`` for the four configurations are the same as the work tree's, and its
hand-off pin tables are the same bytes as 1.1's. The long steps were the top's sign-offs,
about 90 minutes each, most of it in mutants and the DRC deck's windows.

Releases 1.0 and 1.1
--------------------

The placement stage that 1.0 and 1.1 run gained the spare stage behind a test that their
settings never pass, and the own checks' four-state target gained two variables whose
defaults are the old file names. 1.1's ``make signoff-g145`` was run on a clone of
9ab5018, whose layout and check scripts are those of the release commit, beside the fresh
clone of release 1.2. With the record check comparing its figures to 1.1's recorded ones::

   SIGNOFF PASS gharial_part_g145: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gharial_mas_g145: 31 passed; not applicable: frozen, antenna, faults

and it ended ``PASS checks`` and ``PASS signoff-g145``.

1.0's stepping-A top, first rebuilt on this machine in clones of e597b02 and 9ab5018, came
out at 129,133,382 bytes against the 129,263,762 bytes (SHA-256 beginning 8b78a266) of
1.0's hand-off manifest, whose first lines are kept in the record of release 1.0. Only
the tools' README changed between d4e0b59, whose ``make signoff`` had rebuilt the
manifest's DEFs, and e597b02, and the tools' versions are the same, so the difference had
to come from how the clones were built. Those clones were built by layout targets alone, and their top
synthesis log shows why::

   Note: [FLOW-040] 54985 cells, 14827 of them registers, area 8261.3; ...     (clone of e597b02)
   Note: [FLOW-040] 54738 cells, 14827 of them registers, area 72717.1; ...    (make signoff order)

The top's synthesis rule passed the partition's slow view only if the file existed when
the rule ran, and listed it as a prerequisite only if it existed when make started. On an
empty ``build/``, ``make final-top`` synthesized the top before the partition's views were
written, with the partition as an untimed black box, so the netlist and every later stage
differed. ``make signoff`` and the grade's and release 1.2's targets write the partition's
views first, which is why their runs had reproduced. Commit 073379b makes the view a
prerequisite of the top's synthesis. The order-dependent case was run again on it: from an
empty ``build/``, ``make final-top`` alone built both levels of 1.0, and both DEFs equal
the manifest's. The same clone then ran ``make layout-g145`` and ``make eco1-r12``, and
their six routed DEFs equal 1.1's and this release's:

=================================  ===========  =================  ========================
DEF                                bytes        SHA-256, first 16  built from
=================================  ===========  =================  ========================
1.0, ``gharial_part``              53,247,318   c889b75b0966aee2   073379b (3), 5edde46
1.0, ``gharial_mas``               129,263,762  8b78a266533f7b62   073379b (3), 5edde46
1.0, stepping B, ``gharial_part``  53,346,365   ff793dd4c94f3d45   073379b (2), 5edde46
1.0, stepping B, ``gharial_mas``   130,831,934  d4da1c9492e7fad9   073379b (2)
1.1, ``gharial_part``              56,722,046   768c86209e0754fb   9ab5018, 073379b
1.1, ``gharial_mas``               132,719,002  9a56a3d39f52e17e   9ab5018, 073379b
1.2 base, ``gharial_part``         56,476,617   6232bbdc63bec153   371715d, 073379b (2)
1.2 base, ``gharial_mas``          133,707,779  5d14e5e28d876ead   371715d, 073379b (2)
1.2 change, ``gharial_part``       56,493,536   15c14675dc886898   371715d, 073379b (2)
1.2 change, ``gharial_mas``        133,715,419  dde81b12ec40ea5a   371715d, 073379b (2)
=================================  ===========  =================  ========================

A count after a commit is the number of its clones that built the DEF. Beside the clone
above, CI and the rerun of 1.0's ``make signoff`` below built 1.0's DEFs from fresh clones
of 073379b, and a fourth clone built release 1.2's again. The kept lines of the manifest
give only the stepping-A top, so 1.0's stepping-B top is compared between the builds of
073379b. The clones built by layout targets alone had given another stepping-B top
(130,447,416 bytes), as they had another stepping-A top.

1.0's ``make signoff`` was first run from a fresh clone of 5edde46 with an empty ``build/``,
at the default four threads and four sign-off cores, from 21:06 UTC. Both stepping-A levels
passed::

   SIGNOFF PASS gharial_part: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gharial_mas: 31 passed; not applicable: frozen, antenna, faults

and the stepping-B partition was routed as in the table, but the machine restarted during
the stepping-B partition's sign-off, which ended the run and emptied its build folder. The
whole target was run again from a fresh clone of 073379b with an empty ``build/``, beside
the CI run below and later release 1.2's top sign-off, from 00:21:17 UTC. It ended
``PASS signoff`` after 300 min, with the record check comparing at all four configurations
and the four DEFs of the table::

   SIGNOFF PASS gharial_part: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gharial_mas: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS gharial_part-b0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gharial_mas-b0: 32 passed; not applicable: antenna, faults
   PASS flat gharial_mas: setup +8.0 ps (ss func) at u_part_b3/u_lanes.plane_g[3].level_g[1].node[0][31]$_DFF_P_/D, hold +11.5 ps (ff shift) at g_link[6].u_link_pipe.g_stage[0].main_data[18]$_DFFE_PP_/D
   PASS checks
   PASS flat gharial_mas: setup +8.0 ps (ss func) at u_part_a0/u_lanes.plane_g[3].level_g[1].node[0][31]$_DFF_P_/D, hold +11.9 ps (ff func) at u_part_a2/u_lanes.lane_g[0].operand[2]$_DFF_P_/SI
   PASS checks
   PASS signoff

The own checks' flat figures are 1.0's recorded ones for both steppings. The run took
longer than 1.0's release run (113 min at eight sign-off cores) because it ran at the
default four and shared the machine.

The clone of 073379b that ran ``make final-top`` alone also ran the sign-off of release
1.2's two partition configurations again without ``--record``, so that their record checks
compared against the rows that the fresh clone of 371715d had written::

   SIGNOFF PASS gharial_part_g145-spares: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gharial_part_g145-eco1: 31 passed; not applicable: antenna, levels, faults

A fourth clone of 073379b rebuilt release 1.2's layouts (the DEFs of the table) and ran
the sign-off of the change at both levels without ``--record``, the top's started 18
minutes after 1.0's stepping-B top so that the two runs' memory peaks fell apart (41 GB
at most together)::

   SIGNOFF PASS gharial_part_g145-eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gharial_mas_g145-eco1: 32 passed; not applicable: antenna, faults

Both record checks compared and passed, so the change's figures at both levels are those
that the fresh clone of 371715d recorded. The top's base configuration was not run again
without ``--record``, since a third top run did not fit the time left; its record check
has only recorded.

Pictures
--------

``img/gharial_part_r12_eco1.png`` and ``img/gharial_mas_r12_eco1.png`` show the changed
layouts of runs e1 and e2, drawn by ``flow/image.tcl`` from their final DEFs at 0.25 and
0.6 um a pixel, with M1 and M6 hidden in the partition and M1, M2 and M7 at the top.

Hand-off
--------

``make handoff-r12`` in the work tree wrote ``build/r12/handoff/r12/gharial_part`` and
``build/r12/handoff/r12/gharial_mas``, 17 files each (435 MB and 904 MB), with their
manifests, which name ``gharial_part_eco1`` and ``gharial_mas_eco1`` as the sign-off runs
of the copied layouts. Their pin tables are the same bytes as 1.1's; their LEF files hold
1.1's lines in another order, as above.

CI
--

CI ran from a fresh clone of commit 073379b with an empty HOME (``.ci/run``), pinned to 7 of
the machine's 15 cores while 1.0's ``make signoff`` ran beside it, and passed in 36 min 10 s,
against the 30-minute aim. Its new steps applied the patch to the copy, passed the lock and
design checks of the four configurations and ran the patched unit benches of the changed
units::

   pass  coef_regs_tb (release 1.2)
   pass  axil_slave_tb (release 1.2)
   pass  lockstep_tb (release 1.2)

Its layouts of 1.0 are the four DEFs of the table above. Release 1.1's CI, alone on the
machine, took 23 min 34 s, so the time over the aim is taken to come from the shared cores,
though CI was not run alone on this commit.

Not run
-------

The hand-off copies were not read back into another tool. No scan patterns were generated;
the scan shift simulation is the only test of the chains.
