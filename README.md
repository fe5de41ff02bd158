# Gharial-MAS

Gharial-MAS is the module assembler of a photon-counting CT detector module. Eight readout
chips, two rows of four under one CdTe sensor, send their rows of Gray-coded counters over
32-bit AXI4-Stream links. The block corrects each pixel for charge sharing with a 3x3
recombination that reaches across the chip seams, splits the 2.5-pitch gap pixels into
virtual pixels, and sends the module's 521-pixel rows on two 128-bit AXI4-Stream outputs.
An AXI4-Lite slave loads the 180 coefficients of each chip and reads its error counters.

It is built in the ASAP7 kit for 1.35 GHz at the slow corner as eight identical hardened
partitions (`gharial_part`, one per chip) under an L-shaped top (`gharial_mas`), in a
1.45 GHz grade of the same block (release 1.1), in release 1.2, that grade with spare
cells and a change of function made on them in metal alone, and in release 1.3, the
1.35 GHz block built again for power at the workload.

![routed top: eight partitions in the L outline, M7 straps and wires](runs/img/gharial_mas_final.png)

## Status

Release 1.0 is rebuilt from the RTL that decides row 0 of every frame for the eight chips
together by the smallest of their frame-number steps, in one decision whatever its size, so
a chip that loses a whole frame is not joined with another exposure of the others, every
frame after a numbering step keeps the 25,714 cycles of any other, and every link opens at
the same port edge after the first `frame_sync` pulse (`runs/frame_alignment.rst`,
`runs/row0_step.rst`). From a fresh clone of commit b9b5334 with an empty `build/` and HOME,
one `make signoff` built both levels from their RTL to GDS (runs p16 and t15), ran the
stepping-B ECO on them (runs p17 and t16), gave SIGNOFF PASS at all four sign-off
configurations, passed the project's own checks on both steppings and ended `PASS signoff`
after 273 min. Both steppings of release 1.0 are signed off. Every figure below comes from
that run. `make handoff` then wrote the hand-off from the same build (routed DEF SHA-256
a8759354, 8143a771, 8334e6f2 and 1a2ffca6 for the partition and the top in steppings A and
B), with pin tables equal to `doc/pins/`. `tb/pending` lists release 1.3's
two misses. CI, which builds release 1.0's levels to routed layouts, proves the stepping-B
netlists equal to the RTL and runs the lock and design checks of releases 1.1 and 1.3's
configurations, passed on commit b9b5334 in 31 min 48 s from a fresh clone with an empty
HOME; its stepping-B layouts are byte for byte those of runs p17 and t16.

| target, stepping A | limit | `gharial_part` (p16) | `gharial_mas` (t15) |
|---|---|---|---|
| setup at SS, 1.35 GHz, 22 ps uncertainty | >= 0 | +9.1 ps, sign-off | +4.2 ps, sign-off; flat +7.5 ps, own check |
| hold at SS and FF, 5 ps uncertainty | >= 0 | +13.6 ps at FF, sign-off | +11.2 ps at FF, sign-off; flat +13.6 ps, own check |
| transition on data nets | 160 ps | 126.9 ps, sign-off | 140.2 ps, sign-off |
| transition on clock nets, every tree pin, SS | 60 ps | 51.1 ps, own check | 52.8 ps (flat), own check |
| skew within a partition, every clock sink | 60 ps | 48.0 ps own check at SS with the SRAM clock pins, 23.0 ps over the registers; 20.1 ps sign-off (registers) | |
| skew across the hierarchy, every clock sink | 120 ps | | 89.6 ps own check at SS; 79.4 ps sign-off (registers) |
| SLVT share of cells | 25% | 2.7% | 1.4% |
| hold buffers, share of cell area | 7% | 0.74% | 4.12% |
| static IR drop, each level's share | 1.5% | 0.54%, sign-off | 1.14%, sign-off |
| frame time, back-to-back frames | 26,000 cycles | | 25,714 (bench workload, and frame_step after every numbering step) |
| cells, synthesized (setting) | 1.5 x setting | 38,084 (72,000) | 55,286 (50,000) |
| die area, frozen outline | 12,995 / 190,767 um2 | 12,994.9 um2 | 190,766.6 um2 |
| router DRC, LVS, DRC deck | 0 | 0, pass, pass | 0, pass, pass |
| line and branch coverage | 90% | 99.7%, 98.1% | 99.7%, 98.5% |
| mutants, all and control | 85%, 70% | 96.7%, 85% | 100%, 90% |

