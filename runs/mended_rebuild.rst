Release 1.0 rebuilt from the mended RTL
========================================

The frame-alignment mend (``frame_alignment.rst``) changed the partition's ports and the top's
lockstep and link pipeline, so both levels of release 1.0 were laid out again from the RTL,
with stepping B's ECO on the new databases. Two checks were made stricter in the same run:
the project's clock check now judges skew over every clock sink, the SRAM clock pins
included, and the top's shift-mode waiver for ``rst_n`` and ``rst_axil_n`` names the seven
registers that it covers.

Trial layouts
-------------

Each trial built both levels from the RTL in the work tree at ``FLOW_THREADS=4`` and ran the
project's clock check. Slack is the flow's last report at SS and FF; skew is at SS.

=====  =====================================  =========  =========  ===============  =================  ===========
run    flow                                   setup      hold       skew, registers  skew, every sink   top pins
=====  =====================================  =========  =========  ===============  =================  ===========
m1     pins placed afresh, late clocks         +3.0 ps    +10.3 ps   53.9 ps          65.8 ps            moved
m2     pins placed afresh, no late clocks      +0.4 ps    +12.9 ps   24.6 ps          37.0 ps            moved
m3     committed pin tables, no late clocks    +7.2 ps    +14.4 ps   18.7 ps          53.2 ps            unchanged
=====  =====================================  =========  =========  ===============  =================  ===========

m1 kept the flow of release 1.0. Its partition read 53.9 ps over the registers and 65.8 ps with
the SRAM clock pins, which the tree feeds one level early for the hold of the SRAM enables.
The spread came from 26 registers that the tree step had clocked one buffer later as late
inputs (``u_reorder.head_*``, ``u_ctrl.skip_guard``, ``u_ctrl.cnt_late``, ``cnt_saturated``),
all of which take ``lock_freeze_i``. The step picks them from the placement's estimate, before
repair buffers the freeze port's net, and on the routed partition they had 254 to 275 ps of
setup slack. In m2 the late clocks are built only where a build's settings ask for them, as
release 1.3's do; 1.1 and 1.2 had selected none.

m1 and m2 also placed the pins afresh, which moved every partition pin and, through the
partitions, the top's link, AXI4-Lite and ``frame_sync`` pins. m3 reads both levels' committed
pin tables, as the grades do, and puts the partition's two new lockstep ports on the south
edge beside the lockstep group. Its top pin table equals the committed one, and the partition
table, written from m3, adds only the two ports.

Two other trials stopped at the flow's own checks and were not pursued. With the freeze
input's budget at 400 ps instead of 460, the tree step's freeze-enable check found a pipeline
gate fed from a net that was no copy of the shared inverter. With release 1.3's channel
keep-out at the top, the placement's check found three held-out cells
(``owned_rdata[165]`` among them) inside the kept channel. The top's global routes therefore
still overflow, as in release 1.0 (1,683 tracks in m3), and detailed routing ends clean.

The shift-mode reset waiver
---------------------------

The crossings check searches functional mode only and reports that shift mode "only shifts
scan chains, and was not searched". In functional mode it finds exactly seven destinations of
``rst_n`` and ``rst_axil_n``: ``u_clk_rst.u_sync_core.meta``, ``u_clk_rst.u_sync_axil.meta`` and
the AXI4-Lite slave's ``aw_full``, ``w_full``, ``ar_full``, ``bvalid`` and ``rvalid``, none of
them in a chain. The shift-mode entry now lists these seven. The crossings check passed with
it on m3's top and, with the new entry copied into the configurations of commit d4a4b30, on the
top layouts of releases 1.1, 1.2 (base and change) and 1.3 that that commit rebuilds, where it
finds the same seven destinations::

   PASS  crossings    5 of 5 items passed
           note: listed with a reason, and not verified: other/rst_n, other/rst_n#2

The stepping-B top ran it in the release run below.

The release run
---------------

A fresh clone of commit d409b0b with an empty ``build/`` and HOME ran, at pinned thread
counts::

   make signoff SIGNOFF_CORES=8 FLOW_THREADS=4 SYNTH_THREADS=4 CHECK_THREADS=4 SIGNOFF_FLAGS=--record
   make handoff FLOW_THREADS=4

It built both levels from their RTL to GDS (runs p11 and t8, the layouts of trial m3 byte for
byte), ran the stepping-B ECO on them (runs p12 and t9), the sign-off command on the four
configurations and the project's own checks on both steppings, and wrote the hand-off.
``make signoff`` started at 02:04:57 UTC and ended after 162 min 15 s with ``FAIL signoff:
checks-b0``. The verdict lines of the sign-off command::

   SIGNOFF PASS gharial_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gharial_mas: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS gharial_part-b0: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS gharial_mas-b0: 31 passed; not applicable: antenna, faults, record

