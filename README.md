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

Both levels are signed off in both steppings. The sign-off command gave SIGNOFF PASS on the
partition and then on the top with its eight partitions, first for stepping A (runs p7 and
t4, `runs/part_signoff.rst`, `runs/top_signoff.rst`) and then for stepping B, the ECO on
those routed databases (runs p8 and t5, `runs/stepping_b.rst`). The project's own checks
pass on all four layouts (`runs/checks.rst`, `runs/stepping_b.rst`). The benches were then
strengthened against the surviving mutants, and the sign-off command's bench, mutant,
coverage and gate-level checks passed again on every level (`runs/bench_survivors.rst`).
The top's RTL now asserts that the eight partitions stay in lockstep, the partition bench
checks the timing of `lock_row0_ready_o`, and the bench, mutant and coverage checks passed
again (`runs/lockstep_and_gaps.rst`).
`make signoff` from a clean checkout of 57c2a40 rebuilt stepping A and passed
(`runs/make_signoff.rst`). `signoff/pending` is empty. The figures come from those runs, on
the layouts that this commit's `make` rebuilds.

| target, stepping A | limit | `gharial_part` | `gharial_mas` |
|---|---|---|---|
| setup at SS, 1.35 GHz, 22 ps uncertainty | >= 0 | +7.6 ps, sign-off | +11.3 ps, sign-off; flat +4.2 ps, own check |
| hold at SS and FF, 5 ps uncertainty | >= 0 | +9.7 ps at FF, sign-off | +12.4 ps at FF, sign-off; flat +10.1 ps, own check |
| transition on data nets | 160 ps | met, sign-off | met, sign-off |
| transition on clock nets, every tree pin, SS | 60 ps | 52.9 ps, own check | 52.9 ps (flat), own check |
| skew within a partition | 60 ps | 42.4 ps sign-off, 47.1 ps own check at SS | |
| skew across the hierarchy | 120 ps | | 81.5 ps at SS, own check |
| SLVT share of cells | 25% | 2.6% | 1.3% |
| hold buffers, share of cell area | 7% | 0.55% | 3.5% |
| static IR drop, each level's share | 1.5% | 0.40%, sign-off | 1.15%, sign-off |
| frame time, back-to-back frames | 26,000 cycles | | 25,714 (bench workload) |
| cells, synthesized (setting) | 1.5 x setting | 38,350 (72,000) | 54,702 (50,000) |
| router DRC, LVS, DRC deck | 0 | 0, pass, pass | 0, pass, pass |
| line and branch coverage | 90% | 99.4%, 97.7% | 99.7%, 98.5% |
| mutants, all and control | 85%, 70% | 96.7%, 85% | 100%, 90% |

| target, stepping B | limit | `gharial_part` | `gharial_mas` |
|---|---|---|---|
| setup at SS | >= 0 | +7.8 ps, sign-off | +10.6 ps, sign-off; flat +4.2 ps, own check |
| hold at SS and FF, 10 ps uncertainty | >= 0 | +6.7 ps at FF, sign-off | +7.4 ps at FF, sign-off; flat +7.2 ps, own check |
| transition on data nets | 110 ps | met, sign-off | met, sign-off |
| clock nets, skew, SLVT, IR drop | as stepping A | unchanged tree, 2.5% SLVT, 0.40% | unchanged tree, 1.3% SLVT, 1.15% |
| added and moved instances | 4% | 265 added, 91 moved (0.80%) | 1,164 added, 16 moved (1.50%) |
| hold buffers, share of cell area | 7% | 0.66% (45 um2) | 3.50% (390 um2) |
| RTL, clock tree, ports, pins, outline | unchanged | frozen check passes, netlist proved equal to the RTL | frozen check passes, netlist proved equal to the RTL |

Slack figures of paths through the SRAMs rest on their typical-only views and are
estimates.

RTL freeze is declared at commit b071f9e. Later RTL changes need a reason from a report, a
review or a failing test. The outlines that the freeze fixes:

| level | die | core | start utilization | final utilization |
|---|---|---|---|---|
| `gharial_part` | 112.968 x 115.032 um (12,994.9 um2) | 110.376 x 110.7 um (12,218.6 um2) | 62% | 66.3% |
| `gharial_mas` | 433.728 x 439.83 um, less the 133 x 135 um notch at the northeast | 431.568 x 437.67 um | | 61.1% of the core, partitions included |

Known weaknesses:

- With the router's default timer, which delays a gate whose inputs switch together, the
  flat top reads -4.7 ps at SS at four seam endpoints inside the partitions; the sign-off
  command's timer does not model that effect (`runs/checks.rst`).
- The top's global route is over the router's derated capacity on about 5,000 gcell edges
  where the middle row and column channels cross, with no overflow of the real tracks.
- Top placement slack moves by tens of ps with small netlist changes.
- A partition waiting with a late packet drops its stall request in two of every four
  cycles so that the pop can act. This relies on all partitions staying in lockstep, which
  the top's RTL asserts in every bench run.
- A `ROW_TIMEOUT` write just after a row timeout could withdraw it and break the lockstep,
  which was fixed at 613bbae (`runs/lockstep_and_gaps.rst`).
- Of the 16 mutants that survived the first sign-off runs, ten now fail a bench run and
  six are argued equivalent in `tb/README.rst`. One of those, the timer's `decided` stuck
  at 0, differs only through the `ROW_TIMEOUT` write above.
- The AXI4-Lite slave's five handshake registers take the raw resets through the port
  gating, which its bench requires. That crossing is listed in the top's sign-off
  configuration with its reason, so the sign-off command prints it as not verified.
- The top's stepping-B ECO aims its slew repair at 88 ps, a margin chosen after sign-off
  read two nets 0.5 ps over 110 ps at a 99 ps aim. The measured correlation with sign-off
  (`runs/correlation.rst`) shows that margin covering the router's extraction but not its
  estimate of the nets that the ECO changes, and the partition's setup margin after
  routing, the top's hold margin and the stepping-B setup and hold margins smaller than
  the differences near the limit call for. No setting has been changed, so both steppings
  stand as signed off.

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
| `make final-top` | the routed top and its GDS, with the partitions' GDS merged |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make early` | the sign-off command's early checks at both levels |
| `make checks` | the project's own checks on the routed levels |
| `make eco` | the stepping-B ECO on both routed levels, with its GDS and views |
| `make signoff` | both levels to GDS and through the stepping-B ECO, the sign-off command on each, then the own checks on both steppings |
| `make handoff` | the hand-off folders of both steppings and levels under `build/handoff`, from the signed-off layouts, each with its manifest |
| `make correlate` | the flow's slew and slack against sign-off's on the routed levels, outside CI and `make signoff` |
| `make ci` | what CI runs |

The test command is `bash .ci/run`.
