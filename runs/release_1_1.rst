Release 1.1: the 1.45 GHz grade, and release 1.0 rebuilt
========================================================

Release 1.1 adds the 1.45 GHz grade of the block. Both releases were built from fresh
clones with an empty ``build/``, at a pinned thread count, side by side on the same machine:

   # clone of d4e0b59: release 1.0
   make signoff SIGNOFF_CORES=8 FLOW_THREADS=4 SYNTH_THREADS=4 CHECK_THREADS=4
   make handoff FLOW_THREADS=4
   # clone of 18a0d61: the grade
   make signoff-g145 SIGNOFF_CORES=6 FLOW_THREADS=4 SYNTH_THREADS=4 CHECK_THREADS=4
   make handoff-g145 FLOW_THREADS=4

The two commits differ from each other and from the release commit only in documents and
records. The grade's
sign-off figures had been recorded beforehand (``--record``) on its work-tree layouts of
runs g15 and g17, so both clones ran the sign-off command's record check against
``runs/signoff.csv``.

The grade
---------

``make signoff-g145`` started at 09:56:54 UTC and ended after 76 min 55 s with
``PASS signoff-g145``. It rebuilt both levels from their RTL, and the routed DEFs equal
those of runs g15 and g17 byte for byte, so the clone's layouts are those runs. The verdict
lines::

   SIGNOFF PASS gharial_part_g145: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gharial_mas_g145: 31 passed; not applicable: frozen, antenna, faults

The own checks on the grade::

   PASS clocks gharial_part: transition 47.9 ps at u_coef.coef[2467]$_SDFFE_PP0P_/CLK (ss func, limit 60), skew 23.0 ps (limit 60)
   PASS cells gharial_part: SLVT 9.6% of 52543 cells (limit 25%), hold buffers 1.24% of 7309 um2 (limit 7%), utilization 70.7% (started at 62%)
   PASS clocks gharial_mas: transition 47.9 ps at u_part_a0/u_coef.coef[2467]$_SDFFE_PP0P_/CLK (ss func, limit 60), skew 23.0 ps (limit 60), across the hierarchy 52.7 ps (limit 120)
   PASS cells gharial_mas: SLVT 5.0% of 83819 cells (limit 25%), hold buffers 3.80% of 11674 um2 (limit 7%)
   PASS flat gharial_mas: setup +14.1 ps (ss func) at g_link[5].u_link_pipe.g_stage[0].main_data[3]$_DFFE_PP_/D, hold +11.6 ps (ff func) at g_link[0].u_link_pipe.g_stage[0].main_data[11]$_DFFE_PP_/D
   PASS xprop gharial_mas: control outputs known 0 cycles after rst_n and 0 after both resets (limit 16), 0 unknown samples in 1108 checked cycles
   PASS checks
   PASS signoff-g145

The scan shift passed through all 16 chains at both levels. The record check passed at both
levels, since the figures equal those recorded from runs g15 and g17.

``make handoff-g145`` wrote ``build/g145/handoff/g145/gharial_part`` and
``build/g145/handoff/g145/gharial_mas`` in 1 min 27 s, each with its manifest. Their LEF files and pin tables are the same bytes as release 1.0's
(``build/handoff/a0``), which the grade's drop-in use needs.

The routed grade is drawn in ``img/gharial_mas_g145_final.png`` and
``img/gharial_part_g145_final.png``, from the clone's final DEFs, with M1, M2 and M7
hidden at the top and M1 and M6 in the partition.

=================================  ================  ================
figure (sign-off)                  g15 (partition)   g17 (top)
=================================  ================  ================
setup slack, SS                    +10.0 ps          +4.9 ps
hold slack, FF, 10 ps uncertainty  +11.6 ps          +11.6 ps
worst data-net slew, SS            97.7 ps           77.3 ps
clock skew                         18.0 ps           56.8 ps
static IR drop                     0.42%             1.22%
synthesized cells                  39,927            55,592
placed cells                       52,543            83,819
power at the workload, TT          64.7 mW           574.5 mW
mutants, all / control             96.7 / 85%        100 / 90%
frames a second                                      56,390
=================================  ================  ================

The grade's setup at the top, +4.9 ps, is the thinnest figure of the release. The router
read +8.7 ps on the same layout; the top's setup margin after routing is 15 ps, but the
post-route swaps ended at the hold buffers of the link pipelines' skid loops, as the
closure record describes.

Release 1.0
-----------

``make signoff`` on release 1.0's sources started at 09:23:12 UTC and ended after
122 min 59 s with ``PASS signoff``. Its four routed DEFs (both levels, both steppings)
equal the release manifest's SHA-256 byte for byte, and every figure equals release 1.0's.
The verdict lines::

   SIGNOFF PASS gharial_part: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gharial_mas: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS gharial_part-b0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gharial_mas-b0: 32 passed; not applicable: antenna, faults

Each passed one check more than in the release run itself, the record check, which that
run had recorded rather than compared. The own checks read as in release 1.0 on both
steppings (flat +8.0 ps setup, +11.5 and +11.9 ps hold), and ``make handoff`` took
4 min 28 s. The two runs used the machine at the same time, so each took longer than it would
alone.

CI
--

CI ran from a fresh clone of commit c066198, which carries this release's sources, with an
empty HOME (``.ci/run``): it passed in 23 min 34 s, with the lock and design checks of both
grade configurations among its steps. The later commits add pictures and record text only.
The grade's flow runs outside CI by design.
