Project checks on the routed levels
===================================

The sign-off command leaves out flat timing across the hierarchy, skew across it, the
clock-net transition at every pin of the tree, the SLVT share, the hold-buffer area, the
partitions' utilization, the scan shift and the four-state run. ``make checks`` runs the
project's own scripts for these (``checks/``, ``flow/scan_shift_sim.py``). The figures below
come from the layouts of runs p7 and t4, with the SPEF that the flow's last stage extracted.

Results
-------

=====================  ==========================================================  ======
check                  figure                                                      result
=====================  ==========================================================  ======
clocks, partition      worst clock-pin slew 52.9 ps (SS), skew 47.1 ps             pass
clocks, top (flat)     worst clock-pin slew 52.9 ps (SS), skew across the          pass
                       hierarchy 81.5 ps (SS), 53.9 ps (FF)
cells, partition       SLVT 2.6% of cells, hold buffers 0.55% of cell area,        pass
                       utilization 66.3% (started at 62%)
cells, top             SLVT 1.3%, hold buffers 3.51%                               pass
flat timing, top       setup +4.2 ps (SS, func), hold +10.1 ps (FF, func)           pass
scan shift             16 chains at each level, 513 and 5,031 flops                pass
four-state run         control outputs known at once after each reset              pass
=====================  ==========================================================  ======

Limits are the specification's: 60 ps clock-net transition at SS, 60 ps skew within a
partition and 120 ps across the hierarchy, 25% SLVT and 7% hold buffers per level. Skew
with the SRAM clock pins counted reads 73.2 ps in the partition, because those pins are
clocked one tree level early on purpose; the figure in the table counts registers.

Flat timing is read with the router's timer, set to take each input of a gate on its own
as the sign-off command's timer does (``tools/timer.tcl``). With its default, which delays
a gate whose inputs switch together, the flat top read -4.7 ps at SS at four endpoints of
``u_seam.pending`` in the partitions (5 to 7 ps more on AND and XOR gates whose inputs come
from the same seam register). Sign-off's own timer does not model that effect. The
partition's flow has since given those endpoints room for it (``joint_inputs.rst``), and the
release record gives the flat figures of the rebuilt layouts.

Each check seen to fail
-----------------------

=====================  ================================================================
check                  bad input and what the check printed
=====================  ================================================================
clocks                 the partition of run p6: ``FAIL clocks gharial_part: transition
                       73.3 ps at clkbuf_macro_u_line.mem1.macro_clk/A``
cells                  the partition's DEF with every RVT cell renamed to its SLVT twin:
                       ``FAIL cells gharial_part: SLVT 77.2% of 44388 cells``
flat timing            the flat top timed with joint inputs: ``FAIL flat gharial_mas:
                       setup -4.7 ps (ss func)``
scan shift             the routed partition with one SI pin moved to a net of another
                       chain: chain 5 ``FAIL, first wrong bit at shift 513``
four-state run         ``clk_rst`` with the phase register left without its reset:
                       ``ERROR cycle 24: div_phase is unknown 16 cycles after its reset
                       ended``
=====================  ================================================================