| target, stepping B | limit | `gharial_part` (p17) | `gharial_mas` (t16) |
|---|---|---|---|
| setup at SS | >= 0 | +8.9 ps, sign-off | +9.5 ps, sign-off; flat +7.5 ps, own check |
| hold at SS and FF, 10 ps uncertainty | >= 0 | +10.3 ps at FF, sign-off | +13.8 ps at FF, sign-off; flat +10.4 ps, own check |
| transition on data nets | 110 ps | 97.7 ps, sign-off | 93.2 ps, sign-off |
| clock nets, skew, SLVT, IR drop | as stepping A | unchanged tree, 2.7% SLVT, 0.54% | unchanged tree, 1.4% SLVT, 1.14% |
| added and moved instances | 4% | 292 added, 77 moved (0.82%) | 2,687 added, 37 moved (3.32%) |
| hold buffers, share of cell area | 7% | 0.92% | 4.83% |
| RTL, clock tree, ports, pins, outline | unchanged | frozen check passes, netlist proved equal to the RTL | frozen check passes, netlist proved equal to the RTL |

Slack figures of paths through the SRAMs rest on their typical-only views and are
estimates. The flat figures are the project's own check of the top with its eight
partitions, timed with each gate input taken alone as sign-off does; with the router's
default joint-input model the flat top of release 1.0's earlier layout (run t6) read +7.5 ps
at SS (`runs/joint_inputs.rst`).

RTL freeze is declared at commit b071f9e. Since then the RTL changed three times in logic:
at 613bbae, after a bench run showed that a `ROW_TIMEOUT` write could withdraw a timeout
that the freeze had already acted on (`runs/lockstep_and_gaps.rst`), at 0b325a2, the
frame-alignment mend (`runs/frame_alignment.rst`), and at c5cb2d1 and fc8b7ef, which decide
row 0 by the smallest of the eight chips' frame steps at once, through the partition ports
`lock_row0_step_o` and `lock_step_i` (`runs/row0_step.rst`). The top also gained an
assertion that the eight partitions stay in lockstep. The outlines that the freeze fixes, which the partition's
floorplan takes as given:

| level | die | core | start utilization | final utilization |
|---|---|---|---|---|
| `gharial_part` | 112.968 x 115.032 um (12,994.9 um2) | 110.376 x 110.7 um (12,218.6 um2) | 62.0% | 66.6% (p16) |
| `gharial_mas` | 433.728 x 439.83 um, less the 133.056 x 135 um notch at the northeast | 431.568 x 437.67 um | | 61.3% of the core, partitions included (t15) |

## Release 1.0

Signed off: `gharial_part` and `gharial_mas` in steppings A and B, each with SIGNOFF PASS
from the sign-off command in the release run above, stepping B under its locked limits, and
the project's own checks (clock-net transition and skew, SLVT and hold-buffer share,
utilization, flat timing, scan shift through all 16 chains, four-state run) passing. The run
recorded its figures (`--record`), so the sign-off
command's record check was not applicable in it; `runs/signoff.csv` holds those figures, and
later runs are held to them.

The hand-off is built by `make handoff` after `make signoff`: one folder per stepping and
level under `build/handoff/` with the GDS, routed database and DEF, LEF, Liberty at SS, TT
and FF, the routed netlist with and without physical cells, SPEF, the SDC of each mode, the
scan chains, the pin table and a manifest of sizes, SHA-256 and the building commit.
`doc/integration.rst` says what each file is for, and `doc/pins/` holds the pin orders,
which sign-off compares with every rebuilt layout.

The rebuilt layouts keep release 1.0's outlines, macros and their places, power grids,
scan chains' ports and the top's pins: the top's pin table is unchanged, and the partition's
holds the 30 pins of `lock_row0_step_o` and `lock_step_i` on the south edge between 21.7 and
27.1 um, every other pin where it was. The layouts built before the mend, at commit d4a4b30 and
earlier, carry both faults that it removes (`doc/interface.rst`, section Releases).

