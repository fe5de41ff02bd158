Release 1.0: make signoff and make handoff from a clean clone
==============================================================

Release 1.0 was built from a fresh clone of commit 88ba02f with an empty ``build/``, in one
session, at a pinned thread count::

   make signoff SIGNOFF_CORES=8 FLOW_THREADS=4 SYNTH_THREADS=4 CHECK_THREADS=4 SIGNOFF_FLAGS=--record
   make handoff FLOW_THREADS=4

It built both levels from their RTL to GDS (runs p9 and t6), the stepping-B ECO on those
databases (runs p10 and t7), ran the sign-off command on all four configurations and the
project's own checks on both steppings, and wrote the hand-off folders.

@RESULTS@

Runs that led to the release
----------------------------

Four runs from clean clones came before it, each stopped once it had shown a fault. Every
fault was fixed at its cause and the fix landed before the next run.

=====  ========  ==========================================================================
run    commit    outcome
=====  ========  ==========================================================================
r1     38e89b4   The partition with the joint-input room (``joint_inputs.rst``) passed
               sign-off in full, 29 checks. Stopped during the top's sign-off, after its
               slack check had passed, to take in the row-timeout fix and the raised
               margins.
r2     82f9c8b   With the row-timeout fix the partition synthesized to 38,810 cells (38,350
               before) and the floorplan, which sized the core from the netlist, grew the
               die to 13,023 um2 against the frozen 12,995 um2::

                  fail die_area_um2: 13023 (at most 12995)

               The partition is now built on its frozen core (4b6a54c).
r3     4b6a54c   The new placement put 20 port registers behind one late clock buffer::

                  fail port_skew/func/SS/clk: 0.042668 ns (at most 0.037035),
                    u_reorder.head_frame[2]$_SDFF_PP0_/CLK at 0.2411, mean 0.1985;
                    20 of 3907 port registers over

               A late buffer now drives at most eight registers (068bcc1), as many as one
               had held inside the budget before.
r4     068bcc1   The partition alone: every check passed but ``rebuilt``, because the
               netlist had moved the partition's pins and, with them, the block's. The
               pin tables were renewed from this layout (88ba02f). The ECOs of both
               levels, their stage checks and the project's own checks on both steppings
               also passed on it.
=====  ========  ==========================================================================

The routed DEFs of run r4's clone and of the release are byte-identical at both levels,
so the flow repeats exactly at these thread counts.
