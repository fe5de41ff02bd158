Partition size and lane count
=============================

Run p1, the first synthesis of ``gharial_part`` at full size, at the slow corner with
the RVT, LVT and SLVT libraries. LANES was given on the synthesis command line, with the
RTL unchanged.

=====  ==  ======  =========  =====  =====  ==========  ===========
LANES  P   cells   registers  SLVT   area   est. slack  lanes built
=====  ==  ======  =========  =====  =====  ==========  ===========
15     3   38,904  8,169      6.6%   6,954  +4 ps       15
16     3   38,904  8,169      6.6%   6,954  +4 ps       15
12     4   37,791  n/a        n/a    n/a    n/a         12
=====  ==  ======  =========  =====  =====  ==========  ===========

The netlists at 15 and 16 lanes are identical. At P = 3 the 45 products fill exactly 15
lanes, and the lanes take their products in order, so a sixteenth lane would receive none
and is not built. Both counts lie 8% over the estimate of 36,000 cells, and no lane count
with P = 3 comes nearer. LANES is therefore 15, one pixel every three cycles.

The lanes (about 19,500 cells) and the coefficient registers (about 10,700) make up most of
the partition. The coefficient store is 2,880 flip-flops because the specification asks for
register-held coefficients.