Open points and known weaknesses, each with the run that measured it:

- The block's flat timing, where the port budgets count from the mean clock arrival over
  every register, keeps +7.5 ps of setup at SS (t15), at an end inside a partition. The top
  feeds the partitions' clock pins two levels higher in its tree, so that this mean does not
  lie later than over the top's own registers, and keeps 35 ps on its input paths after
  routing (`runs/row0_step.rst`); stepping B's ECO keeps hold padding within the flat room
  (`runs/stepping_b_flat.rst`). With the partitions capturing earlier, the top's own setup
  slack at SS is +4.2 ps (t15), on a seam register into B1.
- The stepping-B ECO's last slew repair, on the extracted routes, acts only on nets over
  110 ps and takes no margin, where the correlation with sign-off derives 6% and 13%
  (`runs/correlation.rst`). Sign-off's worst pins read 97.7 ps (p17) and 93.2 ps (t16).
- The top's stepping-B ECO changes 3.32% of the instances (t16) against the 4% limit,
  most of it hold buffers for the 14 ps margin that the correlation derived.
- The AXI4-Lite slave's five handshake registers take the raw resets through the port
  gating, which its bench requires. That crossing is listed in the top's sign-off
  configuration with its reason, so the sign-off command takes it as not verified. The
  shift-mode entry for both resets names the seven registers in no chain that they reach.
- The top's global routes overflow the router's derated gcell capacity, by 2,532 tracks in
  run t15 when its repairs begin, where the middle row and column channels cross (`runs/top_route.rst`). Release
  1.3's channel keep-out stopped at the placement's own check on this netlist
  (`runs/mended_rebuild.rst`). Detailed routing ends with 0 violations.
- Six surviving mutants are argued equivalent in `tb/README.rst` (four in the partition,
  two at the top), each for a reason the specification gives.
- The top's `row_timeout` run times its `ROW_TIMEOUT` writes by a cycle offset that was
  measured; a change of the pipeline's latency makes it fail with a message saying so.
- The top bench's twelve runs, one of them `frame_alignment` and `frame_step` joined, take
  38.2 s in the sign-off command's bench check at a load average of 3 and 50 s in CI's,
  against the 40 s that the command advises, which it notes as slowing its gate-level and
  mutant runs.
- The first frame of each chip is the exposure of its first packet after `frame_sync`, so
  the pulse must fall between the chips' exposures (`doc/integration.rst`); a chip that sends
  nothing, or only older frames, holds the module at row 0 until a reset, and a chip whose
  numbers jump back by 32,768 or more reads as a step forward and is given zeros for up to
  32,767 frames (design review, rows 43, 45 and 52).
- The project's own flat check times the layouts with the router's extraction, which reads
  about 10% more wire capacitance than sign-off's and no via resistance. With sign-off's
  parasitics the flat top of run t4 read +9.1 ps setup and +9.7 ps hold, against +4.2 and
  +10.1 ps.
- The top's LEF is obstructed over the L only, but its SIZE is the bounding box, so a chip
  placing the serializer in the notch must allow the overlap (`doc/integration.rst`).

## Release 1.1: the 1.45 GHz grade

Release 1.1 adds a speed grade of the same block at 1.4501 GHz (689.6 ps), built to stepping
B's rules from the start: 10 ps hold uncertainty and 110 ps on data nets, with every other
target as in stepping A. It keeps 1.0's RTL, outlines, pins and pin orders, macros and their
places, power grids and scan chains' ports and lengths, so its views replace 1.0's in a chip
(`doc/integration.rst`, section Speed grade 1.45 GHz). `make signoff-g145` builds it into
`build/g145` and runs the sign-off command on `gharial_part_g145` and `gharial_mas_g145` and
the project's own checks; `make handoff-g145` writes its hand-off. The plan derives its
budgets, clock and threshold plans under Speed grade 1.45 GHz, and `runs/g145_closure.rst`
records how it closed (runs g1 to g17).

