Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and later by a second reading of the plan. Each row is a failing case that was shown
against the plan, the fix that the plan and the specification now carry, and the run or
check that covers it. Bench runs are named as in the test plan (``tb/README.rst``).

First review
------------

==  ===========================================================  ========  ==================================================================  ======================================================
#   failing case                                                 severity  fix or reason for none                                               covered by
==  ===========================================================  ========  ==================================================================  ======================================================
1   The gap-pass rows, sent as separate packets, must be held    high      The gap rows go out as one packet per stream, interleaved by slot,  workload (``FIGURE frame_cycles``, 977- and 652-beat
    with no SRAM at the top, and the output stall then freezes             and the next frame's row 0 is filled inside the gap pass. The       packets), gap
    the partitions before the first row ends: deadlock. The                frame limit is restated as 26,000 cycles against 25,714 on the
    frame goal had no room for the gap pass.                               bench (63 passes of 392 cycles and the gap pass).
2   The freeze stopped at the partition boundary, so seam words  high      The same aligned freeze gates the top's seam registers, the pixel   stalls, part_workload (random freeze), and the
    were lost or repeated and a frozen pixel was split again on            registers and the gap splitter's input.                             partition bench's freeze check that outputs hold at
    every frozen cycle.                                                                                                                        every frozen edge
3   SRAMs kept running during a freeze and repeated their last   medium    SRAM enables are gated by the freeze.                               stalls, part_workload (random freeze, every output
    access, so a pre-read was lost.                                                                                                            compared with the model)
4   Facing and routed seams arrived in different cycles, so two  high      Every seam is exactly four cycles, with one top register on every   workload, stalls (every seam and corner pixel compared
    partitions sampled different columns.                                  seam.                                                               with the model)
5   A master dividing the clock itself starts in the wrong       high      ``div_phase`` output on ``clk``, and the divider's phase enable on  axil (both phases, back-to-back writes and reads)
    phase on half of power-ups; a core pulse between two                   the core side of every transfer.
    ``axil_clk`` edges was missed and a strobe acted twice.
6   A port could complete a handshake on the first edge of its   high      Port readies and valids are gated by the raw reset; the AXI4-Lite   reset_core, reset_axil, reset_min
    reset, and a write right after reset could reach a                     slave's core-ready comes from the end of the partitions' reset
    partition still in reset.                                              pipeline.
7   link_rx received more counters than it could write.          medium    ``tready`` holds the link to three words in four cycles.            workload (continuous tvalid), three-in-four assertion on
                                                                                                                                               every link
8   23 or 24 lanes cannot keep the rate, and lanes between the   medium    Useful range 6 to 22; LANES is 15 or 16, chosen by cell count.      trial synthesis, run p1
    steps of P add nothing.
9   The row channel under the top row was overloaded.            medium    Pixel buses narrowed to ceil(80 / P) bits; the A2 to B2 seam and    global route of runs t3 and t4: no overflow of the
                                                                           the lower pixel buses routed above row 0 and north.                 real tracks
10  Four macros with pins facing the logic do not fit on one     low       Register files on the link edge, RAMs on the adjacent edge.         partition floorplan picture, floorplan check
    edge.
11  The second freeze cycle is tight.                            low       Timed from the first placement, freeze register at the grid's       sign-off setup at SS in runs t4 and t5 (+11.3 and
                                                                           center.                                                             +10.6 ps), and the flat setup check (+4.2 ps)
