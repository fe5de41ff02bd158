Scan
====

Both levels have full scan with 16 chains on ``scan_en``, ``test_mode``, ``scan_in[15:0]``
and ``scan_out[15:0]``. The RTL declares the ports but leaves the chains out, and the
layout flow puts them in. In shift mode ``scan_en`` and ``test_mode`` are high, every clock
gate is held open, and ``clk`` runs at 100 MHz.

Scan flops
----------

Right after the netlist is read, before the partition's outline is sized from its cell
area, every flip-flop is replaced by the scan flop of the same drive and threshold flavor
(``DFFHQNx1`` to ``DFFHQNx3`` become ``SDFHx1`` to ``SDFHx3``). The scan flop keeps the
instance name, the nets and the inverted output, so equivalence and sign-off pair it with
the RTL register as before.

These sequential cells stay out of the chains. The flow prints them, and the chain file
lists them.

===============================  =============================================================
cell                             reason
===============================  =============================================================
synchronizer stages but the      A scan path out of a first stage would give the synchronizer
last                             a second load. They are found from the asynchronous inputs
                                 (``rst_n`` and ``rst_axil_n`` at the top, none in the
                                 partition), and no chain can end on one.
clock gates                      held open by ``test_mode``
flops without a scan twin        ``DFFHQx4``, ``DFFLQx4`` and the set/reset flop, which
                                 synthesis does not use
===============================  =============================================================

Chains of the partition
-----------------------

The chains are stitched by location after the first global placement. The scan flops are
cut into 16 strips at right angles to the edge that holds the scan pins (the south edge in
R0), one strip a chain, and the strips are given to the chains in the order of their pins
along that edge. A chain runs away from the edge along one half of its strip and back along
the other, so it starts near its ``scan_in`` pin and ends near its ``scan_out`` pin. Chain
lengths differ by one flop at most.

Every partition chain ends in a lockup latch that drives ``scan_out``. It is clocked by the
last flop's clock, so ``scan_out`` changes half a cycle after the partition's own edge and
the top can take it on any tree.

Chains of the top
-----------------

Top chain i passes chain i of every partition, in a ring through the eight cells of the
floorplan, so that a chain that leaves the top's ``scan_in`` pins returns next to them. The
top's scan pins therefore stand on the west edge by A2.

=====  =========  =====
order  partition  cell
=====  =========  =====
1      A2         (0,0)
2      A1         (0,1)
3      A0         (0,2)
4      B0         (1,2)
5      B1         (1,1)
6      B2         (2,1)
7      B3         (2,0)
8      A3         (1,0)
=====  =========  =====

The ring has nine hops: from ``scan_in`` to A2, between each two partitions in the order
above, and from A3 to ``scan_out``. Each of the top's own flops joins the hop whose line
passes nearest to it, so the link registers, seam registers and packers are taken on the
way. The flops of one hop are cut into 16 lanes across its direction, in the order of the
chains' pins, and ordered along it. A flop goes to the lane of the chain that is shortest so
far, counting the partitions' chains, so top chains also differ by one flop at most.

Lockup latches
--------------

A lockup latch (``DLLx1``, open while its clock is low) is placed after the last flop of
one clock tree where the next stage is clocked by another:

=========================================  ===============================================
place                                      reason
=========================================  ===============================================
before a flop of another clock domain      ``axil_clk`` and ``clk`` at the top
before a partition's ``scan_in``           the partition's tree is built apart from the
                                           top's
before ``scan_out``, at both levels        the next stage is on another tree or outside
=========================================  ===============================================

The latch takes the clock net of the flop before it, so its data changes half a cycle after
that flop's edge, and any skew under half the shift period (5 ns) between the two trees is
safe. The ``axil_clk`` flops of a lane are kept together where the first of them comes up,
which costs at most two latches a lane. Gate branches of one clock get no latch. The tree balances
them to the partition's 60 ps skew, and hold repair covers shift paths between them as it
covers the functional paths.

A latch delays the data by half a cycle in functional mode too, so a hop through one has
370 ps less than a full period there. This affects ``scan_out`` of both levels and the
hops into the partitions' ``scan_in``. These paths carry data only in shift mode.

Chain file
----------

Stitching writes ``build/LEVEL/scan_chains.txt``, which the shift simulation reads. Names
are the flat instance names of the netlist.

==============================================  ================================================
line                                            meaning
==============================================  ================================================
``design NAME``                                 the level
``chains N``                                    the number of chains
``chain I scan_in[I] scan_out[I] flops N``      start of chain I, with the number of the
                                                level's own scan flops in it
``flop NAME CELL INVERTS``                      a scan flop, INVERTS is 1 where its output is QN
``lockup NAME CELL 0``                          a lockup latch
``block NAME DESIGN I``                         chain I of a hardened partition
``end``                                         end of the chain
``unscanned NAME CELL``                         a sequential cell in no chain
==============================================  ================================================

Shift simulation
----------------

``flow/scan_shift_sim.py`` runs the routed netlist with the kit's cell models and the
project's SRAM models in the simulator, with ``scan_en`` and ``test_mode`` high and every
other input low. Each chain gets its own random pattern, as many bits as the longest chain
plus 64, at 100 MHz. Before each rising edge every ``scan_out`` must show the bit that
entered its ``scan_in`` as many edges earlier as the chain has flops, counting the
partitions' chains at the top, inverted once for each inverting flop. The check starts after
that many edges, so the unknown start state plays no part. A chain passes when every checked
bit is right, and the run passes when every chain does. A failing chain is reported with the
chain and delay whose pattern its output does follow, which shows where it is broken.
``make check-scan-part`` and ``make check-scan-top`` run it on the routed netlists, the
top's with the partition's netlist and chain file for each of its eight copies.
