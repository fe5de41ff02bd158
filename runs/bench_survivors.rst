Benches against the surviving mutants
=====================================

The sign-off runs p7 and t4 met the mutant bars but left 16 mutants alive, ten in the
partition's bench and six in the top's. Each was planted in a copy of the RTL and run
through every bench run of its level. Nine could change what the specification lets the
ports show, and the benches now check that: pixel spacing and row and frame turns counted
in unfrozen cycles, ``seam_vert_o`` holding outside the gap pass, ``cfg_rdata_o`` changing
only after a read strobe, configuration requests through every reset cycle, and link
packets with flipped counter bits, a damaged copy or a repeat of a row. The other seven
cannot be told apart at the ports; ``tb/README.rst`` gives the reason for each.

The sign-off command's bench, mutant and coverage checks were then run again on both
levels with the new benches (``--only bench,mutants,coverage --record``), the bench check
on both stepping-B configurations, and the gate-level simulation on all four layouts. The
survivors are now exactly the seven equivalent mutants::

    survivor 12 (all): rtl/sram_regfile_128x64.sv:12: u_reorder.bank_even.ren stuck at 1
    survivor 21 (all): rtl/part_ctrl.sv:168: bit 1 of a constant inverted in 'mode == PASS'
    survivor 98 (control): rtl/link_rx.sv:111: u_link.word_last stuck at 0 in '~word_last'
    survivor 101 (control): rtl/corr_lanes.sv:118: u_lanes.op_valid stuck at 1
    survivor 102 (control): rtl/part_ctrl.sv:234: u_ctrl.decided stuck at 0 in '!decided'
    survivor 92 (control): rtl/window.sv:116: u_part_b0.u_ctrl.compute inverted
    survivor 94 (control): rtl/link_rx.sv:361: 'busy & ~head.commit' stuck at 1

=================================  ===============  ===============  ==========
figure                             before           after            bar
=================================  ===============  ===============  ==========
partition mutants, all / control   86.7% / 70%      93.3% / 85%      85% / 70%
top mutants, all / control         90% / 85%        100% / 90%       85% / 70%
partition lines / branches         99.4% / 97.7%    99.4% / 97.7%    90%
top lines / branches               99.7% / 98.5%    99.7% / 98.5%    90%
partition bench cycles             63,566           65,293
top bench cycles                   122,112          122,112
=================================  ===============  ===============  ==========

The partition's bench takes 2.7% more cycles, because ``part_errors`` now pauses its link
before each late packet; the record holds the new figure for both steppings.