Release 1.1 is signed off. From a fresh clone of commit 18a0d61, one `make signoff-g145`
rebuilt both levels of the grade from their RTL, byte for byte the layouts of runs g15 and
g17, gave SIGNOFF PASS for `gharial_part_g145` and `gharial_mas_g145` with the record
check passing, and the project's own checks passed; `make handoff-g145` wrote the grade's
hand-off (`runs/release_1_1.rst`). Every figure below comes from that run. In a fresh
clone of commit d4e0b59, `make signoff` still ended `PASS signoff` for release 1.0 with its
four routed DEFs equal to the release manifest's. CI passed on commit c066198 in 23 min
34 s from a fresh clone with an empty HOME.

Release 1.1 was built before the frame-alignment mend, and its layouts carry both faults
that the mend removes: a chip that loses a whole frame stays one frame off the others until
the next reset, and a packet whose header is taken just before the first `frame_sync` pulse
is used on links 4 to 6 only (`doc/interface.rst`, section Releases). Each chip takes its own
next frame there, so a frame after a numbering step takes as long as any other, as on release
1.0's present layouts. At the current commit `make signoff-g145` would build the grade from
the mended RTL; that build has not been run.
The skew rows of every clock sink were measured by the current clock check on the grade's
layouts as commit d4a4b30 rebuilds them, whose register skew equals the release's.

| target, 1.45 GHz grade | limit | `gharial_part_g145` (g15) | `gharial_mas_g145` (g17) |
|---|---|---|---|
| setup at SS, 689.6 ps, 22 ps uncertainty | >= 0 | +10.0 ps, sign-off | +4.9 ps, sign-off; flat +14.1 ps, own check |
| hold at SS and FF, 10 ps uncertainty | >= 0 | +11.6 ps at FF, sign-off | +11.6 ps at FF, sign-off; flat +11.6 ps, own check |
| transition on data nets | 110 ps | 97.7 ps, sign-off | 77.3 ps, sign-off |
| transition on clock nets, every tree pin, SS | 60 ps | 47.9 ps, own check | 47.9 ps (flat), own check |
| skew within a partition, every clock sink | 60 ps | 42.2 ps own check at SS with the SRAM clock pins, 23.0 ps over the registers; 18.0 ps sign-off (registers) | |
| skew across the hierarchy, every clock sink | 120 ps | | 71.9 ps own check at SS, 52.7 ps over the registers; 56.8 ps sign-off (registers) |
| SLVT share of cells | 25% | 9.6% | 5.0% |
| hold buffers, share of cell area | 7% | 1.24% | 3.80% |
| static IR drop, each level's share | 1.5% | 0.42%, sign-off | 1.22%, sign-off |
| frames a second at 1.45 GHz | 55,000 | | 56,390 (25,714 cycles, bench workload) |
| cells, synthesized (setting) | 1.5 x setting | 39,927 (72,000) | 55,592 (50,000) |
| outline and pins | 1.0's | 12,994.9 um2, pin table equal | 190,766.6 um2, pin table equal |
| router DRC, LVS, DRC deck | 0 | 0, pass, pass | 0, pass, pass |
| line and branch coverage | 90% | 99.4%, 97.7% | 99.7%, 98.5% |
| mutants, all and control | 85%, 70% | 96.7%, 85% | 100%, 90% |

Open points and known weaknesses of the grade:

- The top uses more than the partition's budget on three ports of the final layouts: the
  link inputs (327 ps against 307 ps), `link_tready` (438 against 307 ps) and
  `seam_first_o` (453 against 447 ps). The partition's side of those paths is shorter than
  its share and flat timing closes them, but the budgets do not bound them.
- The top's setup at sign-off is +4.9 ps (run g17), below the 15 ps margin that the top's
  flow aims to keep after routing. The swaps after routing stop at the hold buffers of the link
  pipelines' skid loops, where setup and hold leave about 30 ps between them.
- The top's global routes end 432 tracks over the router's derated capacity in the B1-B2
  channel (run g17), against 3 in run g9; the overflow follows the repair buffers placed in
  the channel's west end, and detailed routing ends with 0 violations.
- The top's clock tree depth moved by up to 86 ps between layouts that differed only in the
  partition's view or the top's margins (runs g9 and g14), and every input of the top pays
  about a tenth of it. The partitions are fed two levels higher to keep the flat timing's
  reference near the top's own.
