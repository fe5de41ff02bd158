Top clock tree, routing and first full sign-off
===============================================

Run t3 took ``gharial_mas`` through its clock tree, routing, fill and GDS with the routed
partition's views, and ran the sign-off command in full on it.

Floorplan
---------

With the notch flush against the partitions' grid, the top's logic (about 10,000 um2 once
placed) had only the 11.7 um channels and the margins, which the buses between partitions
also need. The notch now stands 40 um back from the grid and the east and north margins are
60 um, which opens an L of about 11,000 um2 along the notch's inner edges for the gap splitter
and the packers, beside their stream pins and the clock pin. The notch still takes 133 of
434 um each way. The die grows from 385 x 392 um to 434 x 440 um less the notch, and
channels between facing partitions are held to 25% density in global placement. The
committed floorplan before this change could not route: 7% of the die was over capacity,
up to 349%, with 1,336 nets crossing the middle column through four 11.7 um passages. Placement with ideal clocks gave
-116.4 ps (TNS -188 ps); the repairs after the tree closed it.

Routed figures
--------------

==============================  ===============  ===============
figure                          SS               FF
==============================  ===============  ===============
setup WNS                       0.0 ps           0.0 ps
hold worst slack                +41.4 ps         +14.6 ps
clock slew, worst tree pin      38.5 ps          24.0 ps
top register latency            510 to 565 ps    332 to 368 ps
router violations               0
==============================  ===============  ===============

These come from the flow's own extraction (``reports/final_ss.rpt``, ``final_ff.rpt``).
Wire length is 699,147 um, 56,904 um of it on M7.

Global routing ended with no overflow of the real tracks. About 5,000 gcell edges, and
warnings of about 6,400 tracks during the incremental reroutes, are over the capacity as
derated by 25% for the router, mostly east-west where the row channel between rows 1 and 2
meets the column channel east of the middle (around x = 146 to 160 um, y = 254 to 260 um).
Detailed routing ended with no violation. That crossing is the place to relieve first.

Sign-off
--------

Three full runs of the sign-off command were made on this layout, each about 47 minutes.
The last ended SIGNOFF FAIL with 25 checks passed: setup +1.4 ps at SS, hold +13.9 ps at FF
in functional mode and +3.6 ps in shift mode, skew 60.5 ps, latency 518 ps, clock slew at
TT 27.5 ps, routing, DRC and LVS clean, equivalence and the RTL check passed. It left these
items, each listed in ``signoff/pending``:

- gatesim: every random-start run stops at time 0 on a partition RTL assertion that reads
  random state before the top's reset pipeline has reset the partition; the all-ones runs
  and the RTL bench pass.
- crossings: ``rst_n`` reaches the first stage of the link pipes, through their port gating,
  besides its synchronizer.
- ir: 2.29% on VDD and 2.19% on VSS against the top's 1.5% share, at the centre node of each
  partition, where each partition's 61 mW enters its abstract; the top's own cells drop at
  most 0.33%. This is the analysis that the second review's case 5 asked for: the partition's
  power is counted, and the top's grid is not yet sized for it.
- levels: the partition's last full run says FAIL on its record check alone, which has been
  recorded since.
- record: no row for the top yet.

Not run on this layout: flat timing and skew across the hierarchy, the scan shift
simulation, and the equivalence step of CI (a trial equivalence run on the top's placed netlist ended
with no answer after its 2,327 s budget).
