Runs
====

Each row is one run of the flow on the full-size design. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 22 ps setup uncertainty; before the clock tree
they use ideal clocks and wire estimates from placement. Hold, overflow and DRC are given
once the stage that measures them has run. The records beside this file give the cause and
fix of each run that decided something.

=====  ============  ===========  =========  ==========  ========  ========  ===  ==========  ===============================
run    level         stage        WNS (ps)   TNS (ps)    hold      overflow  DRC  area (um2)  record
=====  ============  ===========  =========  ==========  ========  ========  ===  ==========  ===============================
p1     gharial_part  synthesis    +4 (est.)  n/a         n/a       n/a       n/a  6,954       ``part_lanes.rst``
p2     gharial_part  placement    -84.0      -1,257.5    n/a       n/a       n/a  7,942       ``part_place.rst``
p3     gharial_part  placement    -48.7      -6,060.3    n/a       n/a       n/a  7,942       ``part_place.rst``
p4     gharial_part  placement    -49.7      -184.3      n/a       n/a       n/a  7,888       ``part_place.rst``
p5     gharial_part  placement    0.0        0.0         n/a       n/a       n/a  7,888       ``part_place.rst``
p6     gharial_part  sign-off     +4.0       0.0         +3.3      none      0    8,088       ``part_route.rst``
p7     gharial_part  sign-off     +7.6       0.0         +9.7      none      0    8,047       ``part_signoff.rst``
t1     gharial_mas   placement    -296.5     -150,589.9  n/a       n/a       n/a  112,064     ``top_place.rst``
t2     gharial_mas   placement    -12.5      -28.2       n/a       n/a       n/a  n/a         ``top_place.rst``
t3     gharial_mas   sign-off     +1.4       0.0         +13.9     none      0    115,273     ``top_route.rst``
t4     gharial_mas   sign-off     +11.3      0.0         +12.4     none      0    115,009     ``top_signoff.rst``
p8     gharial_part  B0 sign-off  +7.8       0.0         +6.7      none      0    8,066       ``stepping_b.rst``
t5     gharial_mas   B0 sign-off  +10.6      0.0         +7.4      none      0    115,085     ``stepping_b.rst``
r1     gharial_part  sign-off     +7.6       0.0         +9.7      n/a       0    8,047       ``release_1_0.rst``
r2     gharial_part  sign-off     +8.6       0.0         +12.0     n/a       0    8,083       ``release_1_0.rst``
r3     gharial_part  sign-off     +4.7       0.0         +14.9     n/a       0    8,082       ``release_1_0.rst``
r4     gharial_part  sign-off     +8.2       0.0         +14.8     15        0    8,105       ``release_1_0.rst``
p9     gharial_part  sign-off     +8.2       0.0         +14.8     15        0    8,105       ``release_1_0.rst``
t6     gharial_mas   sign-off     +16.9      0.0         +9.8      3,548     0    114,979     ``release_1_0.rst``
p10    gharial_part  B0 sign-off  +7.0       0.0         +11.9     n/a       0    8,120       ``release_1_0.rst``
t7     gharial_mas   B0 sign-off  +14.4      0.0         +16.8     n/a       0    115,157     ``release_1_0.rst``
m1     both          own checks   +3.0       0.0         +10.3     3,250     0    n/a         ``mended_rebuild.rst``
m2     both          own checks   +0.4       0.0         +12.9     1,769     0    n/a         ``mended_rebuild.rst``
m3     both          own checks   +7.2       0.0         +11.5     1,683     0    n/a         ``mended_rebuild.rst``
p11    gharial_part  sign-off     +8.8       0.0         +13.9     n/a       0    8,084       ``mended_rebuild.rst``
t8     gharial_mas   sign-off     +19.4      0.0         +10.7     1,683     0    115,041     ``mended_rebuild.rst``
p12    gharial_part  B0 sign-off  +8.3       0.0         +8.9      n/a       0    8,106       ``mended_rebuild.rst``
t9     gharial_mas   B0 sign-off  +11.1      0.0         +10.9     n/a       0    115,222     ``mended_rebuild.rst``
f1     gharial_mas   B0 ECO       met        0.0         +15.9     n/a       n/a  n/a         ``stepping_b_flat.rst``
f2     gharial_mas   own checks   +6.1       0.0         +10.1     n/a       n/a  n/a         ``stepping_b_flat.rst``
t10    gharial_mas   B0 sign-off  +19.2      0.0         +10.9     n/a       0    115,217     ``stepping_b_flat.rst``
p13    gharial_part  routing      met        0.0         +13.6     n/a       0    n/a         ``row0_step.rst``
t11    gharial_mas   routing      -114.6     -621.2      +17.6     n/a       0    n/a         ``row0_step.rst``
t12    gharial_mas   own checks   -2.0       n/a         +13.6     n/a       n/a  n/a         ``row0_step.rst``
p14    gharial_part  B0 ECO       met        0.0         +10.3     n/a       0    n/a         ``row0_step.rst``
t13    gharial_mas   own checks   -2.7       n/a         +10.3     n/a       n/a  n/a         ``row0_step.rst``
p15    gharial_part  sign-off     +8.7       0.0         +13.6     n/a       0    8,078       ``row0_step.rst``
t14    gharial_mas   own checks   -8.9       n/a         +5.7      n/a       n/a  n/a         ``row0_step.rst``
p16    gharial_part  sign-off     +9.1       0.0         +13.6     n/a       0    8,086       ``row0_step.rst``
t15    gharial_mas   sign-off     +4.2       0.0         +11.2     2,532     0    115,289     ``row0_step.rst``
p17    gharial_part  B0 sign-off  +8.9       0.0         +10.3     n/a       0    8,106       ``row0_step.rst``
t16    gharial_mas   B0 sign-off  +9.5       0.0         +13.8     n/a       0    115,455     ``row0_step.rst``
g1     gharial_part  routing      -7.6       n/a         +11.7     n/a       n/a  8,575       ``g145_closure.rst``
g2     gharial_part  routing      0.0        0.0         +11.6     n/a       n/a  n/a         ``g145_closure.rst``
g3     gharial_part  sign-off     +7.8       0.0         +11.3     n/a       0    8,543       ``g145_closure.rst``
g4     gharial_mas   clock tree   -3.9       -3.9        +5.6      n/a       n/a  115,703     ``g145_closure.rst``
g5     gharial_mas   routing      +13.8      0.0         +16.4     7,779     n/a  n/a         ``g145_closure.rst``
g6     gharial_mas   routing      +16.2      0.0         +14.3     920       0    n/a         ``g145_closure.rst``
g7     gharial_mas   routing      +10.3      0.0         +15.9     3         0    115,912     ``g145_closure.rst``
g8     gharial_mas   routing      +16.0      0.0         +15.0     7         0    115,878     ``g145_closure.rst``
g9     gharial_mas   sign-off     +19.9      0.0         +12.9     3         0    115,912     ``g145_closure.rst``
g10    gharial_part  routing      +8.0       0.0         +11.6     n/a       0    8,549       ``g145_closure.rst``
g11    gharial_mas   routing      +14.8      0.0         +13.1     748       0    116,000     ``g145_closure.rst``
g12    gharial_mas   routing      +14.5      0.0         +9.4      266       0    n/a         ``g145_closure.rst``
g13    gharial_part  sign-off     +9.9       0.0         +11.1     n/a       0    n/a         ``g145_closure.rst``
g14    gharial_mas   routing      +11.6      0.0         +7.0      317       0    115,922     ``g145_closure.rst``
g15    gharial_part  sign-off     +10.0      0.0         +11.6     n/a       0    8,642       ``release_1_1.rst``
g16    gharial_mas   routing      +11.1      0.0         +10.4     391       0    n/a         ``g145_closure.rst``
g17    gharial_mas   sign-off     +4.9       0.0         +11.6     432       0    116,037     ``release_1_1.rst``
s1     gharial_mas   own checks   n/a        n/a         n/a       n/a       0    n/a         ``release_1_2.rst``
s2     gharial_mas   own checks   +12.6      0.0         +8.9      4         0    116,300     ``release_1_2.rst``
s3     gharial_mas   own checks   +8.3       0.0         +10.0     n/a       0    n/a         ``release_1_2.rst``
s4     gharial_mas   own checks   -18.0      n/a         -4.9      n/a       0    n/a         ``release_1_2.rst``
s5     gharial_part  sign-off     +9.7       0.0         +11.1     1         0    8,682       ``release_1_2.rst``
s5     gharial_mas   sign-off     +19.6      0.0         +11.1     4         0    116,300     ``release_1_2.rst``
e1a    gharial_part  ECO          n/a        n/a         n/a       n/a       0    8,682       ``release_1_2.rst``
e1b    gharial_part  ECO          n/a        n/a         n/a       n/a       0    8,682       ``release_1_2.rst``
e1     gharial_part  sign-off     +9.3       0.0         +11.1     n/a       0    8,682       ``release_1_2.rst``
e2     gharial_mas   sign-off     +19.6      0.0         +10.8     n/a       0    116,300     ``release_1_2.rst``
lp5    gharial_part  routing      met        0.0         +10.9     n/a       0    n/a         ``low_power.rst``
lp6    gharial_part  routing      -1.6       n/a         n/a       n/a       0    n/a         ``low_power.rst``
lp7    gharial_part  routing      -0.9       n/a         +11.4     n/a       0    n/a         ``low_power.rst``
lp8    gharial_part  sign-off     +4.6       0.0         +10.2     n/a       0    8,392       ``low_power.rst``
lt2    gharial_mas   routing      n/a        n/a         n/a       1,505     0    n/a         ``low_power.rst``
lt3    gharial_mas   routing      n/a        n/a         n/a       28        0    n/a         ``low_power.rst``
lt4    gharial_mas   routing      met        0.0         +14.3     1         0    115,808     ``low_power.rst``
lt5    gharial_mas   own checks   n/a        n/a         n/a       2         0    n/a         ``low_power.rst``
lt6    gharial_mas   routing      met        0.0         +15.0     7         0    116,092     ``low_power.rst``
lt7    gharial_mas   own checks   +7.0       0.0         +6.3      3         0    115,624     ``low_power.rst``
=====  ============  ===========  =========  ==========  ========  ========  ===  ==========  ===============================

