Row 0 in one decision
=====================

The interface specification gives at most 26,000 cycles between start-of-frame beats for
back-to-back frames with both streams ready (section Throughput), and a module that steps by
the smallest of the eight chips' frame-number steps (section Row handling). The RTL of commit
c655a66 found that step one frame number at a time. Once all eight ``lock_row0_ready_o`` were
high and no ``lock_row0_expected_o`` was, the top raised ``lock_skip_i``, every partition
advanced its expected frame by one and ignored the next three edges, and the readiness and
expectation went round again, at least five cycles a number. A frame whose row 0 was not
decided by the fill point of the gap pass also took a separate fill pass after it.

Commit c5cb2d1 replaces the skip. Each partition reports with its readiness how many numbers
its oldest packet lies beyond the expected frame (``lock_row0_step_o``, 15 bits), the top
returns the smallest of the eight with the fill (``lock_step_i``), and every partition takes
the frame that many numbers beyond its expected one. Commit fc8b7ef splits the top's minimum
over two registers after the first layout (below).

Bench
-----

The top bench's new run ``frame_step`` (Testbenches, section Top-level runs) sends back-to-back
frames at the full link rate whose numbers step by 1, 2, 3, 200, 1000 and 32767 on every chip
alike, then a mixed step (link 5 by 100, the others by 300) and one more frame, and checks every
frame against the model and every start-of-frame gap on ``strm0`` against 26,000 cycles. Before
is the bench of the current commit with ``rtl/`` of commit c655a66, after is the current commit,
both in the simulator.

======================  =======================  =======================
step                    c655a66 (cycles)         current (cycles)
======================  =======================  =======================
1, 2                    25,714                   25,714
3                       25,813                   25,714
200 (twice)             **26,161**               25,714
1000                    **30,161**               25,714
32767                   **188,996**              25,714
100, the mixed step     25,813                   25,714
whole run               fail, 4 errors, 403,796  pass, 234,976
======================  =======================  =======================

Before the mend only the four gaps fail, so the data and counters were right::

   frame 4 to 5, step 1000: 30161 cycles
   ERROR at 298808.818 ns: frame_step, first headers at edge n + 1: frame 5, after a step of
     1000 frame numbers, starts 30161 cycles after frame 4, over 26000
   BENCH FAIL: 4 errors

After it the twelve top runs (``frame_step`` joined to ``frame_alignment``, since the design
check allows twelve), the eight partition runs, whose bench now builds ``lock_fill_i`` and
``lock_step_i`` through four registers as the top does, and the model's tests pass. The sign-off
command's design, bench, coverage and mutant checks passed on both levels at commit e869d02 and
left the six equivalent mutants that the test plan lists.

Layouts
-------

The first layout of c5cb2d1 (runs p13 and t11) missed setup at the top by 114.6 ps on
``u_lockstep.step_in`` to ``step_min``: three levels of 15-bit compare and select in one cycle
took 732 ps of logic::

   Startpoint: u_lockstep.step_in[86]$_DFF_P_
   Endpoint: u_lockstep.step_min[0]$_DFF_P_
                               1215.9   data arrival time
                               1101.3   data required time
                               -114.6   slack (VIOLATED)

Commit fc8b7ef registers the smaller of each pair and picks the smallest of the four pairs by
comparing them all at once, and the readiness takes one more register, so the take comes six
edges after the last readiness. The top then met timing at every stage (run t12), but the
project's flat check failed by 2.0 ps at SS at link 7's first stage, and by 2.7 ps after the
stepping-B ECO (runs p14 and t13).

The release run at commit 19c8d8e failed the partition's sign-off slew check at SS in both
modes (run p15): 17 pins over 160 ps, worst ``load_slew9027/A`` at 173.1 ps, behind a BUFx2
that placement had left on 16 clock-gate enables of the test-mode tree. Case analysis hides
that tree from the repairs on the routes. Commit 1b2ed46 repairs the test trees on the global
routes, as the 1.45 GHz grade and release 1.3 do, and the partition then passed (run p16).

