=============================================================================
Run 10: scan-enable tree by location, bank gates sized for the typical corner
=============================================================================

Run 8b's sign-off (``runs/run08_eco_and_signoff.rst``) left three failing
items, each with a cause read from its reports:

* scan-enable slew: repair had built the scan-enable tree as ``BUFx24``
  buffers of about 100 ``SE`` pins each over up to 34 x 19 um; routed, such
  nets read 410 ps at the detailed route stage, and the ECO stage's split
  of one of them (83 pins) read 441 ps at the fast corner;
* clock-pin slew at the typical corner: the slowest pins (up to 67.5 ps)
  hang on ``ICGx5`` bank gates at 20 to 25 fF. The gate's own slew there is
  about 36 ps at the typical corner; the bank wire adds about 30 ps. The
  gate sizing had aimed at 60 ps at the slow corner and assumed typical
  slews two thirds of that;
* port skew: the AXI read data registers clocked 73.9 ps before the mean
  arrival at the slow corner, which the clock tree stage of commit f3edd2f
  (a buffered trunk and four buffers ahead of each root gate's register
  tree) addressed, untested past global route.

Commit 95250b8 answers the first two:

* scan stage: the ``SE`` pins are split by location, across the longer
  side of their bounding box, into the fewest groups of at most 16, each
  driven by a ``BUFx4f`` at its centre; the buffers are grouped the same way
  until 16 or fewer remain on the port buffer's net. Run 10: 1,313, 83 and
  6 buffers; repair then resized 4 cells and added 57 buffers on 21 nets
  (the first version, which halved each group, made 2,048 leaf buffers of
  10 or 11 pins and was replaced before the run went on);
* clock tree stage: a bank gate that drives its flops directly is the
  smallest of ``ICGx1`` to ``ICGx5``, ``ICGx5p33DC``, ``ICGx6p67DC`` and
  ``ICGx8DC`` whose rising slew at the typical corner (SLVT Liberty, 20 ps
  input slew) stays within 25 ps at its load: 3.4, 6.7, 9.6, 12.6, 14.8,
  17.8, 22.2 and 26.5 fF. Gates above 22.9 fF still get a tree.

Run 10 is commit 95250b8 from run 9b's placed database (build folder
``orb10``, synthesis to placement copied from ``orb9b``, whose keys are
unchanged): ``make grt BUILD=build/orb10 THREADS=12``, then, in a worktree
of the same commit, ``make final THREADS=11``, ``make -j4 handoff
THREADS=3``, ``make signoff THREADS=10 SIGNOFF_ARGS=--record``, ``make
measure THREADS=2`` and ``make scan-test``.

Clock tree and global route
===========================

* Bank gates: 413 ``ICGx4`` (root gates' size, for gates with a tree and
  for direct loads of 9.6 to 12.6 fF), 97 ``ICGx6p67DC``, 49
  ``ICGx5p33DC``, 27 ``ICGx8DC``, 15 ``ICGx5``, 3 ``ICGx3``, 4 ``ICGx2``
  and 3 ``ICGx1``; 209 drive their registers directly (run 9b: 99 ``ICGx5``
  among 207).
* Register clock slew at the slow corner on placement estimates: 43 of
  20,996 pins over 60 ps, 77.3 ps at most at a reset synchroniser on the
  free tree (run 9b: 413 pins, 76.4 ps).
* Registers clocked (slow corner, estimates): 300 to 350 ps 2,865, 350 to
  400 ps 11,177, 400 to 450 ps 5,373, 450 to 500 ps 609, none later.
* Clock tree stage: 6,211 hold buffers (run 9b: 4,905), setup +11.8 ps,
  hold +6.1 ps.
* Global route: 0 overflow, 944,202 um of wire; setup +4.6 ps, hold +9.0 ps
  after repair; 35,542 um2 of cells, 56% utilization. The slowest
  scan-enable pin is a level-1 buffer's input at 287.8 ps on estimates
  (limit 320 ps): the upper levels of the tree are long nets driven by
  ``BUFx4f``, which repair left as they were.
* Detailed route (``drt/drt.log``): 53 min 23 s of routing on 11 threads,
  peak 21.0 GB; 744 mm of wire, 1,223,498 vias; 0 router markers.

ECO and final stage
===================

