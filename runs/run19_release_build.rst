======================================================================
Run 19: release build; trial 20 and run 20: clock nets on M6 and M7
======================================================================

Run 19
======

Run 19 builds commit d03f871 (run 18's flow; the V1.S.2 pending row removed
in commit 9d7e33f, and a run record since) from a fresh clone with an empty
build folder, in one command, ``make -k -j4 signoff THREADS=12
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record``, started at 15:26 UTC.

It ended at 18:22 UTC (2 hours 56 minutes, 23 minutes more than run 18,
since run 20 and trial 20 ran beside it). Stage ends: synthesis 15:30,
floorplan 15:30, power grid 15:31, placement 15:35, scan 15:36, clock tree
15:45, global route 16:06, detailed route 16:35 (20 min 31 s of routing,
21.0 GB at its peak), ECO 17:09, V1 repair 17:26, final 17:29, views 17:33,
view checks 17:36; the sign-off run then took 2,748 s on 10 threads.

Every figure of the flow's stages equals run 18's: 4,401 hold buffers at
the clock tree stage and 487 at global route, setup +5.8 ps at global
route, 0 router violations after detailed route, 73 buffers in the ECO
stage, 2 V1 pairs under 23 nm before the V1 repair and none after it,
setup +5.7 ps and hold +3.2 ps at the final stage.

* ``signoff run signoff/orb.toml --record`` (in ``make signoff``):
  ``SIGNOFF PASS orb: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record``. Passed: lock, placement, size, structure, grid,
  design, bench, coverage, equiv, crossings, parasitics, electrical, lvs,
  corners, slack, exceptions, clocks, constrained, sdc, macros, power,
  gatesim, routing, ir, drc, mutants, rtl, goals. ``runs/signoff.csv`` is
  this run's record.
* Its figures: setup slack in ``func`` +5.7 / +139.9 / +194.2 ps at SS / TT
  / FF, in ``shift`` +411.6 / +584.4 / +677.9 ps; hold +11.5 / +11.1 /
  +3.2 ps in both modes; port skew 37.6 ps (limit 47.05 ps); clock-pin
  slew at most 54.3 ps at TT; mean ``clk`` arrival 296.7 / 229.4 /
  195.7 ps; IR drop 0.94%; power 81.95 mW at TT over the workload's
  sustained window; 744,841 um of wire, 0 router violations, 0 DRC markers
  in the judged rules; 110,777 placed cells, utilization 55.23%;
  throughput 0.980 Gpixel/s; mutants 96.7%.
* ``make four-state``: ``FOURSTATE PASS`` on the RTL and on the final
  netlist.
* ``make measure``: ``MEASURE FAIL`` on the clock item alone. clk
  insertion 264.8 / 321.2 / 352.7 ps (min / mean / max, slow corner),
  register skew 87.9 ps, SRAM clock pins 285.4 to 314.9 ps, ``ring_clk``
  150.6 / 171.8 / 181.6 ps; area: 110,777 cells, utilization 55.23%, SLVT
  19.80% of cells (17.53% of cell area); power: idle-to-full-load
  standard-cell ratio 4.26% (1.3226 / 31.0369 mW at TT, every pin
  annotated).
* ``make scan-test``: all eight chains shift with 0 mismatches.
* ``make floorplan-check``: ``PASS``.
* ``make handoff`` (views and their checks): passes.
* ``make signoff`` exits with status 2, from the clock measurement.

Run 19 is therefore the release candidate of commit d03f871 with one miss,
the clock insertion target (pending row ``clock_insertion``).

Trial 20: clock distribution nets on M6 and M7
==============================================

Run 17's latest register (353.4 ps on its detailed route, 352.7 ps on the
final database) sits under a tap whose stage took 65.4 ps, 32.0 ps of it
the wire from the cluster buffer (run 17 record). Trials 12 and 13 had
moved the cluster buffers (three quarters of the way to their group, and
groups of at most 48 loads) and made the latest register later (383.6 and
378.6 ps against 375.1 ps at the clock tree stage); trial 18 doubled the
spacing of the distribution nets and was never routed in detail.

