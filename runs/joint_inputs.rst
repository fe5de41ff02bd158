Seam parity paths under joint-input timing
==========================================

The project's flat check times the top with its eight partitions in the router's timer,
set to take each input of a gate on its own, as the sign-off command's timer does. With
the router's default, which delays a gate whose inputs switch together, the flat top of
runs p7 and t4 read -4.65 ps at SS at ``u_seam.pending[0]`` in partitions a0, a3, b0 and
b3, and +0.12 ps at ``pending[2]`` there. This record reads those paths and gives them room
in the partition's flow.

The paths
---------

The worst path starts at ``u_seam.first_in[38]``, one of the 64 registers that take the
first seam word, and runs through five ``XOR2xp5`` gates of the parity tree, an ``AND3x1``
and the error count's adder into ``pending[0]``. Timed with the router's timer at SS
(``checks/load.tcl`` with ``checks/timing.tcl``'s derates, one session a model):

=====================================  ==============  ==============  ==============
cells on the path (arrival, ps)        partition       flat, a1        flat, a0
=====================================  ==============  ==============  ==============
each input alone: slack                +31.3           +31.3           +31.4
joint inputs: slack                    +31.3           +31.3           -4.6
joint inputs: five XOR2xp5 and AND3    +0              +0              +29.5
=====================================  ==============  ==============  ==============

Each XOR gate reads 4 to 6 ps slower and the AND3 7 ps, 36 ps over the path, but only in
the four partitions whose unused seam side the top ties low (``seam_first_i`` of a0 and a3,
for example, comes from tie cells, and the ``strap_first_seam_i`` strap is 0 there). In
partition a1, whose seam inputs come from the top's seam registers, and in the partition
timed alone, the same path reads the same with either model. The registers behind the
penalty take a constant at every edge, so after their first edge they cannot switch, and
the parity error that they feed is masked by the strap. The penalty falls on a path that
never switches.

The timing model
----------------

The block is closed to the sign-off command's timer, which takes each input of a gate on
its own with the kit's NLDM tables, characterized that way; the project's own flat check
uses the same setting (``tools/timer.tcl``). The plan states this under its timing
budgets. Because the router's default model reads the tied partitions differently, the
partition's flow now also gives these endpoints room for it.

Fix
---

The partition's routed repair takes the endpoints ``u_seam.pending*`` to 45 ps of setup
slack in the partition alone: the 36 ps read above, the 3 ps that every endpoint gets,
and 6 ps by which a block's paths can read worse at the top than alone. It swaps
threshold twins from the end of each path backwards, with hold through each cell kept at
10 ps (``flow/route.tcl``, settings ``joint_input_endpoints`` and ``joint_input_margin`` of
the partition). Seven cells changed; placement and wires did not.

Figures at SS, from the partition's route stage rerun on the clock-tree database of run
p7 and timed flat with the top of run t4:

==========================================  ==============  ==============
figure                                      before          after
==========================================  ==============  ==============
partition alone, ``pending[0]``             +21.7 ps        +45.4 ps
partition alone, ``pending[2]``             +26.5 ps        +51.5 ps
flat, joint inputs, ``pending[0]`` a0       -4.65 ps        +18.87 ps
flat, joint inputs, worst endpoint, SS      -4.65 ps        +4.22 ps
flat, each input alone, worst endpoint, SS  +4.22 ps        +4.22 ps
flat, hold at FF                            +10.1 ps (1)    +10.08 ps (2)
router violations after detailed route      0               0
==========================================  ==============  ==============

With the change the flat top's worst endpoint under either model is
``u_lanes.lane_g[14].part[2][13]`` in a partition, at +4.22 ps. (1) Each input alone,
``checks.rst``; not read with joint inputs. (2) The same with either model. The full rebuild and sign-off
of both levels with this change are in the release record. On the release's layouts (runs
p9 and t6, after the row-timeout fix and the raised margins) the flat top reads +7.5 ps at
SS with joint inputs and +8.0 ps with each input alone, and the ``u_seam.pending``
endpoints +50.2 ps at worst with joint inputs.