12  The size ceiling was read as looser than sign-off allows.    none      No change: the levels synthesized to 38,350 and 54,702 cells, well  synthesis of runs p7 and t4 (the plan's *Sizes*)
                                                                           under the 110,000 that sign-off fits in one level.
==  ===========================================================  ========  ==================================================================  ======================================================

Second reading
--------------

==  ===========================================================  ========  ==================================================================  ======================================================
#   failing case                                                 severity  fix or reason for none                                               covered by
==  ===========================================================  ========  ==================================================================  ======================================================
13  Each partition chose alone whether to fill row 0 in the gap  high      The fill choice is the AND of the eight partitions' row-0-ready,    gap (links skewed so one row 0 is late)
    pass, so with unaligned links one partition ran a separate             registered and broadcast with equal latency by the top.
    fill pass and fell 128 cycles behind the others.
14  A lost row packet shifted one chip by a row in every later   high      Row buffers carry their frame and row; a missing or rejected row    link_errors, part_errors
    frame.                                                                 is processed as zeros in its own place and counted, and late or
                                                                           repeated rows are dropped.
15  A reset that falls just before an ``axil_clk`` edge reached  high      The synchronous resets come from a synchronizer that asserts and    reset_axil, reset_min (reset swept over each cycle of a
    the flops' D logic with different delays and could launch              releases on a clock edge; the raw reset only gates port readies     transfer)
    a mixed coefficient write.                                             and valids.
16  ``div_phase`` timed against ``axil_clk`` left about 21 ps    medium    The phase output is launched from ``clk`` and constrained on        sign-off timing of ``div_phase`` (output on clk) in
    for a core-clock master to sample it.                                  ``clk`` with a 260 ps budget, and named so that the AXI4-Lite       runs t4 and t5
                                                                           budget does not match it.
17  The top's IR-drop analysis had no figure for the             medium    The sign-off command takes each hardened partition's power from     top-level IR drop: 2.29% in run t3, then 1.15% against
    partitions' current.                                                   its own run by default, SRAMs included; the top's grid must carry   the top's 1.5% share in runs t4 and t5, with 0.40% in
                                                                           eight partitions' workload power. The partitions' M6 supply pins    the partition (runs p7 and p8)
                                                                           were widened to 0.576 um after the first run.
==  ===========================================================  ========  ==================================================================  ======================================================

Review of the 1.45 GHz grade
----------------------------

The plan's section on the 1.45 GHz grade was reviewed in the same way, by a reviewer who
had only the requirements and the plan, before its final layouts were built.

==  ===========================================================  ========  ==================================================================  ======================================================
#   failing case                                                 severity  fix or reason for none                                               covered by
==  ===========================================================  ========  ==================================================================  ======================================================
18  The grade's slew margins of 17% and 19% were shares of       high      The margins are the worst global-route differences and 2 ps as a    sign-off slew at every corner (runs g15 and g17)
    160 ps. At 110 ps they leave 18.7 and 20.9 ps, under the               share of 110 ps: 24% in the partition and 32% at the top.
    measured differences of 23.8 and 33.0 ps, so a top net
    repaired to 89 ps can read 122 ps in sign-off.
19  The link inputs' budget (307 ps) was below the top's         high      The use was measured wrongly: the report took a register's output   ``make port-usage`` on runs g3 and g9 and again on
    measured use (346 ps), so the flat path could not close.               as its clock arrival, about 100 ps late. Measured again from each   g15 and g17, and the flat check
                                                                           partition's own clock pins, the top uses 295 ps of the link inputs
                                                                           on runs g3 and g9 and 327 ps on g17, still over the 307 ps budget.
                                                                           The partition's side of those paths is shorter than its share, and
                                                                           the flat check closes the whole path; the plan gives the figures.
20  The uses were measured on 1.0's layouts, whose clock         medium    The budgets are checked against the grade's own layouts. The top    ``make port-usage`` on runs g15 and g17
    offsets between top and partitions differ from the grade's,            uses 358 ps of ``lock_fill_i``, above the 320 ps of the other
    so the lockstep inputs had no room left.                               lockstep inputs, and up to 461 ps of the lockstep outputs, so
                                                                           ``lock_fill_i`` gets 390 ps and the outputs 480 ps.
21  Hold swaps after routing keep 5 ps of setup, less than the   medium    They keep the level's setup margin, 7 ps and 15 ps.                 sign-off setup at SS (runs g15 and g17)
    grade's setup margins, so a swapped path can read -7.5 ps
    in sign-off.
22  The routing reserve was cut to 10% on M4 and M5, where the   medium    Runs g11 and g12 kept 25% on M4 and M5, everywhere and in 1.2 um    runs g11, g12, g14 and g17, each with 0 router violations
    partitions' pins line the overflowing channel, on the                  strips along the partitions' faces: 748 and 266 tracks over, in
    ground that those layers carry no pins.                                the same channel, with the same clean detailed route. The grade
                                                                           keeps 10% on M4 to M7 and the plan now gives that reason.
23  1.0's slew aim was quoted as 110 ps; 30% below 160 ps is     low       Corrected to 112 ps.                                                the plan's text
    112 ps.
24  The two steppings were said to agree to 0.9 ps on every      low       The plan gives the spread near the limit as well (1.2 ps for        the plan's text
    worst difference, but near the limit hold differs by                   timing, 5.2 ps for slew on the extraction).
    1.2 ps.
==  ===========================================================  ========  ==================================================================  ======================================================

Release 1.2: spare cells
------------------------

The plan's section on spare cells and metal-only changes was reviewed by a reviewer who had
only the requirements and the plan. Run names are those of ``runs/release_1_2.rst``.

==  ===========================================================  ========  ==================================================================  ======================================================
#   failing case                                                 severity  fix or reason for none                                               covered by
==  ===========================================================  ========  ==================================================================  ======================================================
25  A set term in front of a register takes four wires, not      high      The plan gives the reviewer's estimate: a change needs about 70 ps  sign-off slack and slew of the change at every corner
    two: about 70 um in the partition and 100 um at the top.               of setup slack in the partition and 90 ps at the top on the         (runs e1 and e2), the changed registers' paths in the
    The changed bit's path grows by about 70 to 90 ps, not 10              changed registers, or a nearer group, and the change's own          run record, and run s4
    to 15 ps, and a NOR2xp33 reaches 110 ps of slew at 14 um,              sign-off judges it. Every term ends in an AO21, OA21, AND2 or OR2,
    under the 18 um to its nearest group.                                  so the NOR2 and XOR2 spares drive only nets inside their group. A
                                                                           base with NOR2x1 and XOR2x2 spares failed the top's flat timing
                                                                           (run s4), so the smaller gates stay.
26  A net that gains a pin may have its nearest shape on M5,     medium    The routing session closes every layer above M4 but a 0.1 um gap    the splice's check and the frozen layers of sign-off
    and joining it needs a new V4, which the freeze forbids.               round the kept nets' own upper shapes and vias, too little for a    (runs e1 and e2), the mask list of each change
                                                                           new via, and the splice fails on any change above M4. The mapping
                                                                           prefers nets routed on M1 to M4 alone. A route that cannot be
                                                                           found fails the stage; no ECO wire can cross a partition at the
                                                                           top.
27  The top's groups follow area, not logic: the L holds half    medium    None in this base. The 3% limit leaves room for about 90 more       ``make check-spares-r12`` (distance per kind)
    the logic in about 40 squares, so a 16-bit change there                groups at the top; weighting the groups by register count is left
    takes groups spread over about 75 um.                                  for a later base. The distance limit of 27 um holds everywhere.
28  Matching nets by random simulation can take a rare factor    medium    Test inputs are held inactive, the patterns are drawn at five       equivalence of each changed netlist to the patched RTL
    for a constant and match it to a tie net, and random test              densities and compared words toward their values, a factor that     and to its synthesis (``make equiv-r12``), and
    inputs change clock-gate enables.                                      stays constant is refused, spare and tie nets are never taken, and  sign-off's equiv and rtl checks (runs e1 and e2)
                                                                           the whole change is proved afterwards.
29  The reason for holding no spare flop is wrong: a flop can    medium    The plan gives the reason as it is: the base keeps none, so a       the plan's text
    be clocked and stitched into a chain in the base, and a                change that needs new state needs new base layers.
    change then moves only wires.
30  The area shares cannot be recomputed, since their            low       The plan names the denominator: cell area without fill, tap and     ``make check-spares-r12``
    denominator is not given, and tie cells may or may not                 decap cells, with the tie cells counted as spares.
    count.
31  The spares' faults in the base, and testing after a change,  low       The plan says that the spares' faults are untestable in the base,   the scan shift on both changed layouts (``make
    are not covered.                                                       that patterns are generated again after a change, and that the      checks-r12-eco``)
                                                                           scan shift simulation runs on every changed layout.
==  ===========================================================  ========  ==================================================================  ======================================================

Release 1.3: low-power build
----------------------------

The plan's section on the low-power build was reviewed by a reviewer who had only the
specification and the plan. Run names are those of ``runs/low_power.rst``.

==  ===========================================================  ========  ==================================================================  ======================================================
#   failing case                                                 severity  fix or reason for none                                              covered by
==  ===========================================================  ========  ==================================================================  ======================================================
32  The plan sized the partition's saving but not the block's.   high      The top infers its gates as the partition does (634 gates over      the top's sign-off power (run lt5) and ``make
    With eight partitions at 54.0 mW, 476.7 mW leaves the top's            9,592 of its 14,827 flip-flops) and is held to 476.7 mW by its own  power-lp``
    own logic 44.7 mW against its 50.0 mW in run t7, and the               sign-off run, each partition counted at its own run's figure; the
    top's gating was not sized.                                            record gives the top's power by group before and after.
33  The levers' savings are gross and not additive: the gates'   medium    The record gives the net change by group between stepping B's       ``make power-lp`` on runs p10, t7, lp8 and lt5
    clock pins, the gated trees and the extra repair buffers               partition and the final one, read from the sign-off command's
    are not taken off, and the sum leaves about 0.1 mW of                  per-instance tables. The partition's margin is 0.048 mW (53.952
    margin at the partition.                                               mW); the two variants tried for margin (8-bit groups, power
                                                                           recovery) drew more (runs lp6, lp7).
34  The AXI4-Lite slave's 32 gated bits were read as behind the  medium    None needed: in the top's netlist every inferred gate's clock pin   the top's synthesized netlist; sign-off clocks and
    divider's gate, a second gate in series.                               is on ``clk``; the slave's 32 gated bits are on the core clock,     slack of the top (run lt5)
                                                                           and its 106 registers on the divided clock stay ungated.
35  The enables of inferred gates are not budgeted: a gate's     medium    Sign-off times each gate's enable against the gate's clock at SS    sign-off slack at both levels (runs lp8 and lt5) and
    clock comes ahead of its registers', and some enables start            and FF in both modes, with the ports' budgets, and the flat check   the flat check
    at ports (``cfg_*`` with 400 ps, ``lock_freeze_i``,                    times the enables that start at the top.
    ``link_tready``).
36  Skew through the gated trees adds to the freeze gates' own,  medium    Each spread gate has a tree of its own that the main tree           ``make checks-lp`` (54.4 ps in the partition, run lp8)
    and the 60 ps limit within the partition has no stated                 balances; the project's clock check measures the skew at every
    margin for variation.                                                  register at every corner and mode, and the top's across the
                                                                           hierarchy.
37  A register with a synchronous reset behind a shut gate       low       The gated netlist is proved equal to the RTL, which such a          sign-off equiv, rtl and gatesim (runs lp8 and lt5)
    misses its reset.                                                      register would fail, and the sign-off command's gate-level
                                                                           simulation runs the benches' reset sequences on it.
38  Equivalence of a gated netlist to the RTL needs the gate's   low       The sign-off command's equivalence check proves the gated netlist   sign-off equiv and gatesim (runs lp8 and lt5)
    latch modelled, or a proof passes that should fail.                    with ``scan_en`` and ``test_mode`` held low, and its gate-level
                                                                           simulation runs the benches on the same netlist.
39  A gate of 4 bits costs about as much as it saves: its clock  low       An 8-bit minimum was built: 218 gates and 53.968 mW against 220     runs lp5 and lp7
    pin carries 2.27 fF against four registers' 1.96 fF.                   gates and 53.952 mW (runs lp7 and lp5), so the 4-bit minimum
                                                                           stays.
40  Several figures of the plan did not add up (the clock        low       Corrected in the plan's text.                                       the plan's text
    network's share, the freeze gates' shut cycles, registers
    counted with and without lockup latches).
==  ===========================================================  ========  ==================================================================  ======================================================

Frame alignment at the link input
---------------------------------

The module-wide row-0 decision and the run tag on the link words were reviewed by a reviewer
who had only the requirements, the plan, the specification and the partition interface.

==  ===========================================================  ========  ==================================================================  ======================================================
#   failing case                                                 severity  fix or reason for none                                              covered by
==  ===========================================================  ========  ==================================================================  ======================================================
41  A freeze in the three edges after a skip would let the       high      The skip is gone. Row 0 is decided once, with the smallest step,    frame_step and frame_alignment (every frame compared);
    stale skip act again and discard a frame that every chip               and the readiness falls only at the take. The five edges after a    the RTL of ``part_ctrl`` (read)
    sent, if the input registers and the count stopped with the            take in which the registered ``lock_fill_i`` still carries the old
    freeze.                                                                decision find no partition at the sample point or in the wait, as
                                                                           the partition interface states.
42  The run tag is one cycle from the frame-sync register to     medium    Timed as a path inside the top. On the rebuilt top the router's     sign-off slack of the top (run t8)
    the first stage of all eight link pipelines, at the south              timer gives the worst of the sixteen tag registers +60.8 ps at SS
    and west edges, with no budget.                                        (``u_lockstep.sync_seen`` to link 0's first stage), and sign-off's
                                                                           slack check passes.
43  A cut at one port edge does not start every chip on the      medium    None in the RTL, which keeps to the specified cut. The integration  the integration notes' text; frame_alignment checks
    same exposure when the links are skewed: a row 63 header               notes now ask for the pulse between every link's last packet of     the cut on every link alike
    taken at the sampling edge on one link and one edge later              one exposure and any link's first header of the next.
    on another starts those chips one frame apart, for good.
44  The throughput statement did not allow for a frame that      medium    The partitions report their steps and the top returns the           frame_step (steps of 2 to 32767 and a mixed step,
    needs a skip, which can miss the fill inside the gap pass              smallest, so any step is decided at once, six edges after the last  every frame at most 26,000 cycles), workload (25,714
    and then takes a separate fill pass, over 26,000 cycles.               readiness and in time for the fill inside the gap pass. The         cycles a frame)
                                                                           specification states the 26,000 cycles for every back-to-back
                                                                           frame, whatever the step.
45  There is no timeout and no step limit at row 0: a chip that  medium    None: a recovery would be a new feature. The specification states   the specification's text
    stops sending, or whose numbers restart, holds the module              the behaviour.
    at row 0 until a reset.
46  The documents did not say which releases carry the change.   medium    The specification's section Releases and the README give the        the specification's and the README's text
                                                                           layouts of 1.1, 1.2 and 1.3 as built before it.
47  ``lock_skip_i`` had no budget, and the lockstep hold row     low       ``lock_step_i``, which replaced it, takes ``lock_fill_i``'s budget  sign-off constrained and slack checks of the partition
    was out of date.                                                       and ``lock_row0_step_o`` that of the lockstep outputs, and the      (run p16)
                                                                           constraints give the inputs the same input delays.
48  The count of a missing row 0 had no cycle when               low       Counted from the first cycle of the wait in which ``lock_fill_i``   the specification's text
    ``lock_fill_i`` was already high as the wait began.                    is high.
==  ===========================================================  ========  ==================================================================  ======================================================

Row 0 in one decision
---------------------

The decision of row 0 by the smallest of the eight steps, reported by the partitions and
returned by the top at once, was reviewed by a reviewer who had only the requirements, the
plan, the specification and the partition interface.

==  ===========================================================  ========  ==================================================================  ======================================================
#   failing case                                                 severity  fix or reason for none                                               covered by
==  ===========================================================  ========  ==================================================================  ======================================================
49  The take had no stated cycle. A take at the fifth edge       medium    The partition interface states that the row is taken only at the    frame_alignment (takes in the wait and in the gap
    inside a gap pass that does not fill would drop the                    sample point, the fourth advancing cycle of the gap pass, or in     pass), part_workload (row 0 after the fill choice)
    readiness, and the wait that follows would never see                   the wait, that every partition stays ready until then, and for how
    ``lock_fill_i`` high again. The gap pass's sample point had            many edges the old decision lingers.
    no cycle either.
50  The minimum of eight 15-bit steps, three levels of compare   medium    Confirmed on the first layout (run t11, -114.6 ps). The pairs'      sign-off slack of the top (run t15), frame_step
    and select in one cycle of 740.7 ps, does not fit.                     minima are registered and the four pairs are compared all at once,
                                                                           so the take comes at the sixth edge.
51  ``lock_row0_step_o`` inherits the lockstep outputs' 460 ps   low       The project's flat check times the whole path from the partition's  the project's flat timing check (run t15)
    budget, which an earlier top used more of, and the lockstep            register to the top's. The hold row now gives the SRAM enables as
    hold row justified the two new inputs by the SRAM enables'             the reason for ``lock_freeze_i`` only.
    hold.
52  A chip whose numbers jump back by 32,768 or more, such as a  low       None: a recovery would be a new feature. The specification states   the specification's text; frame_step (a step of 32767)
    restart from 0 at frame 40000, reads as a step forward of              the step at the serial-arithmetic boundary (32767 for frame f +
    up to 32,767, and that chip delivers that many frames of               32768, late for f + 32769).
    zeros while its link is held.
53  A lost frame costs that frame's data only, but the module    low       The specification states the wait.                                  frame_alignment (a frame lost on each link)
    waits at row 0 for the chip's next frame, which the
    specification did not say.
==  ===========================================================  ========  ==================================================================  ======================================================