The global route of run 19 puts the 204 nets that drive buffers and gates
(7 H-tree and trunk nets, 25 cluster nets, 172 tap nets) on M4 to M7, the
clock layer range then, and about 90% of their guide length lies on M4 and
M5 (length of guide boxes by layer, a scratch script on run 19's global
route database). M6 and M7 have 11.9 and 12.5 ohm/um against 20.3 and
19.3 ohm/um on M4 and M5 (the platform's layer values). The global router
keeps nets into register clock pins on the signal layers; with the clock
range set to M6 and M7 only the distribution nets move.

Trial 20 is run 19's flow with two settings changed: the clock layer range
M6 to M7 (``flow/setup.tcl``) and the clock wire estimate at M6
(``flow/corners.tcl``). It was built from an empty build folder through the
global route stage on 4 threads, 15:27 to 16:32 UTC. The same
``tools/measure_clock.tcl``, with global-routing parasitics in place of
placement estimates, read both global route databases at the slow corner:

==========================================  ============  ============
Figure (global route, estimated)            Run 19        Trial 20
==========================================  ============  ============
clk insertion min / mean / max (ps)         294.6 /       284.1 /
                                            352.6 /       337.3 /
                                            387.3         364.6
register skew (ps)                          92.7          80.5
SRAM clock pins (ps)                        303.0 to      293.2 to
                                            354.2         335.2
largest gate group skew (ps)                50.9          46.8
distribution nets' guides on M4 / M5 (um)   3,381 /       189 /
                                            4,044         823
distribution nets' guides on M6 / M7 (um)   571 / 121     3,731 /
                                                          3,362
hold buffers, clock tree stage              4,401         3,254
hold buffers, global route stage            487           682
setup / hold after global route (ps)        +5.8 / +8.5   +7.5 / +7.5
congested global-routing cells              0             0
==========================================  ============  ============

In trial 20, 4,636 of 5,114 um of tap net guides, 1,934 of 2,211 um of
cluster net guides and 523 of 780 um of H-tree guides lie on M6 and M7.
At the clock tree stage, on placement estimates at each run's own clock
wire resistance, the latest clock pin moved from 374.4 to 351.5 ps.

Routing took 35 ps off the latest register from global route to the
extracted detailed route in run 17; trial 20's global route estimate is
22.7 ps below run 19's. Trial 20 was therefore taken to a whole build as
run 20, with the comments and the specification changed with it (commit
bcc771d).

Run 20
======

Run 20 builds commit bcc771d from a fresh clone with an empty build folder,
in one command, ``make -k -j4 signoff THREADS=8 SIGNOFF_THREADS=10
SIGNOFF_ARGS=--record``, started at 16:33 UTC, beside run 19.

It ended at 19:57 UTC (3 hours 24 minutes; run 19 and trial 20 ran
beside it until 18:22). Stage ends: synthesis 16:37, floorplan 16:37, power
grid 16:39, placement 16:43, scan 16:44, clock tree 16:55, global route
17:28, detailed route 18:16 (38 min 15 s of routing on 8 threads, 20.4 GB
at its peak), ECO 18:52, V1 repair 19:06, final 19:09; the sign-off run
then took 2,327 s on 10 threads.

Flow stages:

* Clock tree stage: latest clock pin 351.5 ps on placement estimates (run
  19: 374.4 ps), 2,818 hold endpoints and 3,254 hold buffers (run 19:
  3,324 and 4,401); the same figures as trial 20.
* Global route: 0 congested cells, setup +7.5 ps, hold +7.5 ps
  (estimates), 754 hold endpoints and 682 hold buffers.
* Detailed route: 0 violations, 738.3 mm of wire after the ECO stage.
  ``tools/measure_clock.tcl`` on the detailed route's database with its
  extracted parasitics: clk insertion 253.7 / 305.4 / 338.6 ps (run 17:
  264.7 / 321.0 / 353.4 ps), register skew 84.9 ps, SRAM clock pins 270.3
  to 298.7 ps. The latest register is now the reset synchroniser's, on the
  ungated registers' tree (``tools/clock_stages.tcl``: 67.1 ps in its last
  ``BUFx12f`` stage); the latest SRAM clock pin's path runs port and head
  buffer 75.2 ps, core gate 41.8, H-tree 37.9 and 34.6, cluster buffer
  45.8, SRAM gate 60.7 and pin wire 2.8 ps.
