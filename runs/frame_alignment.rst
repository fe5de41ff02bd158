Lost frames and packets before the first frame_sync
===================================================

The interface specification now decides row 0 of every frame for the eight chips together,
stepping by the smallest of their steps (section Row handling), and uses a packet only when
its header is taken at the top's port after the edge that samples the first ``frame_sync``
pulse (section Link input). The reference model follows both rules. Its unit tests of the
module step and of the boundary fail on the earlier model, and every case that it wrote
before is unchanged. Fourteen top-level runs were added for the two rules, and the RTL of
commit ac9faac, which predates them and is unchanged since, fails eleven of them.

What was run
------------

The runs are those of the top bench at commit c850653, in the simulator (``make bench-top``)
and in Verilator (``signoff run signoff/gharial_mas.toml --only design,bench``). Both gave the
same verdicts and the same first errors. ``make bench-part`` and ``make unit`` pass, and so do
the eleven earlier top runs.

=========================  ======  ==========================================================
run                        result  first error, and the run without the error limit
=========================  ======  ==========================================================
``lost_frame +link=0``     fail    strm0 beat 21515, frame 1 row 0, pixel 0 (A0). 25,434 beat
                                   errors over frames 1 and 2, then no frame 3
``lost_frame +link=1``     fail    strm0 beat 21515, pixel 1 (A1). 25,720, no frame 3
``lost_frame +link=2``     fail    strm0 beat 21516, pixel 3 (A2). 25,730, no frame 3
``lost_frame +link=3``     fail    strm0 beat 21518, pixel 6 (A3). 25,595, no frame 3
``lost_frame +link=4``     fail    strm1 beat 21190, pixel 0 (B0). 25,386, no frame 3
``lost_frame +link=5``     fail    strm1 beat 21190, pixel 1 (B1). 25,707, no frame 3
``lost_frame +link=6``     fail    strm1 beat 21191, pixel 3 (B2). 25,728, no frame 3
``lost_frame +link=7``     fail    strm1 beat 21193, pixel 6 (B3). 25,596, no frame 3
``frame_gap``              pass
``mixed_step +link=4``     fail    strm1 beat 21190, frame 1 row 0, pixel 0 (B0). 12,738 beat
                                   errors in frame 1, then no frame 2
``presync +before=1``      fail    strm1 beat 0, frame 0 row 0, pixel 0 (B0). 25,416 beat
                                   errors, partition 4 counts 63 missing rows
``presync +before=2``      pass
``presync +before=3``      pass
``presync +before=0``      fail    strm1 beat 0, pixel 0. 42,900 beat errors, partitions 4, 5
                                   and 6 count 63 missing rows
=========================  ======  ==========================================================

A lost frame
------------

Where link k leaves out frame 0xFFFF, the block takes chip k's frame 0x0000 for the module's
second frame, beside the other chips' 0xFFFF. The expected beat has chip k's pixels as zeros,
and the pixels received are those of chip k in the case's frame 0x0000::

   play 0 of tests/cases/frame_steps: links 0 to 7 leave out frames 02 00 00 00 00 00 00 00, 4 frames out
   ERROR at 19578.550 ns: strm0 beat 21515 (frame 1 row 0 beat 0, first wrong bit in pixel 0 (slot 0) plane 0):
     expected tuser 1 tlast 0 tdata 00a4013201cf00000000000000000000, got tuser 1 tlast 0 tdata 00a4013201cf0632004200b3014901f7
   stopping after 20 errors
   BENCH FAIL: 20 errors

With ``+error_limit=1000000`` the third frame joins chip k's 0x0001 with the others' 0x0000,
and the block then waits at row 0 with every other link still holding frame 0x0001::

   ERROR at 131634.530 ns: watchdog: no transfer on any port for 100000 cycles (strm0 64545 beats, strm1 63570 beats,
     link words taken 46464/46464 46950/61952 46950/61952 46950/61952 46954/61952 46952/61952 46952/61952 46950/61952)

``mixed_step`` fails in the same way: B0, which skips 0xFFFF and 0x0000, brings 0x0001 to the
module's second frame, and the block stops after two frames. ``frame_gap``, where every chip
skips 0xFFFF, passes, since each chip then steps alike.

Packets before the first frame_sync
-----------------------------------

The bench starts all eight links in one cycle, so that every first header is offered to a ready
port and taken at edge n - D, and raises ``frame_sync`` for the cycle that ends with edge n. A
monitor at the ports finds both edges and the header word, and the run fails if they are not
where the run puts them. With D = 1 the block uses the packet on link 4 (B0), which has three
register stages. With D = 0 it uses it on links 4, 5 and 6, the links with more than one
stage. The row 63 packet of frame 0x1FFF then starts that chip's first frame, so its rows 0
to 62 come out as zeros and count as missing::

   every link's first header taken at edge n - 1, where edge n samples frame_sync
   ERROR at 798.830 ns: strm1 beat 0 (frame 0 row 0 beat 0, first wrong bit in pixel 0 (slot 0) plane 0):
     expected tuser 1 tlast 0 tdata 00b10148020305d8003c00a2013101e0, got tuser 1 tlast 0 tdata 00b10148020300000000000000000000

   every link's first header taken at edge n - 0, where edge n samples frame_sync
   ERROR at 798.090 ns: strm1 beat 0 (frame 0 row 0 beat 0, first wrong bit in pixel 0 (slot 0) plane 0):
     expected tuser 1 tlast 0 tdata 00b10148020305d8003c00a2013101e0, got tuser 1 tlast 0 tdata 00000000000000000000000000000000

Without the error limit, the run with D = 0 ends with::

   ERROR at 40332.590 ns: links 01110000 still hold words after the last expected beat
   ERROR at 46619.778 ns: read of 1184 from regs.mem: 0000003f, expected 00000000 (mask ffffffff)
   ERROR at 47885.178 ns: read of 1584 from regs.mem: 0000003f, expected 00000000 (mask ffffffff)
   ERROR at 49150.578 ns: read of 1984 from regs.mem: 0000003f, expected 00000000 (mask ffffffff)

The runs with D = 2 and D = 3 pass on this RTL and hold the boundary from then on.

Open items and limits
---------------------

The eleven failing runs are listed in ``tb/pending`` until the RTL follows the two rules. While
they fail, the sign-off command neither measures coverage nor draws mutants for the top, and
its design check counts 25 bench runs against its limit of 12. With those items listed too,
it reads them as open::

   OPEN  design       13 of 14 items passed, 7 s
           fail bench/runs: 25 runs (at most 12) [open: 25 runs against at most 12, ...]
   OPEN  bench        17 of 28 items passed, 59 s
   OPEN  coverage     1 of 2 items passed, 155 s
   OPEN  mutants      0 of 1 items passed, 180 s

The gate-level runs were not made, and no run takes a header at edge n + 1, the first edge at
which the specification uses it.