- The block's scan chains hold 148 lockup latches against 1.0's 147, with the same flops
  per chain, since the chain order follows the grade's placement.
- The weaknesses listed for 1.0 that concern the RTL, the bench and the mutants hold for
  the grade as well.

## Release 1.2: spare cells and a metal-only change

Release 1.2 is built in two steps, as a block goes to tape-out. Its base is the 1.45 GHz
grade again, from the released RTL, with groups of eleven spare gates and a tie cell in
both levels' base layers (124 groups in each partition, 285 at the top). The change of
function then follows on the base's routed databases in metal alone: a count that meets a
clear restarts its counter at 1, for the seven error counters of each partition and
`STALL`, and `ID` reads 0x47A5_0002 (`doc/interface.rst`, section Releases). The RTL and
bench changes are patches in `eco/r12/` that make applies to a copy; `rtl/` and `tb/` stay
as released. The change uses 15 spare gates in the partition and 4 at the top, and
changes only the masks V1, M2, V2, M3, V3 and M4; M1, V4 and everything above, and every
cell and its place, are the base's. The plan's section on spare cells and metal-only
changes gives the method, and `runs/release_1_2.rst` records the runs (s1 to s5 for the
base, e1 and e2 for the change).

`make signoff-r12` builds the base into `build/r12`, signs it off as `gharial_part_g145-spares`
and `gharial_mas_g145-spares`, makes the change, signs it off as `gharial_part_g145-eco1`
and `gharial_mas_g145-eco1`, and runs the project's own checks on both, the spare check
and the equivalence proofs of the changed netlists to the patched RTL; `make handoff-r12`
writes the changed layouts' hand-off.

Every figure of the base comes from the work tree's runs s5, and every figure of the change
from runs e1 and e2 on them; a fresh clone of commit 371715d rebuilt the four routed DEFs
byte for byte, gave the same sign-off figures and ended `PASS signoff-r12`
(`runs/release_1_2.rst`).

| target, release 1.2 | limit | base, `gharial_part` (s5) | base, `gharial_mas` (s5) | change, `gharial_part` (e1) | change, `gharial_mas` (e2) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| setup at SS, 689.6 ps, 22 ps uncertainty | >= 0 | +9.7 ps | +19.6 ps; flat +12.6 ps, own check | +9.3 ps | +19.6 ps; flat +12.6 ps, own check |
| hold at SS and FF, 10 ps uncertainty | >= 0 | +11.1 ps at FF | +11.1 ps at FF; flat +8.9 ps | +11.1 ps at FF | +10.8 ps at FF; flat +8.8 ps |
| transition on data nets | 110 ps | 93.1 ps | 104.4 ps | 93.1 ps | 104.4 ps |
| transition on clock nets, every tree pin, SS | 60 ps | 47.6 ps, own check | 54.7 ps (flat), own check | 47.6 ps | 54.7 ps |
| skew within a partition, every clock sink | 60 ps | 43.1 ps own check at SS with the SRAM clock pins, 19.9 ps over the registers; 18.7 ps sign-off (registers) | | 43.1 ps, 19.9 ps; 18.7 ps | |
| skew across the hierarchy, every clock sink | 120 ps | | 74.0 ps own check at SS, 50.8 ps over the registers; 61.8 ps sign-off (registers) | | 74.0 ps, 50.8 ps; 61.8 ps |
| SLVT share of cells | 25% | 18.6% | 4.9% | 18.6% | 4.9% |
| hold buffers, share of cell area | 7% | 1.18% | 4.05% | 1.18% | 4.05% |
| static IR drop, each level's share | 1.5% | 0.42% | 1.22% | 0.42% | 1.22% |
| spare gates, share of cell area | 3% | 1,364, 1.62% | 3,135, 2.30% | 15 used | 4 used |
| largest distance, register to a free spare of each kind | 18 um, 27 um | 13.8 um | 18.0 um | 13.8 um | 18.0 um |
| cells added, removed, moved or resized | 0 | | | 0 | 0 |
| masks above M4, base layers, pins, outline, clock tree | unchanged | | | unchanged (frozen check) | unchanged (frozen check) |
| equivalence to the patched RTL | proved | | | proved | proved |
| router DRC, LVS, DRC deck | 0 | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| line and branch coverage | 90% | 99.4%, 97.7% | 99.7%, 98.5% | 99.4%, 97.7% | 99.7%, 98.5% |
| mutants, all and control | 85%, 70% | 96.7%, 85% | 100%, 90% | 96.7%, 85% | 100%, 90% |

