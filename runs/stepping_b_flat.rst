Stepping B's top and the block's flat timing
============================================

In the release run of the mended RTL (``mended_rebuild.rst``, commit d409b0b) every sign-off
configuration passed, but the project's flat check of the stepping-B top with its eight
partitions missed setup at SS by up to 3.6 ps, at 15 first-stage registers of the link
pipelines (run t9). This record gives the cause, the change to the stepping-B ECO, its two
trials and the release run that signs stepping B off.

Cause
-----

The port budgets count from the mean clock arrival over the registers of the level that is
timed. The top's own timing, which the ECO and the sign-off command use, sees the partitions
as macros and takes the mean over the top's registers alone; the flat check sees every
register of the block, four fifths of them inside the partitions, whose clocks arrive later.
Timed flat, the 80,604 registers' mean clock arrival at SS is 535.5 ps (midpoint of early
and late), against 520.4 ps over the top's own, so each clk input of the top has about
15 ps less setup slack flat than in the top's own timing. Stepping A's layout kept +6.0 ps
flat (run t8), at a first-stage register of link 0.

Stepping B doubles the hold uncertainty to 10 ps, and the ECO pads hold to its 14 ps margin.
On the link inputs, whose minimum input delay is 0, that padding went onto paths that the
top's own timing showed with enough setup slack; on ``link4_tvalid``'s path to
``g_link[4].u_link_pipe.g_stage[0].skid_data[5]`` two buffers (``hold28264``, ``hold28604``,
62.7 ps at SS) took the flat slack to -3.6 ps. Before the ECO every hold end of the top
already met 0 with the 10 ps uncertainty (+6.25 ps by the router's extraction), so the
padding was margin, not a repair of a miss.

Change
------

- ``eco/flat_reference.tcl``, a stage ahead of the top's ECO, reads the stepping-A top and
  the stepping-B partition flat, as the flat check does (each partition's parasitics once an
  instance, the stepping-B functional constraints), and writes the mean clock arrival over
  every register at SS to ``flat_reference.txt``.
- The top's constraints take ``input_lag`` (ps, 0 unless a repair sets it), which delays the
  late arrival of each clk input: links, ``frame_sync``, the stream readies and the scan
  inputs. Sign-off and every other reader leave it at 0.
- The top's ECO runs hold repair, on the estimates and again on the extracted routes, with
  ``input_lag`` set to the flat mean less the level's own, plus the 15 ps setup margin
  (30.1 ps). Hold repair does not take setup below 0, so padding on an input's path stops
  where the input would keep less than the margin in the flat timing. Setup repair and the
  ECO's last timing use the level's own reference. The repair on the routes therefore does
  setup only, and a hold round on the extracted routes follows it. The partition's ECO has
  no flat reference and runs as before.

Trials
------

Both trials ran the ECO on the release run's databases (the stepping-A top of run t8 and
the stepping-B partition of run p12) at ``FLOW_THREADS=4``. The partition's stepping-A and
stepping-B layouts, rebuilt in the same tree, came out byte for byte equal to p11 and p12.

=====  ===========================================  ========  =====  =======  ============  =============
run    hold repair and setup repair                 added     moved  share    flat setup    top, sign-off
=====  ===========================================  ========  =====  =======  ============  =============
t9     level's reference in both (release run)      2,922     39     3.83%    -3.6 ps       +11.1, +10.9
f1     inputs 15.1 ps later in both                 3,428     147    4.63%    not run       not run
f2     inputs 30.1 ps later in hold repair only     2,863     29     3.75%    +6.1 ps       +19.2, +10.9
=====  ===========================================  ========  =====  =======  ============  =============

The share is the ECO's own count (``reports/changes.txt``: added and moved over the 77,210
instances that it started from); the sign-off command counts over the final layout's
instances. f1 delayed the inputs in setup repair as well, whose 15 ps margin then asked the
flat timing for 15 ps on every input path near +6 ps: it found 187 failing endpoints
(111 in t9) and inserted 546 buffers (1 in t9), over the 4% limit, and was not taken further.
f2 delays them in hold repair only. Its hold repair on the estimates inserted 1,447 buffers
(1,579 in t9); setup repair found 4 endpoints under its margin; the hold round on the
extracted routes found no end under the 14 ps margin and padded 291 that met it narrowly,
by the router's own rule, with 283 buffers. f2's flat check, at SS and FF in both modes::

   corner mode      setup  failing      hold  failing  unannotated  partly
   ss func            6.1        0      28.5        0         1734       0
   ss shift        1730.0        0      28.5        0         1734       0
   ff func          179.7        0      10.1        0         1734       0
   ff shift        1851.7        0      10.1        0         1734       0
   PASS flat gharial_mas: setup +6.1 ps (ss func) at u_stream_pack1.skid_data[87]$_DFFE_PP_/D, hold +10.1 ps (ff func) at u_part_a3/u_lanes.lane_g[5].operand[1]$_DFF_P_/SI

