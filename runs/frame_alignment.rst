Frame alignment
===============

The interface specification decides row 0 of every frame for the eight chips together, by the
smallest of their frame steps (section Row handling), and uses a packet only when its header is
taken at the top's port after the edge that samples the first ``frame_sync`` pulse (section Link
input). The RTL of commit ac9faac predates both rules. A chip that lost a whole frame took the
next frame's number on its own, so the module joined that chip's rows with another exposure of
the others, and the run flag reached every partition with equal latency while the link words
came through one to three register stages, so the boundary moved with each link's stages.
Commit 0b325a2 mends both. Every partition reports whether its oldest packet is of the expected
frame, the top fills when any does and otherwise has every partition skip one frame number, and
the top's link pipeline carries the run tag beside each word from the port. Commit 8b289b2
merges it.

The top bench checks both rules in one run, ``frame_alignment``, whose five segments each start
from reset (Testbenches, section Top-level runs). It replaces fourteen runs, so the top bench
has twelve, the design check's limit. Its case takes 4.4 MB in git, where the two cases before
it took 12.2 MB.

What was run
------------

Both sides ran the bench and cases of commit 8db021f in Verilator, the whole run and each
segment alone (``+segment=N``), also with ``+error_limit=1000000``. Before is a copy of that tree
with ``rtl/`` taken from commit ac9faac, and after is that commit itself, whose RTL is that of
commit 0b325a2.

===================================  ==================================  ====================
segment                              ac9faac                             8db021f
===================================  ==================================  ====================
0, header at n - 3                   pass                                pass
1, header at n - 2                   pass                                pass
2, header at n - 1                   fail, link 4 uses the packet        pass
3, header at n                       fail, links 4, 5 and 6 use it       pass
4, header at n + 1, then the stream  fail from frame 1, stops after 9    pass
whole run                            fail, 20 errors in segment 2        pass, 507,408 cycles
===================================  ==================================  ====================

Segments 0 to 3 send frames 0x2000 and 0x2001 after the header, and segment 4 has eleven
frames: the first from the header, eight that each lack one link, the mixed step and one after
a number that every chip skips.

Before the mend
---------------

With the header one edge before the pulse, the block uses the packet on link 4, which has three
register stages, and with the header at the pulse's edge on links 4, 5 and 6. The row 63 packet
of frame 0x1FFF then starts that chip's first frame, so its rows 0 to 62 come out as zeros::

   ERROR at 800.310 ns: strm1 beat 0 (frame 0 (segment 2, first headers at edge n - 1, frame 0:
     first frame, the header before it dropped) row 0 beat 0, first wrong bit in pixel 0 (slot 0,
     link 4) plane 0): expected tuser 1 tlast 0 tdata 00100018002500130002000300060009, got tuser
     1 tlast 0 tdata 00100018002500000000000000000000

   ERROR at 799.570 ns: strm1 beat 0 (frame 0 (segment 3, first headers at edge n, frame 0: first
     frame, the header before it dropped) row 0 beat 0, first wrong bit in pixel 0 (slot 0, link 4)
     plane 0): expected tuser 1 tlast 0 tdata 00100018002500130002000300060009, got tuser 1 tlast 0
     tdata 00000000000000000000000000000000

Without the error limit these segments end with 25,066 and 42,899 errors, the links that used
the packet still hold words after the last expected beat, and ``ERR_ROW`` of their partitions
reads 63 missing rows. In segment 4 the header after the pulse starts the first frame as it must, and the first
lost frame then brings link 0's next frame into the module's second::

   ERROR at 19451.270 ns: strm0 beat 21515 (frame 1 (segment 4, first headers at edge n + 1,
     frame 1: lost frame, 64 rows missing on link 0) row 0 beat 0, first wrong bit in pixel 0
     (slot 0, link 0) plane 0): expected tuser 1 tlast 0 tdata 000d001a002a00000000000000000000,
     got tuser 1 tlast 0 tdata 000d001a002a009900070010001f002d

Frames 1 to 8 are then wrong on ``strm0``, and frames 5 to 8 on ``strm1`` as well. After nine of
the eleven frames the block waits at row 0 and no port moves again::

   ERROR at 245677.410 ns: watchdog: no transfer on any port for 100000 cycles (segment 4, first
     headers at edge n + 1: strm0 193635 beats, strm1 190710 beats, link words taken
     124632/139634 124632/139634 124632/139634 124632/139634 124146/124146 124634/139634
     124634/139634 124632/139634)

After the mend
--------------

``frame_alignment`` passes in Verilator and in the simulator, and so do the eleven other top
runs (``make bench-top``), the eight partition runs (``make bench-part``), the six unit benches
(``make unit``) and the model's 76 tests. ``part_identity`` now also sends a packet with
``lock_run_i`` low first, which the merged RTL drops without counting, and which a copy of the RTL
whose receiver ignores the tag uses. The sign-off command's design, bench, coverage and mutant
checks give::

   PASS  design       14 of 14 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  bench        15 of 15 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 1006 s
   SIGNOFF PARTIAL gharial_mas (not signed off): 4 passed; not run: lock, gatesim, ...

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        11 of 11 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  mutants      2 of 2 items passed, 199 s
   SIGNOFF PARTIAL gharial_part (not signed off): 4 passed; not run: lock, gatesim, ...

The top's mutants are caught 30 of 30 and 18 of 20 in control logic, the partition's 29 of 30
and 17 of 20. The top's two survivors (``compute`` inverted for ``east_pair_q`` in B0's window,
and the write buffer of A3's receiver loaded in every cycle) and the partition's four are the
equivalent mutants that the testbench README lists (section Surviving mutants), at lines that
the mend moved. The twelve top runs took 35.9 s together in that bench check, 12.3 s of them in
``frame_alignment``.

Not checked
-----------

The gate-level runs were not made. No partition run raises ``lock_skip_i``, since no partition
case has a frame that every chip skips, so the partition's skip path is covered only by
``frame_alignment`` at the top. On the RTL of commit ac9faac the stream of segment 4 leaves step
at link 0's loss, so the later losses are not seen there on their own.