The clock, cell, flat and four-state figures are the project's own checks (`make
checks-r12-base`, `make checks-r12-eco`); the spare figures are `make check-spares-r12`.
The changed partition's bench runs one more run, `part_counters`, and the top's one more,
`counters`, from the patch.

Release 1.2 is signed off at its four configurations. It was built before the
frame-alignment mend, and its layouts carry both faults that the mend removes, as 1.1's do
(`doc/interface.rst`, section Releases). As on 1.1's, a frame after a numbering step takes
as long as any other. The change's scripts and patches (`eco/r12/`,
`eco/r12.mk`, `flow/r12.mk`) stay in the tree for the release's layouts and run at commit
d4a4b30, where `make eco1-r12` built the base and the change again for the skew rows below;
CI no longer runs them. The skew rows
of every clock sink were measured by the current clock check on the base and the change as
commit d4a4b30 rebuilds them. Open points and caveats:

- From a fresh clone of commit 371715d, `make signoff-r12` ended `PASS signoff-r12` in
  287 min and `make handoff-r12` wrote the hand-off. It ran with `--record`, since the
  work tree's top figures were not yet recorded when it started, so its record check wrote
  rather than compared; its figures and routed DEFs equal the work tree's.
- At commit 073379b, releases 1.0 and 1.1 and both steps of 1.2 rebuild their routed DEFs
  byte for byte, 1.0's top equal to its hand-off manifest. Clones built by layout targets
  alone had given another 1.0 top, because on an empty `build/` the top was synthesized
  before the partition's views existed. Commit 073379b makes the partition's slow view a
  prerequisite of the top's synthesis (`runs/release_1_2.rst`, section Releases 1.0 and
  1.1). 1.1's `make signoff-g145` ended `PASS signoff-g145` with the figures of 1.1's
  record. 1.0's `make signoff`, run again from a fresh clone of 073379b with an empty
  `build/`, ended `PASS signoff`, with SIGNOFF PASS at its four configurations, the
  record check comparing, and the own checks passing.
  At 073379b the partition's two 1.2 configurations and the top's change passed again with
  their record check comparing. The top's base configuration was run again at 0d033c6 on
  the same DEFs, and passed with its record check comparing (SIGNOFF PASS
  `gharial_mas_g145-spares`: 31 passed; `runs/low_power.rst`, section Releases 1.0 to 1.2).
- The change's LEF files list the supply pins ahead of the signal pins, so they are not the
  same bytes as 1.1's, though they hold the same lines; the base's are the same bytes
  (`doc/integration.rst`, section Release 1.2).
- The top's patched bench bounds `STALL` after a clear in a freeze but cannot pin the
  cycle of a read, so the mutant in which `STALL`'s clear wins again survives it; the
  lockstep unit bench kills it.
- The top's spare groups follow area, not register count, so a wide change in the L would
  take groups up to 27 um away, and the base holds no spare flip-flop, so a change that
  needs new state needs new base layers (review rows 27 and 29).
- The changed registers lost 20 to 60 ps of setup slack; the least is +45.3 ps at
  `u_coef.counter[3][0]` (run e1).
- CI, which ran this release's patched copy while the release was current, passed from a
  fresh clone of 073379b with an empty HOME in 36 min, over its 30-minute aim, on 7 of the
  machine's 15 cores beside 1.0's `make signoff`.

## Release 1.3: the low-power build

Release 1.3 is the 1.35 GHz block built again from the released RTL to stepping B's rules
(10 ps hold uncertainty, 110 ps on data nets), for power at the workload. Synthesis puts
clock gates on registers that share an enable; each partition gate whose registers lie
apart gets a clock tree of its own, which idles with the gate; and the top keeps its
configuration bus out of the channel between B1 and B2, where 1.0's and 1.1's global routes
overflowed. It keeps 1.0's outlines, pins and pin orders, macros and their places, power
grids and scan chains' count and ports, and holds spare gates placed as in release 1.2's
base (`doc/integration.rst`, section Release 1.3). `make signoff-lp` builds it into
`build/lp`, runs the sign-off command on `gharial_part_lp` and `gharial_mas_lp` and the
project's own checks, the spare check and the notch check; `make handoff-lp` writes its
hand-off, and `make power-lp` breaks the power down by group and unit against stepping B's.
The plan's section Release 1.3: low-power build gives the method, and
`runs/low_power.rst` records the runs (lp1 to lp8 for the partition, lt1 to lt7 for the
top).

Release 1.3 was built before the frame-alignment mend, and its layouts carry both faults
that the mend removes: a chip that loses a whole frame stays one frame off the others until
the next reset, and a packet whose header is taken just before the first `frame_sync` pulse
is used on links 4 to 6 only (`doc/interface.rst`, section Releases). As on 1.1's, a frame
after a numbering step takes as long as any other. Its figures come from
its release run at commit d4a4b30: a fresh clone with an empty `build/` and HOME ran `make
signoff-lp SIGNOFF_CORES=6` as one command, which built both levels from their RTL (runs lp8
and lt7), ran the sign-off command on both with the record check comparing, the own checks,
the spare check and the notch check, and ended `PASS signoff-lp` after 116 min. Its top DEF
is the one that the hand-off's manifest lists (SHA-256 8d88584e...); `make handoff-lp` had
written the hand-off from the same layouts, with the views of 1.1's folders (GDS, database,
DEF, LEF with the `OVERLAP` footprint, Liberty and SPEF at SS, TT and FF, netlists, the SDC of
both modes, scan chains, pin table and manifest), and its pin tables are the same bytes as
1.0's. At the current commit `make signoff-lp` would build release 1.3 from the mended RTL,
with the partition's lockstep step buses; that build has not been run.

The skew rows were measured afterwards by the current clock check, which judges every clock
sink, on the reports of that run. Within the partition the SRAM clock pins, fed one tree level
early (190 ps at SS), and 58 registers clocked one buffer later as late inputs of the
partition's ports (up to 261 ps, the configuration bus's read data) spread 71.1 ps at SS, a
miss against 60 ps; over the registers alone the spread is 54.4 ps.
Release 1.3's settings keep those late clocks, and `make checks-lp` at the current commit
fails on this figure.

| target, release 1.3 | limit | `gharial_part_lp` (lp8) | `gharial_mas_lp` (lt7) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS |
| power at the workload, TT, 1.35 GHz | 54.0 mW, 476.7 mW | 53.952 mW (59.958 in p10) | 473.78 mW, 42.156 mW of its own (529.672 and 50.004 in t7) |
| setup at SS, 22 ps uncertainty | >= 0 | +4.6 ps | +18.0 ps; flat +7.0 ps, own check |
| hold at SS and FF, 10 ps uncertainty | >= 0 | +10.2 ps at FF | +6.7 ps at FF; flat +6.3 ps at FF |
| transition on data nets | 110 ps | 90.5 ps | 90.2 ps |
| transition on clock nets, every tree pin, SS | 60 ps | 50.1 ps, own check | 54.8 ps (flat), own check |
| skew within a partition, every clock sink | 60 ps | **71.1 ps, missed**, own check at SS with the SRAM clock pins; 54.4 ps over the registers; 46.8 ps sign-off (registers) | |
| skew across the hierarchy, every clock sink | 120 ps | | 82.5 ps own check at SS, 67.6 ps over the registers; 72.0 ps sign-off (registers) |
| SLVT share of cells | 25% | 2.3% | 1.2% |
| hold buffers, share of cell area | 7% | 2.26% | 6.38% |
| static IR drop, each level's share | 1.5% | 0.40% | 1.02% |
| frame time, back-to-back frames | 26,000 cycles | | 25,714 (bench workload) |
| flip-flops behind an inferred clock gate, share | | 3,426 of 8,210, 41.7% | 9,592 of 14,827, 64.7% |
| inferred gates' enable duty, mean by registers held | | 0.033 (200 of 220 gates under 0.1) | 0.394 (274 of 634 gates under 0.1) |
| global routes over the router's derated capacity | 0 | | 3 tracks before detailed routing, 14 after the router's repair of the detailed routes (1,505 in lt2) |
| spare gates, share of cell area | 3% | 1,287, 1.60%, largest distance 12.8 um (limit 18) | 3,014, 2.34%, largest distance 19.6 um (limit 27) |
| outline and pins | 1.0's | 12,994.9 um2, pin table equal | 190,766.6 um2, pin table equal |
| notch: a block of its size in the notch, and over the L | no overlap, overlap | | no overlap, overlap (`make check-notch-lp`) |
| router DRC, LVS, DRC deck | 0 | 0, pass, pass | 0, pass, pass |
| equivalence to the RTL, gate-level simulation | pass | pass, pass | pass, pass |
| line and branch coverage; mutants, all and control | 90%; 85%, 70% | 99.4%, 97.7%; 96.7%, 85% | 99.7%, 98.5%; 100%, 90% |

Open points and known weaknesses of release 1.3:

- The top's global routes do not end without overflow: 3 tracks over the router's derated
  capacity at the last global route before detailed routing, and 14 after the router's own
  repair of the detailed routes, one or two tracks on each of 13 gcell edges, in the
  B1-B2 channel's west end, the L by the notch and the margins. Holding the configuration bus out of the B1-B2 channel
  took the overflow from 1,505 tracks to 28, routing every net again after the repairs
  to 1 to 7, and more rounds or a placement that looks at congestion did not remove the
  last tracks (`runs/low_power.rst`). Detailed routing ends with 0 violations. The
  miss stands in `tb/pending`, with the skew miss above.
- The partition's power is 0.048 mW under its target; the two variants tried for margin
  drew more (runs lp6 and lp7).
- The top's hold buffers take 6.38% of its cell area against the 7% limit.


## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: hierarchy, pipeline, floorplan, clocks, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, packets, streams and registers, enough to verify from |
| [doc/partition.rst](doc/partition.rst) | the partition's own ports and their timing |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the review's failing cases and what covers them |
| [doc/scan.rst](doc/scan.rst) | scan chains at both levels |
| [doc/pins/](doc/pins) | the pin orders of both levels, written by the flow |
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
| `make unit` | the unit benches in the simulator |
| `make final-part abstract-part` | the routed partition, its GDS and its views |
| `make final-top` | the routed top and its GDS, with the partitions' GDS merged |
| `make pins` | copies the rebuilt pin tables over the committed ones in `doc/pins/` |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make early` | the sign-off command's early checks at both levels |
| `make checks` | the project's own checks on the routed levels |
| `make eco` | the stepping-B ECO on both routed levels, with its GDS and views |
| `make signoff` | both levels to GDS and through the stepping-B ECO, the sign-off command on each, then the own checks on both steppings |
| `make handoff` | the hand-off folders of both steppings and levels under `build/handoff`, from the signed-off layouts, each with its manifest |
| `make layout-g145` | both levels of the 1.45 GHz grade in `build/g145`, to GDS and views |
| `make signoff-g145` | the grade's layouts, the sign-off command on both levels, then the own checks on the grade |
| `make handoff-g145` | the grade's hand-off folders under `build/g145/handoff/g145` |
| `make port-usage` | what the top uses of each partition port's cycle, timed flat (also with `BUILD=build/g145 CHECK_MODE_PREFIX=g145_`) |
| `make layout-lp` | both levels of release 1.3, the low-power build, in `build/lp`, to GDS and views |
| `make signoff-lp` | release 1.3's layouts, the sign-off command on both levels, the own checks, the spare check and the notch check |
| `make handoff-lp` | release 1.3's hand-off folders under `build/lp/handoff/lp` |
| `make power-lp` | power by group and unit of stepping B's released layouts and of release 1.3, and their change, from the sign-off runs' per-instance tables |
| `make correlate` | the flow's slew and slack against sign-off's on the routed levels, outside CI and `make signoff` |
| `make ci` | what CI runs |

The test command is `bash .ci/run`.
