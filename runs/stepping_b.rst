Stepping B by ECO
=================

Runs p8 and t5 applied the stepping-B rules (hold uncertainty 10 ps, 110 ps on data nets)
by the ECO of ``eco/stepping_b.tcl`` to the routed stepping-A databases of runs p7 and t4,
the partition first. Each level's stepping-B netlist proves equal to the frozen RTL
(``make equiv-b0-part``, ``make equiv-b0-top``), and the sign-off command, with the
configurations ``signoff/gharial_part_b0.toml`` and ``signoff/gharial_mas_b0.toml``, passed
both levels in full (``build/signoff/gharial_part_b0``, ``build/signoff/gharial_mas_b0``,
recorded in ``runs/signoff.csv``)::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS gharial_part-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gharial_mas-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Starting point
--------------

Timed by the stepping-B rules, the stepping-A layouts already met hold: the partition by
+5.1 ps and the top by +7.4 ps at FF, since the stepping-A flow repaired hold to a 10 ps
margin. Slew was over 110 ps on 50 partition nets and 15 top nets by the flow's report,
mostly hold buffers and long repair chains. The sign-off command found 805 more at the
partition's scan-enable pins (126.5 ps), a tree that case analysis hides from the flow's
repairs and that the stepping-A flow kept from them; the first ECO left those, and its
sign-off failed on them. The ECO now frees the scan-enable and test-mode trees and repairs
them with their case analysis lifted.

The top's first ECO aimed at 99 ps and came out with setup -14.2 ps at SS after routing,
because slew buffers placed on estimated wires landed on detours; a repair on the extracted
routes after detailed routing mended that. Its sign-off then failed on two nets at 110.5 and
110.3 ps, so the top aims at 88 ps.

Changes
-------

====================================  ==============  ==============
figure                                gharial_part    gharial_mas
====================================  ==============  ==============
cells at the start                    44,392          77,258
added                                 265             1,164
resized                               354             883
moved                                 91              16
registers and macros moved            0               0
added and moved, share (limit 4%)     0.80%           1.53%
hold-buffer area                      45.0 um2        389.5 um2
hold buffers, share of cell area      0.66%           3.50%
====================================  ==============  ==============

The counts come from the ECO's own report (``reports/changes.txt``), and the sign-off
command's frozen check counts the same at both levels, with no cell removed. Its bound on
added and moved cells read 0.80% and 1.50% of the placed cells, fill and taps included.
Hold buffers are counted by the project's cell check on the whole level.

Results
-------

==========================  ==============  ==============  ======================
figure                      p8 (partition)  t5 (top)        limit
==========================  ==============  ==============  ======================
setup slack, SS             +7.8 ps         +10.6 ps        0
hold slack, FF, 10 ps       +6.7 ps         +7.4 ps         0
data-net slew               met             met             110 ps
flat setup, SS (own)                        +4.2 ps         0
flat hold, FF (own)                         +7.2 ps         0
clock-pin slew, SS (own)    52.9 ps         52.9 ps         60 ps
skew (sign-off)             42.4 ps         71.7 ps         60 ps, 120 ps
skew across the hierarchy                   81.5 ps         120 ps
static IR drop              0.40%           1.15%           1.5% (each level's share)
router violations, DRC      0, 0            0, 0            0
line and branch coverage    99.4%, 97.7%    99.7%, 98.5%    90%
==========================  ==============  ==============  ======================

The project's own checks passed on both stepping-B layouts (``make checks-b0``), timed by
the stepping-B constraints; the clock tree is the stepping-A tree, so its figures are
unchanged.