Area is the placed cell and macro area from the router's report; at the top it includes the
eight partitions. Hold in the B0 rows is taken with the stepping-B uncertainty of 10 ps.
Overflow is in gcell-edge tracks after the last global route; from run r4 on it is the
router's report at its last incremental global route, against its derated capacity, and
detailed routing then ended with 0 violations. ``checks.rst`` holds the
project's own checks on runs p7 and t4, ``bench_survivors.rst`` the benches' changes
against the surviving mutants and the sign-off checks run again after them,
``make_signoff.rst`` the full sign-off from a clean checkout, ``handoff.rst`` run h1,
which wrote the hand-off folders of both steppings, and ``lockstep_and_gaps.rst`` the
lockstep assertion, the timing of ``lock_row0_ready_o`` and the fault of a ``ROW_TIMEOUT``
write during a wait, with its fix, rule and checks. ``correlation.rst`` compares the flow's
slew and slack with sign-off's on the layouts of runs p7, t4, p8 and t5 and derives the repair
margins.
Runs g1 to g17 build the 1.45 GHz grade (``g145_closure.rst``), at 689.6 ps with 22 ps setup
and 10 ps hold uncertainty; a routing row gives the router's figures on its extraction, and
run g13's sign-off failed on scan-enable slew. ``release_1_1.rst`` records release 1.1.
Runs lp1 to lp8 build release 1.3's partition and lt1 to lt7 its top
(``low_power.rst``); "met" stands where the router's report gives no negative slack and no
figure, lp8's row is its sign-off, lt7's the project's flat check, and lt5's own checks
failed on skew and hold buffers. Runs s1 to s5 build release 1.2's base with spare cells and e1a to e2 make its
metal-only change (``release_1_2.rst``); an own-checks row gives the flat figures of the
top with its partitions, at 689.6 ps and 10 ps hold uncertainty, and runs e1a and e1b
failed on data-net slew.
``joint_inputs.rst`` reads the seam parity paths under the router's joint-input timing and
gives them room in the partition's flow. ``release_1_0.rst`` records release 1.0, built and
signed off from a clean clone (runs p9, t6, p10 and t7), and the runs r1 to r4 from clean
clones that led to it. ``mended_rebuild.rst`` records release 1.0 rebuilt from the mended RTL: the trial layouts m1
to m3 (slack from the flow's last report, the partition's setup and the top's hold, overflow
when the top's repairs begin) and the release run (runs p11, t8, p12 and t9). ``frame_alignment.rst`` gives the top bench's run of lost frames,
frame-number steps and headers taken around the first ``frame_sync`` pulse, which the RTL
fails before its mend and passes after it.
``stepping_b_flat.rst`` records the stepping-B ECO of the top that keeps the block's flat
timing: f1 and f2 are trial ECOs on run t8's top (f1's row is the router's report, f1 went
over the 4% limit; f2's row is the project's flat check), and t10 is the top's stepping-B
sign-off in the release run that followed, with runs p11, t8 and p12 built again byte for byte.
``row0_step.rst`` records the RTL that decides row 0 by the smallest frame step at once and
its layouts: p13, t11 and t12 are trial layouts (the router's last report, and for t12 the
project's flat check), p14 and t13 their stepping-B ECOs, p15 the partition of a release run
that failed sign-off on slew, t14 the top of the next, which failed the flat check, and p16
to t16 the release run that followed.