The run recorded its figures (``--record``), since the rebuilt layouts' figures differ from
release 1.0's earlier rows, so the record check reports itself not applicable;
``runs/signoff.csv`` holds this run's rows. The stepping-B configurations include stepping
B's locked limits, and ``gharial_mas-b0`` ran to its end under them. The project's own
checks, stepping A and then B::

   PASS clocks gharial_part: transition 49.1 ps at clkbuf_leaf_140_clk/A (ss func, limit 60), skew 53.2 ps with the SRAM clock pins (limit 60), 18.7 ps of the registers alone
   PASS cells gharial_part: SLVT 2.5% of 45189 cells (limit 25%), hold buffers 0.82% of 6800 um2 (limit 7%), utilization 66.6% (started at 62%)
   PASS clocks gharial_mas: transition 51.5 ps at clkbuf_leaf_345_clk/A (ss func, limit 60), skew 53.2 ps with the SRAM clock pins (limit 60), 18.7 ps of the registers alone, across the hierarchy 88.7 ps (limit 120)
   PASS cells gharial_mas: SLVT 1.3% of 77202 cells (limit 25%), hold buffers 3.37% of 11082 um2 (limit 7%)
   PASS flat gharial_mas: setup +6.0 ps (ss func) at g_link[0].u_link_pipe.g_stage[0].skid_data[21]$_DFFE_PP_/D, hold +15.1 ps (ff func) at u_part_a0/u_lanes.lane_g[5].operand[1]$_DFF_P_/SI
   PASS xprop gharial_mas: control outputs known 0 cycles after rst_n and 0 after both resets (limit 16), 0 unknown samples in 1108 checked cycles
   PASS checks
   PASS cells gharial_part: SLVT 2.5% of 45509 cells (limit 25%), hold buffers 1.00% of 6822 um2 (limit 7%), utilization 66.7% (started at 62%)
   PASS cells gharial_mas: SLVT 1.3% of 80124 cells (limit 25%), hold buffers 4.24% of 11262 um2 (limit 7%)
   FAIL flat gharial_mas: setup -3.6 ps (ss func) at g_link[4].u_link_pipe.g_stage[0].skid_data[5]$_DFFE_PP_/D, hold +10.1 ps (ff func) at u_part_a3/u_lanes.lane_g[5].operand[1]$_DFF_P_/SI
   FAIL checks: check-flat

The scan shift passed through all 16 chains at both levels in both steppings, and the
stepping-B clock checks read the same tree (51.6 ps of clock transition at the top).

The failing flat path starts at ``link4_tvalid``, whose input delay the flat check counts from
the mean clock arrival of every register of the hierarchy (575.0 ps at SS), while the
register's own clock arrives at 472.2 ps. The stepping-B ECO put two hold buffers
(``hold28264``, ``hold28604``, 62.7 ps) on it, because the top's own timing, which the ECO and
the sign-off command use, counts the input delay from the top's clock reference and there
gave hold a 10 ps uncertainty with little room. Fifteen first-stage registers of the link pipelines fail, by up
to 3.6 ps and -15.3 ps in all, the five worst on links 2, 3 and 4. In this run stepping B was therefore not signed off. The ECO's hold repair then learned
the flat reference, and the release run at c73c267 signed stepping B off
(``stepping_b_flat.rst``, run t10).

=================================  ===========  ===========  ===========  ===========
figure                             p11          t8           p12 (B0)     t9 (B0)
=================================  ===========  ===========  ===========  ===========
setup at SS, sign-off              +8.8 ps      +19.4 ps     +8.3 ps      +11.1 ps
hold at FF, sign-off               +13.9 ps     +10.7 ps     +8.9 ps      +10.9 ps
data-net transition, sign-off      133.6 ps     139.1 ps     101.3 ps     93.4 ps
skew, every sink, own check        53.2 ps      88.7 ps      53.2 ps      88.8 ps
power at the workload, TT          60.224 mW    534.18 mW    60.239 mW    534.42 mW
static IR drop, VDD                0.40%        1.14%        0.40%        1.14%
added, moved (share)                                         320, 96      2,922, 39
                                                             (0.91%)      (3.70%)
=================================  ===========  ===========  ===========  ===========

Against release 1.0's earlier run (p9, t6, p10, t7), setup moved from +8.2, +16.9, +7.0 and
+14.4 ps, hold from +14.8, +9.8, +11.9 and +16.8 ps, and the top's stepping-B ECO from
3.67% to 3.70% of the instances.

``make handoff`` then wrote the four folders, 17 files each and 2.7 GB in all, with their
manifests; the routed DEFs' SHA-256 begin 9483c069 (p11), 7f48f234 (t8), 4a657db7 (p12) and
4efd44b4 (t9), and both levels' pin tables equal the committed ones.

The mutant checks left six mutants alive, the six that ``tb/README.rst`` argues equivalent.
The top bench's twelve runs took 36 to 41 s in the sign-off runs on the shared machine, over
the 40 s that the sign-off command advises (it notes that gate-level and mutant runs are then
slow) and 26 s on an idle one.

Not checked in this run: the layouts of releases 1.1, 1.2 and 1.3, which keep their earlier
builds (README), and a flat timing run with sign-off's own parasitics.