* Before repair (routed SPEF, scan controls free): setup +5.5 ps (slow
  corner), hold -7.7 ps (fast corner); the slowest pin is a line-buffer
  gate input at 360.8 ps, not a scan-enable pin (run 8: 409.8 ps at a
  scan-enable pin).
* Repair: 38 buffers and 9 resized cells for 31 slew violations (20%
  margin), no setup violation, 3,022 hold buffers for 15,946 endpoints under
  the 20 ps margin (run 8b: 4,811); 14,143 instances added, moved or
  resized.
* Detailed route of every signal net (129,412): 57 min 51 s on 11 threads,
  peak 25.3 GB; 766 mm of wire, 1,311,334 vias; 0 router markers.
* Final stage (``final/final.log``, the flow's own extraction): setup
  +6.3 ps, hold +9.3 ps, no slew, capacitance or fanout violation; 36,578
  um2 of cells, 57% utilization.

Measurements
============

On the final database with its SPEF (``make measure`` and the scripts of
``tests/measure``, slow corner):

==============================  ===================================================
Clock insertion, ``clk``        277.5 / 380.0 / 488.7 ps (min, mean, max); register
                                skew 202.2 ps; SRAM clock pins 383.9 to 488.7 ps;
                                worst skew within one gate's group 85.3 ps
                                (``tools/measure_clock.tcl``: MEASURE FAIL, over
                                350 ps; run 8b: 299.0 / 386.1 / 519.7 ps, skew
                                220.8 ps)
``ring_clk``                    169.9 / 178.0 / 198.8 ps, skew 28.9 ps
Area                            die 311.20 x 208.17 um, core 309.04 x 206.01 um;
                                utilization 57.45%; 127,948 cells; SLVT 16.41%
                                of cells (16.44% of cell area), LVT 21.89%, RVT
                                61.70% (``tools/measure_area.py``: MEASURE PASS)
==============================  ===================================================

Idle-to-full-load standard-cell power at the typical corner with the
routed SPEF: 1.7278 mW idle, 36.1261 mW over the workload's sustained
window, ratio 4.78% (``tools/measure_power.py``: MEASURE PASS, limit 15%).

``make measure`` stops at the clock script's MEASURE FAIL, so the area and
power scripts were run on their own (``make -f tests/measure/Makefile
check-area check-power``). The power script's first attempt stopped when
Verilator found no model for ``ICGx5p33DC`` and ``ICGx6p67DC``: the script
writes the clock gate models from the bench's ``ICGx1`` model for the drive
strengths that the clock tree stage uses, and its list ended at ``x5``. It
now lists ``x5p33DC``, ``x6p67DC`` and ``x8DC`` as well.

Sign-off of run 10
==================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in the worktree of commit
95250b8 (``signoff run signoff/orb.toml -j 10 --record``), started at 05:06
after the views, beside the measurements and the scan shift test, ended at
06:34: ``SIGNOFF FAIL``, 25 checks pass; ``slack`` and ``electrical``
fail; ``clocks`` is open; ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` have nothing to judge.
``runs/signoff.csv`` holds its 22 figures.

* ``slack``: fails on one item. ``func`` setup -0.2 ps at SS at one of
  43,919 endpoints, ``m_axi_rvalid`` to ``u_axi_rd.tile_r_data[44]``: the
  port budget counts 470 ps from the reference register's clock (379.4 ps),
  and the path runs through a hold buffer that the ECO stage put at the
  input (40.9 ps), two buffers, an AND, a ``BUFx3`` driving 32 fF at 110 ps
  of slew and the ``AO21`` behind it (102.7 ps). Setup +108.4 ps at TT and
  +167.7 ps at FF; ``shift`` +515.8, +648.7 and +725.8 ps. Hold +38.1 ps
  (SS), +24.7 ps (TT), +9.3 ps (FF) in both modes.
* ``electrical``: no scan-enable pin or other pin over a limit at any
  corner (at most 253.7 ps at SS, 248.3 ps at FF, against 320 ps); the
  check fails only because the pending row for scan-enable slew covers
  nothing any more ("remove the row").
* ``clocks`` (open, under its pending rows): clock-pin slew at TT 64.2 ps
  at 4 of 20,996 pins (run 8b: 103 pins, 67.5 ps), the tail registers of
  line buffer 0, whose ``ICGx4`` bank gate drives its 8 flops directly
  over 38.8 x 5.1 um (read on the final database); port skew 51.7 ps at SS (keypoint output bank registers
  before the mean of 353.3 ps, 11 of 467 port registers over), 47.7 ps at
  TT and 47.8 ps at FF (the first flop of scan chain 0, in the Harris term
  bank, after the mean; 1 over at each).
* ``lock``, ``size``, ``placement``, ``structure``, ``design``, ``grid``,
  ``bench``, ``coverage``, ``crossings``, ``equiv``, ``lvs``,
  ``parasitics``, ``corners``, ``macros``, ``gatesim``, ``power``,
  ``exceptions``, ``constrained``, ``sdc``, ``ir``, ``mutants``, ``drc``,
  ``routing``, ``rtl`` (5,293 s) and ``goals`` (0.980 Gpixel/s) pass. IR
  drop: VDD 1.35%, VSS 1.24% (at most 3%); power 87.77 mW at TT over the
  workload.

Scan shift test on run 10's final netlist (``make scan-test``, Icarus, 67
min): every chain flushed, 0 mismatches, BENCH PASS.

Idle-to-full-load power ratio of run 8b's routed netlist
========================================================

``make -f tests/measure/Makefile check-power`` on run 8b's final netlist
and SPEF (build folder ``orb8``, 2 threads, about 80 minutes): standard cells
1.6755 mW idle and 35.4417 mW over the workload's sustained window at the
typical corner, every pin annotated; ratio 4.73% (MEASURE PASS, limit 15%).
Run 7's clock tree netlist without wires had read 4.69%.

Port registers against the mean arrival
=======================================

Sign-off's port skew item compares each register on a port path with the
mean arrival at all 20,437 register clock pins on ``clk`` (run 8b at SS:
358.9 ps, the mean of the sinks in ``timing/func/SS/sta.tsv``), not with
the mean of the port registers. Read that way, run 8b's failing registers
were of two kinds: the AXI read data registers on the AXI root gate's own
register tree, 73.9 ps early, and, in functional mode, the first and last
flops of the scan chains, whose scan ports keep budgets: the first flop of
chain 0, in a Harris term bank, 65.5 ps late (424.4 ps).

An own reading of the same item (an OpenSTA session on one corner's
Liberty, early arrivals, the registers on timed paths from the data inputs
and to the outputs in functional mode; not committed) on each stage's
database, slow corner:

=======================================  ============================
Run 8b, final database, sign-off's SPEF  -66.4 to +58.6 ps; 90 early
                                         and 1 late over 47.05 ps
                                         (sign-off: -73.9 ps, 194 over)
Run 10, global route, estimates          -41.9 to +47.2 ps; 0 early,
                                         1 late (the Harris term bank)
Run 11 trial, global route, estimates    -28.7 to +36.9 ps; none over
=======================================  ============================

Run 11 trial: bank gates of port registers moved toward the mean
================================================================

Commit c38a31e adds to the clock tree stage: after the tree, the registers
on port paths in functional mode are found, and a bank gate whose port
registers lie more than 35 ps from the mean (late arrivals at the slow
corner, placement estimates) has its clock input moved one clock buffer up
its tree when they are late, or gets a ``BUFx4f`` ahead of it when they are
early, at most three times. Run 11 took run 10's scan database through it
(build folder ``orb11``, ``make grt BUILD=build/orb11 THREADS=4``):

* 12 bank gates moved: the Harris term bank from 60.2 ps after the mean to
  34.3 ps, a column history bank and an AXI write entry bank to 18.1 and
  20.2 ps, and nine early AXI write and keypoint output banks to between
  28.1 and 12.4 ps before the mean (mean 387.2 ps, late arrivals).
* Clock tree stage: 6,300 hold buffers, setup +11.8 ps, hold +5.4 ps.
* Global route: 0 overflow, 944,191 um of wire; setup +4.8 ps, hold -5.9 ps
  after repair (466 hold buffers).
* Not routed: memory allowed one detailed route at a time, and run 10's
  ECO and sign-off came first.

The first version of the search looked registers up by the timer's
escaped names and found 23 of about 470; it now maps the timer's cells to
database instances.
