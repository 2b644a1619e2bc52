=====================================================================
Run 8: ECO on the routed block, final database and whole sign-off
=====================================================================

Run 8's routed database (commit 083bb53, ``runs/run07_clock_slew_and_eco.rst``)
went through the ECO stage, the final stage, GDS, the hand-off views and a
whole sign-off run. Two versions of the ECO stage ran on it, each in a build
folder of its own, from the same detailed route database:

* run 8a: ECO stage of commit 9bcefb1, ``make final THREADS=12`` (build
  folder ``orb7``), then ``make signoff THREADS=4 SIGNOFF_ARGS=--record``;
* run 8b: ECO stage of commit 9cc325b, ``make final THREADS=12`` (build
  folder ``orb8``, a copy of ``orb7`` up to the detailed route), then
  ``make signoff THREADS=8 SIGNOFF_ARGS=--record``.

The clock tree stage's outputs in ``orb7`` were deleted by a rebuild that
was stopped (the stage's script had changed); the later stages' databases
were kept, and the stage's stamp was restored so that make did not rebuild
them.

ECO stage, first version (run 8a)
=================================

The stage reads the routed database with the detailed route stage's SPEF at
both corners, frees the scan controls, repairs slew and capacitance (20%
margin), setup (no margin) and hold (10 ps), legalises the new cells with the
others locked, updates the guides by incremental global route, and then
routes again.

* Before repair: setup +5.0 ps (slow corner), hold -9.6 ps (fast corner),
  slew up to 409.8 ps at a scan-enable pin against 320 ps.
* Repair: 142 buffers and 12 resized cells for 146 slew violations, no
  setup violation, 374 hold buffers for 388 endpoints; 528 instances added,
  moved or resized.
* Routing only the changed nets stopped with DRT-1231 at an unchanged flop's
  ``SE`` pin (ECO of commit 083bb53); routing the nets of every cell within ten
  sites and one row as well (12,354 nets) stopped the same way at another
  flop's ``SE`` pin, 28 minutes into this run. Commit 9bcefb1 routes every
  signal net again on its guide (112,664 nets).
* Detailed route: 19,033, 3,356, 2,193, 86, 1, 1 and 0 violations; 46 min
  48 s of routing on 12 threads, 65 minutes for the stage, peak 24.1 GB;
  734 mm of wire, 1,209,102 vias; 0 router markers.

Final stage of run 8a (``final/final.log``, flow's own extraction, scan
controls free): setup +11.3 ps, hold -2.5 ps at the node RAM's ``wd_in[54]``
(fast corner), and 106 scan-enable pins and 2 buffer inputs over 320 ps, up
to 410 ps. The nets over the limit were new: ``wire13809``, a buffer that
repair placed at (259, 89) um, drives 83 scan-enable pins 20 to 38 um south
of it with 80 to 100 fF. The repair had estimated such nets without wires:
after ``read_guides`` no placement estimate was set up (EST-0027, wire load
models), so a split net looked lighter than it was.

Measurements of run 8a (final database with its SPEF, slow corner):

==============================  ===================================================
Clock insertion, ``clk``        298.9 / 386.6 / 520.4 ps (min, mean, max), latest
                                at a line-buffer word register; register skew
                                221.5 ps; SRAM clock pins 405.4 to 504.8 ps;
                                worst skew within one gate's group 65.7 ps
                                (``tools/measure_clock.tcl``: MEASURE FAIL, over
                                350 ps)
``ring_clk``                    158.6 / 170.2 / 182.8 ps, skew 24.2 ps
Area                            die 311.20 x 208.17 um, core 309.04 x 206.01 um;
                                utilization 55.55%; 111,200 cells; SLVT 18.89%
                                of cells (17.20% of cell area), LVT 25.09%, RVT
                                56.01% (``tools/measure_area.py``: MEASURE PASS)
==============================  ===================================================

Sign-off of run 8a
==================

``signoff run signoff/orb.toml -j 4 --record`` on the final database and
GDS of run 8a, started at 20:16 on the commit above:

Verdict ``SIGNOFF FAIL``: 25 checks pass; ``clocks`` fails; ``slack`` and
``electrical`` are open (every failing item under a row of
``signoff/pending``); ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` have nothing to judge. The run took 2 h 9 min
beside the ECO of run 8b; ``drc``, ``rtl`` and ``mutants`` ended last.

* ``slack``: setup +15.4 ps (``func``, SS), +118.5 ps (TT), +159.0 ps (FF);
  ``shift`` +532.7 ps at SS. Hold +27.8 ps at SS and +16.4 ps at TT in both
  modes; at FF one endpoint misses by 2.5 ps in both modes, a distribution
  register to the node RAM's ``wd_in[54]``.
* ``electrical``: 77 scan-enable pins over 320 ps at SS and TT and 108 at
  FF, 410 ps at most, at the Gaussian and BRIEF stages' output registers.
* ``clocks``: port skew fails at all three corners (AXI read data
  registers 73.4 ps before the mean at SS, 199 of 467 port registers over
  47.05 ps; 89 at TT, 74 at FF), not yet a pending row; clock-pin slew at
  TT: 95 of 20,996 pins over 60 ps, 64.4 ps at most (run 6: 11,128 pins,
  219.5 ps).
* ``ir``: VDD 1.34%, VSS 1.14% (at most 3%). ``power``: 86.52 mW at TT over
  the workload, every pin annotated. ``drc``: pass on 135 of 672 windows,
  the SRAMs as black boxes; ``lvs`` pass. ``rtl``: pass, its first verdict
  (49 of 64,367 compare points on 20,000 random cycles, not proved).
  ``gatesim``, ``equiv``, ``crossings``, ``bench``, ``coverage``,
  ``mutants`` (survivor 91 as before) and ``goals`` (0.980 Gpixel/s) pass.
* ``record``: 22 figures written to ``runs/signoff.csv``.

ECO stage, second version (run 8b)
==================================

Commit 9cc325b estimates every net from placement before it reads the SPEF,
so that the nets that repair creates or changes are estimated with wires,
and raises the hold margin to 20 ps, since rerouting every net after repair
moved one endpoint from at least +10 ps to -2.5 ps. The incremental global
router refuses parasitics that were estimated before it starts (EST-0104),
so the estimate and the SPEF now come after ``global_route
-start_incremental``.

* Before repair: as run 8a (setup +5.0 ps, hold -9.6 ps, slew 409.8 ps).
* Repair: 143 buffers and 12 resized cells for 146 slew violations, no setup
  violation, 4,811 hold buffers for 15,977 endpoints under 20 ps (RSZ-0064:
  not every endpoint reached the margin); 14,028 instances added, moved or
  resized.
* Detailed route of every signal net: 22,713, 3,966, 2,951, 67, 10, 2, 2
  and 0 violations; 56 min 34 s of routing on 12 threads, about 65 minutes
  for the stage, peak 25.2 GB; 753 mm of wire,
  1,289,900 vias; 0 router markers.
* Final stage (flow's own extraction, scan controls free): setup +4.0 ps,
  hold +5.0 ps; 123 scan-enable pins over 320 ps, 440.7 ps at most, on the
  same net as in run 8a (``net13810``, 83 pins behind ``wire13809``), and
  a few line-buffer gate inputs at up to 335 ps.
* Measurements (final database with its SPEF, slow corner): clock insertion
  299.0 / 386.1 / 519.7 ps, register skew 220.8 ps, SRAM clock pins 405.4 to
  504.6 ps (MEASURE FAIL, over 350 ps); utilization 57.10%, 124,700 cells,
  SLVT 16.85% of cells (MEASURE PASS).

Sign-off of run 8b
==================

``signoff run signoff/orb.toml -j 8 --record`` on the final database and
GDS of run 8b, started at 22:10 (views first) on commit 9cc325b, whose
``signoff/pending`` still held run 6's rows:

* ``slack``: every setup and hold item passes in both modes at SS, TT and
  FF; the check fails only because the pending row for hold no longer
  covers a failing item ("remove the row").
* ``electrical``: 79 scan-enable pins over 320 ps at SS, 87 at TT and 143
  at FF, 441 ps at most (``u_backend/u_brief/u_stage_5``), on the net of
  run 8a.
* ``clocks``: port skew 73.9 ps at SS (194 of 467 port registers over), 63.3
  ps at TT (89), 59.3 ps at FF (73, the worst a Harris term register after
  the mean); clock-pin slew at TT 67.5 ps, 103 of 20,996 pins over 60 ps.
* ``lock``, ``design``, ``size``, ``placement``, ``structure``, ``grid``,
  ``equiv``, ``crossings``, ``lvs``, ``bench``, ``coverage``,
  ``parasitics``, ``corners``, ``exceptions``, ``constrained``, ``sdc``,
  ``macros``, ``power``, ``gatesim``, ``ir``, ``routing``, ``drc`` and
  ``mutants`` pass. ``rtl`` passes after 6,188 s. Verdict ``SIGNOFF FAIL``:
  25 pass; ``slack`` and ``clocks`` fail; ``electrical`` is open.
* Slack: ``func`` setup +4.0 ps (SS), +117.0 ps (TT), +158.8 ps (FF); hold
  +32.8 ps (SS), +22.2 ps (TT), +5.0 ps (FF); ``shift`` setup +535.7,
  +657.7 and +725.8 ps, hold as ``func``. IR drop VDD 1.34%, VSS 1.14%;
  power 86.98 mW at TT over the workload. ``runs/signoff.csv`` holds this
  run's figures.
* Scan shift test on the final netlist (``tests/scan``, Icarus, 63 min):
  every chain flushed, 0 mismatches, BENCH PASS.

Run 9 trial: a buffered trunk from the clock pin
================================================

Reading run 8's latest clock path (routed, slow corner, late): the port's
driver takes 46 ps into a 66 um net, since the ``clk`` pin lies on the west
edge over the first candidate list and the root buffer was legalised 66 um
away; the root net then runs 99 um to a buffer that repair put in and on to
the three root gates, whose clock inputs see 128 ps of slew; the root gates'
clock arrives at 167 ps. The tree builder had moved each root gate and the
free clock's buffer to the middle of its own tree, up to 150 um from the
pin (seen by printing their places before and after
``clock_tree_synthesis`` in a copy of the stage).

The trial stage (committed in f3edd2f) builds a trunk of
``BUFx16f`` buffers from the pin to the middle of the root net's loads after
the tree: the root buffer at the first free place east of the macros on the
pin's row, then a buffer every 50 um at most. Run 9 took run 7's scan
database through it (``make cts THREADS=3``, ``make grt THREADS=4``):

* Trunk of 3 buffers at (69.1, 105.4), (119.1, 105.4) and (133.4, 118.4) um.
* Registers clocked (slow corner, estimates): 300 to 350 ps 2,731, 350 to
  400 ps 14,950, 400 to 450 ps 2,217, 450 to 500 ps 312, none later; run 7's
  tree: 1,987, 11,342, 6,461, 621 and 26 between 500 and 550 ps. The latest
  register is the same line-buffer word register at 483 ps.
* Setup +10.6 ps and hold +8.2 ps after the tree's repair (run 7: +4.0 and
  +8.2).
* Global route: 0 overflow, 928,206 um of wire; setup -24.6 ps (TNS -298.3
  ps) and hold +1.1 ps after repair. The worst paths run from
  ``m_axi_rvalid`` to the AXI read data registers, which are clocked at
  293 ps against the port budget's reference register at 425.6 ps: the same
  early registers that fail the port skew check of run 8a.
* Detailed route was started and stopped after 10 minutes, since memory did
  not allow it beside the ECO of run 8b.

Run 9b trial: register trees of the root gates delayed
======================================================

Run 8a's sign-off failed port skew on the AXI read data registers (73.4 ps
before the mean). Run 9b adds to run 9's stage four ``BUFx4f`` SLVT buffers
ahead of each root gate's register tree (``front_clk_regs``,
``back_clk_regs``, ``axi_clk_regs``), as a tree-only trial of run 7 had
done, and took run 7's scan database through the clock tree and global
route stages (``make cts THREADS=3``, ``make grt THREADS=4``; the stage as
committed in f3edd2f, apart from its header comment):

* Clock tree stage (estimates, slow corner): registers clocked 300 to 350
  ps 2,352, 350 to 400 ps 12,080, 400 to 450 ps 5,298, 450 to 500 ps 480,
  none later. The AXI read data registers' arrivals against the mean of all
  20,447 ``clk`` registers (a separate script on the stage's database):
  run 9 mean 338.5 ps and earliest 317.6 ps against 376.2 ps; run 9b mean
  399.3 ps and earliest 378.4 ps against 386.6 ps. Setup +12.7 ps, hold
  +8.2 ps after the stage's repair.
* Global route: 0 overflow, 929,482 um of wire; after repair (43 buffers
  and 142 resized cells for setup, 619 hold buffers, 104 buffers for slew)
  setup 0.0 ps at ``u_axi_rd.tile_r_data[41]`` (run 9: -24.6 ps, TNS -298.3
  ps) and hold -2.4 ps at the fast corner (estimates).
* Not routed in this session.

