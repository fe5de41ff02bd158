Top placement at the slow corner
================================

Run t1 placed ``gharial_mas`` on its L floorplan: eight partitions of 113.0 x 115.0 um in
the 3 x 3 grid with 11.7 um channels, the northeast cell notched, die 385.3 x 391.5 um. The
top's 37,264 cells were synthesized with the partitions as black boxes timed by the placed
partition's slow view. Scan stitching made sixteen chains of 4,661 or 4,662 flops through
the partitions in the order A2, A1, A0, B0, B1, B2, B3, A3, with 136 lockup latches.

WNS was -296.5 ps and TNS -150,590 ps over 1,300 endpoints:

===================================================  =========
endpoints                                            count
===================================================  =========
gap splitter quotient units and row store            490
stream packers' pixel registers (both streams)       638
AXI4-Lite slave read data                            32
configuration bus into partitions A0, A1, A2         88
others (frames_out, link pipe, one reset, one link)  13
===================================================  =========

The worst path starts at the gap splitter's schedule register, fans out through about
450 ps of buffers to the 80-bit pixel selection, then passes the adder of the shared middle
pixel before the packer's register::

    Startpoint: u_gap_split.step[0] (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_stream_pack0.next_pixel1[15] (rising edge-triggered flip-flop clocked by clk)
       449.1 v rebuffer8221/Y (BUFx6f_ASAP7_75t_L)
       973.0   data arrival time
       676.5   data required time
      -296.5   slack (VIOLATED)

The gap splitter is one unit of about 20,000 cells serving both streams, placed across the
channels, so its control registers drive long nets. The configuration bus runs from the
slave on the north edge to the lower row, about 300 to 400 um, inside the 400 ps that the
partition's budget leaves outside it. The fix is in the RTL: registered splitter outputs,
replicated schedule registers, more stages in the quotient units, and a pipeline stage of
the configuration bus near each partition row.

t2: the fixes
-------------

The RTL changes went in over seventeen placements, each judged from its worst paths and the
endpoint count by unit. The gap splitter's store became a shift queue with no read mux, its
program table is read a cycle early, and the register that starts each step is copied
eighteen times, one copy for each group of consumers. The quotient units take six stages with
prefix and carry-save adders, the middle sums are registered, and each stream gets a send
register, with credit flow control (six credits) into the packer. The configuration bus gets
a register stage for each floorplan row and then for each partition, and read data is masked
per partition and ORed by row. Link ports sit on the south or west edge within 50 um of their
partition's link pins, and the links of B0, B1 and B2 get more register stages.

Placement regions for the splitter and packers made global placement worse in every form
tried, and one did not legalize, so they were dropped. The placement density was then set by
five placements between 0.65 and 0.85; 0.78 gave the best result with the final RTL, and
results moved by 50 to 100 ps for small netlist changes, so the figure is not robust.

=====  =========  ===========  ================================================
run    WNS (ps)   TNS (ps)     change
=====  =========  ===========  ================================================
t1     -296.5     -150,590     first placement
t2     -12.5      -28.2        the fixes above, density 0.78
=====  =========  ===========  ================================================

The three endpoints left are the configuration selects ``u_axil_slave.cfg_sel[1]`` and
``[2]`` (-12.5 and -11.3 ps, the decode on ``axil_clk`` placed 389 um from its loads) and one
splitter issue register (-4.3 ps). The top grew from 37,545 to 54,885 cells (14,827
registers), within the 1.5 times the planned 50,000 that sign-off allows. The workload's
frame time went from 25,713 to 25,714 cycles, and the ten top bench runs pass.
