Hand-off of both steppings
==========================

Run h1 wrote ``build/handoff`` with ``make handoff`` from the build that runs p7, t4, p8 and
t5 signed off. It took 3 min 12 s. Every DEF, GDS and partition view that it copied has the
SHA-256 that the sign-off run of its level and stepping lists among its inputs
(``build/signoff/part_s3``, ``top_s3``, ``gharial_part_b0`` and ``gharial_mas_b0``), and
each folder's manifest says so file by file. The stepping-A reports were named to make by
``HANDOFF_SIGNOFF_PART`` and ``HANDOFF_SIGNOFF_TOP``, because runs p7 and t4 wrote them
under those names.

The checkout was newer than the build, so make saw every layout as out of date. The run
therefore named each file that the sign-off targets had built as old (``make -o FILE`` for
the final databases, GDS, pictures, reports, chain files, pin tables and the partition's and
stepping B's views), and ``make -n`` listed only the hand-off rules and the top's three
stepping-A views. Those views were written again by the flow's own rule, because the old
ones predated run t4. Their LEF put ``axil_araddr[10]`` at x = 170.604 um, where the routed
DEF has 164.460 um. The new LEF is byte for byte the one of stepping B.

Checks
------

The SPEF of each folder was compared with the sign-off command's SPEF of the same layout.
Apart from the header lines, all four are the same file, and the three corners' files of
a folder differ only in their date line. A first try with the router's own extraction gave
52.5 pF of wire capacitance on the stepping-A partition against sign-off's 47.7 pF, and
ignored the via resistances, so the SPEF comes from OpenROAD (``tools/README.rst``).

The top's GDS holds eight instances of the cell ``gharial_part``, which has the partition's
layout (112.968 x 115.032 um). The netlists were counted by cell:

================  ==========  ==========  ==========  ==========
count             part, A0    part, B0    top, A0     top, B0
================  ==========  ==========  ==========  ==========
timing netlist    44,392      44,657      77,258      78,422
LVS netlist       86,588      86,934      306,101     307,617
fill (LVS)        20,928      21,065      37,202      37,851
decap (LVS)       19,581      19,525      177,797     177,500
tap (LVS)         1,687       1,687       13,844      13,844
================  ==========  ==========  ==========  ==========

The timing netlists have no fill, decap or tap cell, and the LVS netlists connect VDD and VSS
on every cell. The Liberty views differ by corner as they should. One arc of each, in ps:

========================================  =====  =====  =====
arc                                       SS     TT     FF
========================================  =====  =====  =====
part A0, ``clk`` to ``lock_stall_o``      304.7  218.7  170.3
part A0, hold of ``cfg_re_i``             90.0   73.2   65.0
part B0, hold of ``cfg_re_i``             87.5   71.6   62.9
top A0, ``clk`` to ``axil_arready``       605.8  463.2  386.2
top A0, hold of ``axil_arvalid``          359.1  301.3  273.3
========================================  =====  =====  =====

Each view names its own corner's voltage and temperature (0.63 V and 100 C, 0.70 V and
25 C, 0.77 V and 0 C). Both modes' SDC files of the stepping-B partition were read without
error against its timing netlist and SPEF in OpenROAD.

In the stepping-B folders the LEF, the chain file and the pin table are the same bytes as
stepping A's. Every other file differs.

Not run: LVS or a flat timing run on the hand-off files themselves, and any check in the
chip's context. The manifests give the commit that wrote the folders. The flow records no
commit in the build, so for a copied file they give its source and its time instead.
