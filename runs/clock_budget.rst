=====================================================
Clock budget: stage figures by trial and run
=====================================================

The specification (section Clock distribution) gives the clock insertion
budget by stage. This record keeps the measured stage figures that the
budget was set from and checked against, as the specification gave them up
to run 17. Each column is ``tools/clock_stages.tcl`` on the path to the
latest register at the clock tree stage (placement estimates, before timing
repair); the trials and runs are described in ``run12_clock_distribution.rst``
(trial 8), ``run14_release_build.rst`` (run 14, trial 11) and
``run17_gate_split.rst``.

=====================================  ======  =======  ======  ========
Stage (slow corner, 5% late derate)    Budget  Trial 8  Run 14  Trial 11
=====================================  ======  =======  ======  ========
port driving cell, 69 um of wire       55      54.7     78.4    54.7
trunk head (core gate in run 14)       30      31.6     26.3    31.6
H-tree root (core gate in trial 11)    45      44.9     45.8    51.5
level 1, quadrants of 154 x 103 um     43      42.9     43.1    45.0
level 2, 16 regions of 77 x 51 um      40      37.1     40.3    40.4
cluster buffer, up to 8 taps           40      35.5     39.6    39.6
tap buffer, up to 12 gates             40      47.7     67.6    67.6
clock gate and wire to its registers   40      32 - 45  46.3    46.3
total (ps)                             333     326-339  387.4   376.7
=====================================  ======  =======  ======  ========

Each figure is the delay of the stage's cell and of the wire into it, in
ps, on the path to the latest register, at the clock tree stage (placement
estimates, before timing repair; ``tools/clock_stages.tcl``): trial 8
without the core gate; run 14 with the core gate at the trunk's head; trial
11, on run 14's placement, with the core gate as the H-tree's root (records
in ``runs/``). The budget leaves 17 ps to routing. In run 14 the port's net
carried the core gate's 5.9 fF clock pin and the ungated tree's buffer
besides its 69 um of wire; with a ``BUFx16f`` head buffer alone on it, the
port stage is back within its budget and the core gate, as the root, costs
6 ps more than a root buffer. The tap stage still misses its budget: 28.6 ps
of its 67.6 ps is the wire from the cluster buffer to a tap 78 um away. Two
other placements of the cluster buffers (three quarters of the way to their
group, and groups of at most 48 loads) moved the latest register to 383.6
and 378.6 ps (trials 12 and 13). Routing takes about 20 ps off the latest
sink (run 12: 380.0 ps at the clock tree stage, 358.0 ps routed and
extracted).

In run 10 the latest register's arrival at the clock tree stage (placement
estimates, 450 to 500 ps bin) equalled its routed, extracted arrival
(488.7 ps), and the mean moved from about 370 to 380.0 ps; the budget leaves
10 ps to routing, a figure that rests on that one run's tree.

Run 17 (trial 11's structure with gates split above 17.8 fF) measured on
its detailed route's extracted parasitics, path to the latest register
(353.4 ps; 352.7 ps on the final database): port and head buffer 75.4 ps, core gate
50.7, H-tree level 1 37.4, level 2 39.2, cluster buffer 42.4, tap buffer
65.4 (32.0 ps of it the wire from the cluster buffer), clock gate 37.1 and
the wire to the register 5.8 ps (``run17_gate_split.rst``, section
Detailed route, ECO and final stages).