Commit 68882ec gave the top's input paths 35 ps in its own timing by threshold swaps after
routing. In the release run at that commit the top met timing at every stage, but the flat
check failed by 8.9 ps at 59 link first-stage ends (run t14)::

   Startpoint: link1_tdata[16] (input port clocked by clk)
   Endpoint: g_link[1].u_link_pipe.g_stage[0].skid_data[16]$_DFFE_PP_
                         552.4  552.4   clock network delay (propagated)
        hold25352/Y (HB1xp67_ASAP7_75t_R)  hold24263/Y (HB2xp67_ASAP7_75t_R)
        hold20168/Y (HB4xp67_ASAP7_75t_R)
                         457.1 1197.8   clock network delay (propagated)
                                 -8.9   slack (VIOLATED)

Flat, the ports count from the mean clock arrival over every register, 552.4 ps at SS against
515.3 ps over the top's own, and the failing ends are clocked early and carry up to three hold
buffers, which the top's own timing let spend the room that the flat timing needs. The swaps
could not keep 35 ps on 70 input paths made mostly of hold buffers. Commit b9b5334 feeds each
partition's clock pin two levels higher in the top's tree, about 50 ps earlier, as the grade
does, so that four fifths of the registers no longer stand later than the top's own.
Release run
-----------

A fresh clone of commit b9b5334 with an empty ``build/`` and HOME ran ``make signoff
SIGNOFF_FLAGS=--record``. Its partition is the same bytes as run p16's (DEF SHA-256
a8759354), and its top (run t15) the same bytes as a trial of the same commit.

===========================  =================  =================  =================
figure                       t8 (c73c267)       t14 (68882ec)      t15 (b9b5334)
===========================  =================  =================  =================
sign-off setup at SS         +19.4 ps           not run            +4.2 ps
sign-off hold at FF          +10.7 ps           not run            +11.2 ps
flat setup at SS             +6.0 ps            -8.9 ps            +7.5 ps
flat hold at FF              +15.1 ps           +5.7 ps            +13.6 ps
skew across the hierarchy    88.7 ps            n/a                89.6 ps
hold buffers, cell area      3.37%              n/a                4.12%
===========================  =================  =================  =================

The flat check's worst setup end is now inside a partition
(``u_part_a3/u_lanes.plane_g[3].level_g[2].node[0][33]``), and the link inputs keep more. The
top's own setup slack fell from +19.4 to +4.2 ps, on the seam register of B1's first side
(``u_seam_route.b1_first[58]`` to ``u_part_b1/seam_first_i[58]``), since each partition now
captures about 50 ps earlier.

The stepping-B ECO then ran on both levels. The partition's added 292 instances and moved
77 (0.82% at sign-off, run p17). At the top the flat reference stage read 487.6 ps against
the level's 477.4 ps, so hold repair timed the clk inputs 25.2 ps later, and the ECO added
2,687 instances and moved 37 (3.32% at sign-off, run t16).

::

   SIGNOFF PASS gharial_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gharial_mas: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS gharial_part-b0: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS gharial_mas-b0: 31 passed; not applicable: antenna, faults, record

===========================  =================  =================
stepping B                   p17                t16
===========================  =================  =================
sign-off setup at SS         +8.9 ps            +9.5 ps
sign-off hold at FF          +10.3 ps           +13.8 ps
data-net transition          97.7 ps            93.2 ps
added and moved              0.82%              3.32%
hold buffers, cell area      0.92%              4.83%
flat setup and hold          n/a                +7.5 ps, +10.4 ps
===========================  =================  =================

The own checks (clock-net transition and skew, SLVT and hold-buffer share, utilization, flat
timing, scan shift and the four-state run) passed on both steppings, and the run ended
``PASS signoff`` after 273 min, and ``make handoff`` then wrote the hand-off from the same build
(routed DEF SHA-256 a8759354, 8143a771, 8334e6f2 and 1a2ffca6). CI passed at
commit b9b5334 in 31 min 48 s, with stepping-B layouts equal byte for byte to p17 and t16
and both stepping-B netlists proved equal to the RTL.

The pictures of runs p16 (``img/gharial_part_final.png``), t15 (``img/gharial_mas_final.png``)
and t16 (``img/gharial_mas_b0_t16.png``) are drawn from the release run's layouts.

Not checked
-----------

No gate-level run was made outside the sign-off command's own. Runs p13, t11, t12, p14 and t13
were judged by the router's reports and the project's checks only, not by sign-off.
