Partition lockstep and two gaps in the specification
====================================================

A partition that waits with a late packet at the head drops its stall request in beats 2 and
3 of its four-cycle count. That is safe only while all eight partitions have the same pass,
slot, phase and beat, which holds because the top releases the partition resets at one edge
and every sequencer moves with the shared freeze. No check watched it. The top's RTL now
asserts it (``partitions_in_step`` in ``gharial_mas``, because the testbench may not reach
inside the design), and the plan states the rule. The ``reset_min`` run held the design's
assertions off for its whole length, so it now turns them on once its first reset ends.

All ten top runs pass with the assertion in the simulator (``make bench``) and in Verilator
(``signoff run signoff/gharial_mas.toml --only design,bench``, 13 of 13 bench items). To see
it fire, a scratch copy of the RTL delays the reset of B2 by one register:

.. code-block:: diff

   +  logic rst_b2_late_n;
   +
   +  always_ff @(posedge clk)
   +    rst_b2_late_n <= rst_part_n[6];
   ...
   -    .rst_n              (rst_part_n[6]),
   +    .rst_n              (rst_b2_late_n),

The ``identity`` run then stops in both simulators, although its pixels stay right, since no
late packet arrives::

   ERROR: rtl/gharial_mas.sv:757: [ProcAssertFail] concurrent assertion failed
          Time: 21090  Scope: gharial_mas_tb.dut.partitions_in_step
   [21000] %Error: gharial_mas.sv:757: Assertion failed in gharial_mas_tb.dut.partitions_in_step: 'assert' failed.

The ``reset_min`` run of that copy fails in the same way at 308 ns, after its first minimum
reset.

Two mutants had been argued equivalent only because the specification was silent. The first,
``mode == PASS`` read as ``mode == WAIT`` in ``row_region`` (``part_ctrl.sv:168``), raises
``lock_row0_ready_o`` only in the wait when the next frame's row 0 arrives in a gap pass
that does not fill. Measured at the partition's ports, with and without the bench's random
freeze, the output rises in the sixth cycle after the cycle that takes the packet's CRC word
when the packet arrives in the wait or in such a gap pass. A packet held earlier raises it in
the cycle after the 19th advancing cycle before the last pixel of row 62. The partition
interface now gives both bounds, the reference model has them (``row0_ready_cycle``), and the
partition bench checks every rise. ``part_workload`` holds frame 1's row 0 on the link until
row 63 of frame 0 leaves, so that it arrives in the gap pass after the fill choice, and
``part_seam_parity`` holds it into the wait. With the mutant planted in a copy of the RTL
without its assertions, ``part_workload`` fails in the simulator and in Verilator::

   ERROR at 22998.830 ns: lock_row0_ready_o low 6 cycles after the CRC word of row 0 (pixel 8165)
   ERROR at 23051.370 ns: lock_row0_ready_o rose 77 cycles after the CRC word of row 0 (pixel 8188), expected 6

At the top's ports the rule only moves the start of a fill pass by a few cycles, so the top
bench does not check it. The model's pixels and registers did not change, and ``make cases``
wrote identical case files.

The second, ``decided`` stuck at 0 in the timer (``part_ctrl.sv:234``), keeps the timer
counting after a decision. It showed only when ``ROW_TIMEOUT`` was raised between a timeout
and the end of the pass, and that write exposed a fault of the RTL. An AXI4-Lite write of
partition 0's ``ROW_TIMEOUT`` (300 to 2,000), with link 0 held before row 20, gave::

   ERROR: rtl/part_ctrl.sv:637: [ProcAssertFail] concurrent assertion failed
          Time: 6257070  Scope: gharial_mas_tb.dut.u_part_a0.u_ctrl.decided_at_end
   ERROR: rtl/gharial_mas.sv:752: [ProcAssertFail] concurrent assertion failed
          Time: 6257810  Scope: gharial_mas_tb.dut.partitions_in_step
   ERROR at 6749.910 ns: strm0 beat 6194 (frame 0 row 19 beat 0, first wrong bit in pixel 1 (slot 0) plane 0)

Of twelve write times one cycle apart, the two that landed two or three cycles after the
timeout failed in this way. The earlier ones used the row, and the later ones left the
timeout standing.

ROW_TIMEOUT writes during a wait
--------------------------------

``timed_out`` was formed again at every edge of the check from the timer and the value in
force. The timer stops at the decision, so a raise that came into force after the timeout
cleared ``timed_out`` and with it the decision. Where that happened after the freeze had been
released, the partition's front held at the end of its pass while the other partitions left
it. Commit 613bbae keeps ``timed_out`` set until the sequencer leaves the check at the end of
the pass.

The interface specification (section Row timeout) and the partition interface (section Row
wait) now give the rule. A wait counts ``clk`` cycles from the cycle in which the row is first
needed, frozen or not, and ``lock_stall_o`` rises one cycle later. A configuration strobe in
cycle w of the wait is in force from cycle w + 2 and is compared with the cycles already
waited. A value at or below them times the row out at once, a raise before the timeout
extends the wait, and once the row has timed out the timeout stands until the next pass
starts. The reference model has the rule (``row_wait``), with tests. These figures were
measured at the partition's ports on the fixed RTL in ``part_row_timeout`` (timeout 300 before
each wait), in Verilator and in the simulator alike:

==========  ============================  ==========  ==================  ==================
row         write (strobe cycle)          outcome     ``lock_stall_o``    model
==========  ============================  ==========  ==================  ==================
4           60 in cycle 100               zeros       103 cycles          103
9           152 in cycle 150              zeros       153                 153
14          200 in cycle 100              zeros       201                 201
19          2,000 in cycle 200            row used    727                 row arrives first
24          700 in cycle 200              zeros       701                 701
29, 34      2,000 in cycles 297, 298      row used    727                 row arrives first
39 to 59    2,000 in cycles 299 to 303    zeros       301                 301
==========  ============================  ==========  ==================  ==================

The rows used were let go at cycle 400 of the wait. Rows 39 to 59, whose raise came after the
timeout, keep ``lock_stall_o`` high for exactly ROW_TIMEOUT + 1 cycles, as the earlier
measurement had found.

The top bench's new run ``row_timeout`` holds twelve rows of link 0 past either timeout and
raises partition 0's ROW_TIMEOUT from 300 to 4,000 at twelve offsets one cycle apart. Every
held row must come out as zeros and then count as late. The value came into force in cycles 294
to 306 of the wait (in steps of two, because the slave runs on ``axil_clk``), read from a
scratch copy of the bench that looked inside the design. Seven raises came in time and gave
``STALL`` 4,005, and five came after the timeout and gave 305. Both counts include the gap
splitter's own four cycles. The design's assertions, ``partitions_in_step`` among them, stay on
in the run.

With 613bbae's change reverted in a scratch copy of the RTL, both new runs fail in Verilator
and in the simulator. In the partition run the raise strobed in cycle 299 comes into force
in the first cycle after the timeout and withdraws it. Row 39 is then used instead of zeros,
which shows first in the pixels of row 38::

   ERROR at 15432.330 ns: pixel 4864 (frame 0 row 38 column 0, first wrong bit in plane 0): expected 068700db016701bf0226, got 06dd011601a301d80251

The top run withdraws the timeout for the raises in force in cycle 302 (``STALL`` 4,005) and
loses lockstep at the next one, in force in cycle 304::

   ERROR: .../rtl/part_ctrl.sv:637: [ProcAssertFail] concurrent assertion failed
          Time: 44476590  Scope: gharial_mas_tb.dut.u_part_a0.u_ctrl.decided_at_end
   ERROR: rtl/gharial_mas.sv:752: [ProcAssertFail] concurrent assertion failed
          Time: 44477330  Scope: gharial_mas_tb.dut.partitions_in_step

Without the design's assertions (Verilator) the same run fails on the streams::

   ERROR at 47246.410 ns: strm0 beat 16300 (frame 0 row 50 beat 0, first wrong bit in pixel 1 (slot 0) plane 0)

The mutant at ``part_ctrl.sv:234``, planted by hand in a copy of the fixed RTL without its
assertions, passes every run of both levels in Verilator and in the simulator. It is now
equivalent, and the test plan gives the reason that the specification now supports. The
extra count acts only through ``timed_out``, which stands until the pass moves on, and a
decision by a packet stands as long, because in the check the head is popped only while no
decision is made.

Sign-off
--------

The sign-off command's bench, mutant and coverage checks were run again on both levels of
stepping A with ``--record`` (``build/signoff/t_part_mut`` and ``t_top_mut``), and its design
and bench checks on both stepping-B configurations (``t_part_b0`` and ``t_top_b0``), at
3a0fd9f. All passed, and ``make bench`` passed every run of both levels in the simulator. The
survivors are those of the earlier runs at 379cadb (``v_part_mut`` and ``v_top_mut``), and each
stays argued in the test plan::

   survivor 12 (all): rtl/sram_regfile_128x64.sv:12: u_reorder.bank_even.ren stuck at 1
   survivor 98 (control): rtl/link_rx.sv:111: u_link.word_last stuck at 0 in '~word_last'
   survivor 101 (control): rtl/corr_lanes.sv:118: u_lanes.op_valid stuck at 1
   survivor 102 (control): rtl/part_ctrl.sv:234: u_ctrl.decided stuck at 0 in '!decided'
   survivor 92 (control): rtl/window.sv:116: u_part_b0.u_ctrl.compute inverted
   survivor 99 (control): rtl/link_rx.sv:361: 'busy & ~head.commit' stuck at 1

The top's survivor at ``link_rx.sv:361`` was number 94 in the earlier run.

====================================  ===============  ===============  ==========
figure                                379cadb          3a0fd9f          bar
====================================  ===============  ===============  ==========
partition runs, top runs              7, 10            8, 11            12, 12
partition mutants, all / control      96.7% / 85%      96.7% / 85%      85% / 70%
top mutants, all / control            100% / 90%       100% / 90%       85% / 70%
partition lines / branches            99.4% / 97.7%    99.4% / 97.7%    90%
top lines / branches                  99.7% / 98.5%    99.7% / 98.5%    90%
partition RTL simulation, all runs    1.4 s            1.3 s            40 s
top RTL simulation, all runs          12.5 s           13.0 s           40 s
partition bench cycles                67,197           67,197
top bench cycles                      122,112          122,112
====================================  ===============  ===============  ==========

The bench cycles are those of the runs that the sign-off command records, so ``runs/signoff.csv``
did not change. The new runs take 35,767 cycles at the partition and 76,686 at the top. The
RTL did not change here. Gate-level simulation, synthesis and the layout were not run again,
and the full sign-off will run them later.