* ECO stage: before repair setup +7.9 ps, hold -2.9 ps, 20 slew
  violations; 61 buffers added (24 for slew, 15 hold buffers), 2 cells
  resized; after repair setup +16.7 ps, hold +6.0 ps; 121 changed nets,
  111,266 signal nets routed again, 0 markers.
* V1 repair: 3 pairs under 23 nm, 3 nets routed again, 0 markers, 0 pairs
  after it.
* Final stage: setup +10.9 ps, hold +3.8 ps, 35,091 um2 of cells (55%).

Checks in the same ``make signoff``:

* ``signoff run signoff/orb.toml --record``: ``SIGNOFF PASS orb: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record``. Passed: lock, placement, size, structure, design, grid, bench,
  crossings, coverage, equiv, lvs, electrical, parasitics, corners, slack,
  macros, power, and the rest of the 28 as in run 19 (exceptions, clocks,
  constrained, sdc, gatesim, routing, ir, drc, mutants, rtl, goals).
  ``runs/signoff.csv`` is this run's record.
* Its figures: setup slack in ``func`` +10.9 / +131.7 / +182.0 ps at SS /
  TT / FF, in ``shift`` +413.3 / +586.1 / +679.7 ps; hold +16.0 / +11.6 /
  +3.5 ps in both modes; port skew 34.4 ps at most (limit 47.05 ps);
  clock-pin slew at most 48.2 ps at TT; mean ``clk`` arrival 282.3 /
  216.0 / 182.6 ps; IR drop VDD 0.94%, VSS 0.86%; power 81.79 mW at TT
  over the workload's sustained window; 738,333 um of wire, 0 router
  violations, 0 DRC markers in the judged rules; 109,802 placed cells,
  utilization 55.12%; throughput 0.980 Gpixel/s; mutants 96.7%.
  The rtl check proves 19,301 of 20,709 registers' next states and rests
  1,586 of 63,686 compare points on 20,000 random cycles, 1,461 of them
  behind ``[[retimed]]`` entries that never changed.
* ``make four-state``: ``FOURSTATE PASS`` on the RTL and on the final
  netlist.
* ``make measure``: ``MEASURE PASS``. clk insertion 254.3 / 305.5 /
  339.8 ps (min / mean / max, slow corner, final database with its SPEF),
  register skew 85.5 ps, SRAM clock pins 270.2 to 298.8 ps, ``ring_clk``
  148.0 / 159.8 / 168.9 ps; area: 109,802 cells, utilization 55.12%, SLVT
  19.97% of cells (17.60% of cell area); power: idle-to-full-load
  standard-cell ratio 4.27% (1.3239 / 31.0040 mW at TT, every pin
  annotated).
* ``make scan-test``: all eight chains shift with 0 mismatches (chains of
  2,918 to 2,919 flops on ``clk`` and 553 on ``ring_clk``, as in run 19).
* ``make floorplan-check``: ``PASS``.
* ``make handoff``: every view check passes; the Liberty models agree with
  the block within 5.4 / 6.1 / 6.9 ps at SS / TT / FF on the late
  clock-to-output arcs and within 0.1 ps on setup and hold.
* ``make signoff`` exits with status 0: "the sign-off run and the
  project's own checks passed".

Run 20 is the release run of release 1.0 (commit bcc771d). The pending row
``clock_insertion`` is removed after it, since nothing fails under it.
