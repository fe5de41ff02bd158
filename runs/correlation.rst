Correlation of the flow's timing with sign-off
==============================================

The repair margins of the flow were set from failures: the top's stepping-B slew aim of
88 ps after sign-off read two nets 0.5 ps over 110 ps at a 99 ps aim, and the top's setup
margin of 15 ps after sign-off read long buffered nets up to 12 ps slower than the router.
This record measures the difference on the four signed-off layouts and derives each margin
from it. The derivation and its verdicts are in the plan (*Budgets*, *Repair margins*).

Method
------

``make correlate`` times each routed layout twice. The router reads the database with the
flow's constraints and timer settings and times it as the flow's repairs do: on its own
extraction of the routes (``extract_for_timing``, as after detailed routing in the flow and
the ECO), on its global-route estimate (as at the repair on global routes), and on its
placement estimate. Nets that case analysis holds constant, the scan-enable and test-mode
trees, have no slew in that view, so they are read a second time with those cases lifted,
as the stepping-B ECO repairs them. The open timer then reads sign-off's own layout, Liberty
copies, parasitics (``parasitics/SS.spef``) and effective constraints
(``timing/func/SS/effective.sdc``) and gives the slew at every pin. Per-endpoint slack on
sign-off's side is its own table (``timing/func/SS/sta.tsv`` for setup, ``FF`` for hold).
Slew is compared pin by pin at SS, setup at SS and hold at FF, all in the functional mode.
An endpoint is binned by the longest net on the router's worst path to it::

    make correlate CORRELATE_PART_A=build/signoff/part_s3 CORRELATE_TOP_A=build/signoff/top_s3

=========  ==================================  ===================================
stepping   partition                           top
=========  ==================================  ===================================
A          ``gharial_part/final.odb``, p7      ``gharial_mas/final.odb``, t4
           (``signoff/part_s3``)               (``signoff/top_s3``)
B          ``gharial_part/b0/final.odb``, p8   ``gharial_mas/b0/final.odb``, t5
           (``signoff/gharial_part_b0``)       (``signoff/gharial_mas_b0``)
=========  ==================================  ===================================

Each sign-off run's ``layout/final.def`` is byte for byte the DEF that the flow wrote
beside the database compared (``cmp`` on all four), so both sides time one layout. The
reading of sign-off's files gives exactly the figures of its own reports at all four
layouts:

======  ===========================================  ============  ==========  ==========
layout  worst slew pin, sign-off report              this reading  setup, SS   hold, SS
======  ===========================================  ============  ==========  ==========
p7      ``hold9350/Y``, 128.841 ps                   128.841 ps    +7.551 ps   +30.770 ps
t4      ``owned_rdata[125]$_DFF_P_/SE``, 130.150 ps  130.150 ps    +11.342 ps  +29.031 ps
p8      ``seam_last_o[27]``, 99.400 ps               99.400 ps     +7.803 ps   +26.463 ps
t5      ``load_slew15022/A``, 107.469 ps             107.469 ps    +10.624 ps  +24.030 ps
======  ===========================================  ============  ==========  ==========

The setup and hold figures are the worst slacks of sign-off's table and of this reading.
Every endpoint of sign-off's tables was found in the router's (9,160 setup and 17,386 hold
endpoints in the partition, 17,218 and 32,180 at the top).

Results
-------

Each cell gives the median and the worst difference, sign-off minus the router's extraction,
in ps. For slew the worst is the largest, for slack the most negative.

Slew on data nets at SS, by the routed length of the net:

============  ===============  ===============  ===============  ===============
length (um)   partition A      top A            partition B      top B
============  ===============  ===============  ===============  ===============
<20           -0.9, +3.5       -1.1, +5.4       -0.9, +4.2       -1.1, +5.0
20-50         -1.9, +4.5       -1.7, +10.4      -1.9, +4.5       -1.7, +10.4
50-100        -1.9, +5.9       -0.7, +14.9      -1.9, +5.9       -0.6, +14.9
100-200       -2.4, +1.2       +0.5, +2.2       -2.3, +1.2       +0.5, +2.1
all           -1.2, +5.9       -1.2, +14.9      -1.2, +5.9       -1.2, +14.9
============  ===============  ===============  ===============  ===============

Setup slack at SS, by the longest net on the path:

============  ===============  ===============  ===============  ===============
length (um)   partition A      top A            partition B      top B
============  ===============  ===============  ===============  ===============
<20           +4.2, -2.0       +3.6, -7.6       +4.2, -0.8       +3.7, -7.7
20-50         +4.2, -4.1       +6.6, -8.1       +4.5, -3.2       +6.7, -8.1
50-100        +2.7, -2.5       +5.0, -22.7      +3.7, -1.1       +5.0, -22.6
100-200       -1.1, -1.5       +4.9, -11.0      -0.0, -0.4       +4.8, -11.1
all           +3.9, -4.1       +5.4, -22.7      +4.2, -3.2       +5.4, -22.6
============  ===============  ===============  ===============  ===============

Hold slack at FF, by the longest net on the path:

============  ===============  ===============  ===============  ===============
length (um)   partition A      top A            partition B      top B
============  ===============  ===============  ===============  ===============
<20           -0.5, -4.0       -0.4, -9.5       -0.5, -4.0       -0.4, -9.5
20-50         -0.7, -3.3       -0.6, -15.4      -0.7, -3.4       -0.7, -15.2
50-100        +1.3, -2.3       -1.0, -17.5      +1.3, -2.3       -0.9, -16.9
100-200       -0.3, -0.7       +1.5, -1.1       -0.4, -0.8       +1.6, -1.1
all           -0.5, -4.0       -0.4, -17.5      -0.5, -4.0       -0.4, -16.9
============  ===============  ===============  ===============  ===============

No net is longer than 200 um at either level. Near the limit (a sign-off slew of at least
70% of the limit, or a router slack under 50 ps) the worst differences are, by view:

==================================  ============  ============  ============  ============
figure, view                        partition A   top A         partition B   top B
==================================  ============  ============  ============  ============
slew, data nets, extraction         +1.7 (22)     +6.3 (5)      +3.8          +11.5
slew, data nets, global route       +23.8         +27.3         +21.7         +33.0
slew, data nets, placement          +32.1         +48.5         +36.5         +42.2
slew, held nets, extraction         -1.3          +1.5          -0.2          +4.3
slew, held nets, global route       +1.0          +21.0         +3.3          +8.2
slew, held nets, placement          +49.0         +119.4        +57.8         +96.4
setup, extraction                   -4.1          -12.4         -3.2          -12.5
setup, global route                 -19.0         -5.6          -3.6          -6.2
hold at FF, extraction              -3.3          -11.2         -3.4          -11.3
hold at FF, global route            -9.9          -17.3         -8.4          -22.9
hold at SS, extraction              -6.1          -2.4          -4.9          -3.3
==================================  ============  ============  ============  ============

Stepping A has few pins near its 160 ps limit (22 in the partition and 5 at the top, the
count in brackets). The medians show that sign-off reads slightly faster slews and more
setup slack than the router's extraction, and slightly less hold slack. The worst cases
are few: at the top (run t4), 12 endpoints read more than 10 ps less setup slack in sign-
off, all on paths 23 ps or more from the limit (the lockstep's stall and fill registers,
the configuration bus, the gap splitter's pixel store), and 54 read more than 10 ps less
hold slack, 41 ps or more from the limit (mostly the vertical seam registers). Within 20
ps of the limit the worst differences are -1.5 and -2.8 ps for setup and -3.4 and -3.1 ps
for hold at FF, partition and top. In the partition, hold at SS differs more than at FF.
The placement estimate reads the long scan-enable nets far too fast, by up to 119 ps, and
the global-route estimate differs most on nets of 20 to 100 um.

The two nets at 110.5 and 110.3 ps that set the top's 88 ps aim were ``u_gate_frozen.icg/SE``
and ``load_slew28743/Y``, both on the scan-enable tree (the first top sign-off of stepping B,
``build/top_b0_s1.log``), which only the ECO's first repair sees, with the cases lifted::

    fail slew/func/SS: 2 pins over; worst u_gate_frozen.icg/SE 0.1105 ns (at most 0.11),
      load_slew28743/Y 0.1103 ns (at most 0.11)

At 88 ps the worst pin of run t5 is again on that tree (``load_slew15022/A``, 107.5 ps),
where the router's extraction with the cases lifted reads 115.6 ps.

Outcome
-------

====================  =====  ======  =========  ==========
margin                level  in use  derived    verdict
====================  =====  ======  =========  ==========
``slew_margin``       part   30%     17%        kept
``slew_margin``       top    30%     19%        kept
``eco_slew_margin``   part   10%     6%, 22%    kept
``eco_slew_margin``   top    20%     13%, 32%   kept
``threshold_margin``  part   3 ps    7 ps       raised
``threshold_margin``  top    15 ps   15 ps      kept
``eco_setup_margin``  part   0       6 ps       raised
``eco_setup_margin``  top    0       15 ps      raised
``hold_margin``       part   10 ps   9 ps       kept
``hold_margin``       top    10 ps   14 ps      raised
``eco_hold_margin``   part   3 ps    7 ps       raised
``eco_hold_margin``   top    3 ps    14 ps      raised
====================  =====  ======  =========  ==========

The two figures of ``eco_slew_margin`` are for the router's extraction and for its
global-route estimate; the ECO's slew repair covers the first. Each margin found too small
was then raised to its derived value in the flow's and the ECO's settings, and both levels
and steppings were rebuilt and signed off with them (the release record gives the figures).

Not measured
------------

The comparison is made on the final layouts, after fill and the last reroute, not on the
layouts that each repair saw, and the estimates are those of the final placement. The
router's repair on the detailed routes prices most nets by a quicker extraction than the
one used here, which it gives as about 2% off. The ECO's estimate for the nets it changes
is taken to be the global-route estimate, since it repairs within an incremental global
route, and the router does not report which estimate it uses. The scan-shift mode, the TT
corner and the clock nets were not compared. The full tables, with hold at SS and the
estimates by length, are written to ``build/correlation``.
