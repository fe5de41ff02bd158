# Gharial-MAS

Gharial-MAS is the module assembler of a photon-counting CT detector module. Eight readout
chips, two rows of four under one CdTe sensor, send their rows of Gray-coded counters over
32-bit AXI4-Stream links. The block corrects each pixel for charge sharing with a 3x3
recombination that reaches across the chip seams, splits the 2.5-pitch gap pixels into
virtual pixels, and sends the module's 521-pixel rows on two 128-bit AXI4-Stream outputs.
An AXI4-Lite slave loads the 180 coefficients of each chip and reads its error counters.

It is built in the ASAP7 kit for 1.35 GHz at the slow corner as eight identical hardened
partitions (`gharial_part`, one per chip) under an L-shaped top (`gharial_mas`).

![routed top: eight partitions in the L outline, M7 straps and wires](runs/img/gharial_mas_final.png)

## Status

Figures come from the runs recorded in `runs/` on commit b9476b6, the layouts that this
commit's `make` rebuilds. Neither level is signed off: the sign-off command's verdict is SIGNOFF PASS
only when every check passes, and the open items below stand in `signoff/pending`.

| target | limit | `gharial_part` | `gharial_mas` |
|---|---|---|---|
| setup at SS, 1.35 GHz, 22 ps uncertainty | >= 0 | +4.0 ps, routed, sign-off | +1.4 ps, routed, sign-off |
| hold at SS and FF, 5 ps uncertainty | >= 0 | +3.3 ps at FF, sign-off | +13.9 ps at FF (shift +3.6), sign-off |
| transition on data nets | 160 ps | met, sign-off | not yet measured |
| transition on clock nets, every tree pin, SS | 60 ps | **73.3 ps** at 7 pins, own check | 38.5 ps, flow report |
| skew within a partition | 60 ps | 39.7 ps sign-off, 44.1 ps own check at SS | |
| skew across the hierarchy | 120 ps | | not yet measured |
| SLVT share of cells | 25% | 2.6% | 0.5% at synthesis |
| hold buffers, share of cell area | 7% | 0.94% | 2.9% |
| static IR drop, each level's share | 1.5% | 0.56%, sign-off | **2.29%**, sign-off |
| frame time, back-to-back frames | 26,000 cycles | | 25,714 (bench workload) |
| cells, synthesized (planned) | 1.5 x plan | 38,000 (72,000) | 54,885 (50,000) |
| router DRC, LVS, DRC deck | 0 | 0, pass, pass | 0, pass, pass |
| line and branch coverage | 90% | 99.4%, 97.7% | pass |
| mutants, all and control | 85%, 70% | 86.7%, 70% | pass |
| stepping B (hold 10 ps, 110 ps transition, ECO) | | not started | not started |


Closed:

- The specification, reference model, full-size RTL of both levels and benches written
  from the specification. Ten top runs and seven partition runs pass against the model,
  mutants and coverage pass at both levels, and the workload takes 25,714 cycles a frame.
- LANES is 15, from the recorded cell counts (`runs/part_lanes.rst`).
- The partition is routed and passed every check of the sign-off command in full, the
  record aside, which now has its row (`runs/part_route.rst`).
- Both levels are routed in CI on their designed floorplans, and both meet the floorplan
  and scan targets of `flow/check_floorplan.py`. The top placed at -12.5 ps before its
  notch was set back (`runs/top_place.rst`).

Open:

- The partition's clock-net transition at the slow corner, 73.3 ps against 60 ps on one
  tree net (`signoff/pending`).
- The top is routed with no router violation and no negative slack by the flow's
  extraction, but its first full sign-off left five items open (`runs/top_route.rst`):
  gate-level simulation from a random start, the reset crossing into the link pipes, static
  IR drop of 2.29% against 1.5%, the levels check and the record. Its 25 other checks
  passed, with setup +1.4 ps and hold +13.9 ps (+3.6 ps in shift mode).
- Flat timing across the hierarchy, skew across the hierarchy and the scan shift
  simulation on the routed levels have not run.
- The top's equivalence proof in CI treats RTL x as either value, because the gap splitter
  reads its schedule table past its end, and leaves crossings to sign-off
  (`tools/README.rst`).
- Stepping B has not started.

RTL freeze has not been declared.

## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: hierarchy, pipeline, floorplan, clocks, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, packets, streams and registers, enough to verify from |
| [doc/partition.rst](doc/partition.rst) | the partition's own ports and their timing |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the review's failing cases and what covers them |
| [doc/scan.rst](doc/scan.rst) | scan chains at both levels |
| [tb/README.rst](tb/README.rst) | the test plan |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which runs each step |

## Building

The project needs the installed synthesis, layout, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst)), the sign-off command `signoff`, OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result.

| command | result |
|---|---|
| `make cases` | the bench cases, from the reference model |
| `make bench` | every bench run of both levels in the simulator |
| `make final-part abstract-part` | the routed partition, its GDS and its views |
| `make place-top` | the placed top |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make early` | the sign-off command's early checks at both levels |
| `make ci` | what CI runs |

The test command is `bash .ci/run`.
