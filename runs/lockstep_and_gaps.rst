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
counting after a decision and shows only when ``ROW_TIMEOUT`` is raised between a timeout
and the end of the pass. With a row held back on the link, the partition's ``lock_stall_o``
stays high for exactly ``ROW_TIMEOUT`` + 1 cycles, and a value written during the wait is
compared from the next edge with the cycles already waited. Lowering it times the row out at
once, and raising it before the timeout extends the wait. A raise that takes effect two or
three cycles after the timeout, however, withdraws the decision after the freeze has been
released. The partition's own assertion ``decided_at_end`` then fails, and at the top the
other partitions leave the pass while the waiting one stays. An AXI4-Lite write of partition
0's ``ROW_TIMEOUT`` (300 to 2,000) in that window, with link 0 held before row 20, gives::

   ERROR: rtl/part_ctrl.sv:637: [ProcAssertFail] concurrent assertion failed
          Time: 6257070  Scope: gharial_mas_tb.dut.u_part_a0.u_ctrl.decided_at_end
   ERROR: rtl/gharial_mas.sv:752: [ProcAssertFail] concurrent assertion failed
          Time: 6257810  Scope: gharial_mas_tb.dut.partitions_in_step
   ERROR at 6749.910 ns: strm0 beat 6194 (frame 0 row 19 beat 0, first wrong bit in pixel 1 (slot 0) plane 0)

Of twelve write times one cycle apart, the two that land in that window fail in this way. The
earlier ones use the row, and the later ones leave the timeout standing, so row 20 of A0 goes
out as zeros, which is what such a write should give. This is a fault of the frozen RTL. The
specification therefore gives no rule yet for a ``ROW_TIMEOUT`` write during a wait, the
mutant stays argued in the test plan, and the RTL is unchanged.

The sign-off command's bench, mutant and coverage checks were run again on both levels of
stepping A with ``--record`` (``build/signoff/v_part_mut`` and ``v_top_mut``, at 379cadb) and
its design and bench checks on both stepping-B configurations. All passed. The survivors::

   survivor 12 (all): rtl/sram_regfile_128x64.sv:12: u_reorder.bank_even.ren stuck at 1
   survivor 98 (control): rtl/link_rx.sv:111: u_link.word_last stuck at 0 in '~word_last'
   survivor 101 (control): rtl/corr_lanes.sv:118: u_lanes.op_valid stuck at 1
   survivor 102 (control): rtl/part_ctrl.sv:234: u_ctrl.decided stuck at 0 in '!decided'
   survivor 92 (control): rtl/window.sv:116: u_part_b0.u_ctrl.compute inverted
   survivor 94 (control): rtl/link_rx.sv:361: 'busy & ~head.commit' stuck at 1

=================================  ===============  ===============  ==========
figure                             before           after            bar
=================================  ===============  ===============  ==========
partition mutants, all / control   93.3% / 85%      96.7% / 85%      85% / 70%
top mutants, all / control         100% / 90%       100% / 90%       85% / 70%
partition lines / branches         99.4% / 97.7%    99.4% / 97.7%    90%
top lines / branches               99.7% / 98.5%    99.7% / 98.5%    90%
partition bench cycles             65,293           67,197
top bench cycles                   122,112          122,112
=================================  ===============  ===============  ==========

The partition's bench takes 2.9% more cycles, because ``part_workload`` now holds row 0 of
frame 1 until the gap pass. The gate-level simulation was not run again, synthesis was not
run with the assertion here, and no layout was touched.