and the sign-off command's slack and electrical checks on f2's top (``--only
slack,electrical``)::

   PASS  electrical   13 of 13 items passed, 198 s
   PASS  slack        36 of 36 items passed, 198 s
   figures: period_ns=0.7407 setup_slack_ns=0.019229 hold_slack_ns=0.010929

The release run
---------------

A fresh clone of commit c73c267 with an empty ``build/`` and HOME ran, at pinned thread
counts::

   make signoff SIGNOFF_CORES=8 FLOW_THREADS=4 SYNTH_THREADS=4 CHECK_THREADS=4 SIGNOFF_FLAGS=--record
   make handoff FLOW_THREADS=4

``make signoff`` started at 05:41:36 UTC and ended after 180 min 19 s with ``PASS signoff``.
It built both levels from their RTL again: the stepping-A layouts and the partition's
stepping-B layout came out byte for byte as runs p11, t8 and p12 (DEF SHA-256 9483c069,
7f48f234 and 4a657db7), since ``input_lag`` is 0 for them. The top's stepping-B layout
(run t10) is byte for byte trial f2's. The verdict lines of the sign-off command::

   SIGNOFF PASS gharial_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gharial_mas: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS gharial_part-b0: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS gharial_mas-b0: 31 passed; not applicable: antenna, faults, record

The run recorded its figures (``--record``); in ``runs/signoff.csv`` only the rows of
``gharial_mas-b0`` changed. The project's own checks on stepping B (stepping A's read as in
``mended_rebuild.rst``)::

   PASS clocks gharial_part: transition 49.1 ps at clkbuf_leaf_140_clk/A (ss func, limit 60), skew 53.2 ps with the SRAM clock pins (limit 60), 18.7 ps of the registers alone
   PASS cells gharial_part: SLVT 2.5% of 45509 cells (limit 25%), hold buffers 1.00% of 6822 um2 (limit 7%), utilization 66.7% (started at 62%)
   PASS clocks gharial_mas: transition 51.5 ps at clkbuf_leaf_345_clk/A (ss func, limit 60), skew 53.2 ps with the SRAM clock pins (limit 60), 18.7 ps of the registers alone, across the hierarchy 88.8 ps (limit 120)
   PASS cells gharial_mas: SLVT 1.3% of 80065 cells (limit 25%), hold buffers 4.21% of 11257 um2 (limit 7%)
   PASS flat gharial_mas: setup +6.1 ps (ss func) at u_stream_pack1.skid_data[87]$_DFFE_PP_/D, hold +10.1 ps (ff func) at u_part_a3/u_lanes.lane_g[5].operand[1]$_DFF_P_/SI
   PASS xprop gharial_mas: control outputs known 0 cycles after rst_n and 0 after both resets (limit 16), 0 unknown samples in 1108 checked cycles
   PASS checks
   PASS signoff

The scan shift passed through all 16 chains at both levels in both steppings.

=================================  ===========  ===========
figure, stepping-B top             t9           t10
=================================  ===========  ===========
setup at SS, sign-off              +11.1 ps     +19.2 ps
hold at FF, sign-off               +10.9 ps     +10.9 ps
setup at SS, flat, own check       -3.6 ps      +6.1 ps
hold at FF, flat, own check        +10.1 ps     +10.1 ps
data-net transition, sign-off      93.4 ps      95.4 ps
power at the workload, TT          534.42 mW    534.40 mW
static IR drop, VDD                1.14%        1.14%
added, moved                       2,922, 39    2,863, 29
share, sign-off                    3.70%        3.61%
hold buffers, share of cell area   4.24%        4.21%
=================================  ===========  ===========

The worst setup path of t10's sign-off runs from ``link5_tvalid`` to
``g_link[5].u_link_pipe.g_stage[0].skid_data[22]``, and its worst hold at FF in functional
mode (+14.9 ps) from ``link7_tdata[10]``; the +10.9 ps is shift mode's, at
``u_axil_slave.aw_word[0]``. The top's bench runs took 42 s together in this sign-off run,
over the 40 s that the command advises, on a machine shared with the flow.

``make handoff`` then wrote the four folders, 17 files each and 2.7 GB in all, with their
manifests; the routed DEFs' SHA-256 begin 9483c069 (p11), 7f48f234 (t8), 4a657db7 (p12) and
dd27603b (t10). The manifests name commit c73c267 and the one change in its work tree, the
recorded ``runs/signoff.csv``. The picture of t10 (``img/gharial_mas_b0_final.png``) was drawn
from its DEF by the rule ``eco/eco.mk`` gained after this run; the ECO's new cells are too
small to show at this scale.

Not checked in this run: the layouts of releases 1.1, 1.2 and 1.3, which keep their earlier
builds (README), and a flat timing run with sign-off's own parasitics. The project's own
equivalence proof (``make equiv-b0-top``) is not part of ``make signoff``; CI ran it on
commit f3ecc0f from a fresh clone, whose stepping-B top came out byte for byte as t10 (DEF
SHA-256 dd27603b), and it ended ``EQUIVALENT (exit 0)`` at both levels. CI passed in
33 min 12 s.
