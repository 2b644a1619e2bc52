==================================================
Run 6: first full pass, scan, clock tree and route
==================================================

Run 6 took the frozen RTL (commit 3f9f6ec) through synthesis, floorplan,
power grid and placement with ``make place THREADS=8 BUILD=build/orb6``,
then through the stages ``scan``, ``cts`` and ``grt`` of commit 3bff765
(``make scan|cts|grt``, 6 to 8 threads), and detailed routing by
``flow/drt.tcl`` of the same commit, started by hand on 12 threads since the
functional constraints had changed in the meantime (scan-port lines only).
The final stage (``flow/final.tcl`` of commit 7a36103, 14 threads) and the
GDS (``tools/write_gds.py``) were run the same way. Place to global route
read the functional constraints of commit 3f9f6ec, whose scan ports had false
paths; later stages and sign-off read the committed ones.

Figures
=======

==============================  ===================================================
Synthesized cells               106,260, 32,257 um2
Placed                          51% utilization, worst setup slack +60.8 ps
                                (ideal clocks, no repair)
Scan                            20,984 scan flops; chains 0 to 6 of 2,918 or
                                2,919 flops on ``clk``, chain 7 of 553 on
                                ``ring_clk``; 54% utilization, worst setup
                                slack -44.4 ps (ideal clocks)
Clock tree                      register clock arrivals 300 to 600 ps in the
                                stage's histogram; ``tools/measure_clock.tcl``:
                                insertion 377.7 / 567.5 / 737.2 ps (min, mean,
                                max), register skew 359.6 ps, SRAM clock pins
                                593.5 to 663.6 ps, ``ring_clk`` 215.3 to
                                275.1 ps
Repair after the tree           setup +14.9 ps, hold +1.9 ps (estimated
                                parasitics); 5,972 hold buffers, 55% utilization
Global route                    0 overflow, 15.9% of resources used (M2 29.4%,
                                M3 25.9%, M4 18.6%), 904,197 um of wire
Repair at global route          setup +11.7 ps, hold +6.8 ps, TNS 0
Area, global route database     110,804 cells, core 309.04 x 206.01 um,
                                54.80%; SLVT 16.36% of cells, 12.52% of area
Detailed route                  markers 39,576, 5,267, 3,450, 169, 11 and 0
                                after iterations 0 to 5; 1 h 50 min on 12
                                threads, 42.0 GB peak; 713,819 um of wire,
                                1,225,691 vias; 163,956 filler cells
Final, extracted (one RC set)   setup +16.1 ps at the slow corner, TNS 0; hold
                                -3.5 ps at the fast corner, at the node RAM's
                                ``wd_in[19]``
Clock, final database          ``tools/measure_clock.tcl`` with the extracted
                                parasitics: ``clk`` insertion 305.0 / 434.5 /
                                556.0 ps, register skew 251.0 ps, SRAM clock
                                pins 443.5 to 489.1 ps, worst skew within one
                                gate's group 75.4 ps; ``ring_clk`` 163.2 to
                                188.8 ps, skew 25.6 ps
Final database                  110,804 cells, core 309.04 x 206.01 um, 54.80%;
                                SLVT 16.36% of cells (``tools/measure_area.py``)
GDS                             232 cells drawn (4 macro outlines, since the
                                platform ships no fakeram layout), 282,325
                                instances, 543 ports labelled
Scan shift test                 every chain passes (``tests/scan`` in Icarus, 57
                                minutes) on the netlist of the global-route
                                database: chains 0 to 6 compared 2,983 or 2,984
                                bits each, chain 7 5,349, no mismatch
==============================  ===================================================

What the run showed
===================

* With the tree builder's own latency balancing, chains of up to 20 delay
  buffers set every register's clock to the deepest branch (550 to 800 ps).
  Listing the nets that get a tree stopped it; insertion fell to 300 to
  600 ps, still over the 350 ps target.
* The deepest branch is the write master's input register behind the AXI
  root gate and a second gate of 190 loads. The root gates stand about
  145 um from the ``clk`` pin on the west edge.
* The scan links ordered by bank gate kept hold repair at 5,972 buffers, and
  the patch copies' gate, sized up and given a tree, removed the -212 ps
  hold miss of the first trial at the patch memories' inputs.
* The netlist of the global-route database could not be simulated: the two
  clock root buffers shared their names with their nets. The final stage now
  renames such instances.
* Detailed routing converged in six iterations, but took 1 h 50 min, of
  which pin access was about 15 minutes and iterations 0 to 2 about 30
  minutes each.
* One hold miss of 3.5 ps remains at the fast corner, at an input of the node
  RAM, which needs about 50 ps of hold: an ECO on the routed database is due.

Sign-off
========

``signoff run signoff/orb.toml -j 14`` on commit bdd5077, started at the end
of the final stage, with the run's database, GDS and synthesized netlist:

* fail: ``clocks`` (clock-pin slew at the typical corner 219.5 ps against
  60 ps, 11,128 of 20,996 register clock pins, both modes), ``electrical``
  (619 to 995 scan-enable pins over the 320 ps slew limit, worst 408 ps,
  both modes, every corner), ``slack`` (hold at the fast corner, both modes:
  7 endpoints, -3.7 ps at most, 17 ps in all).
* pass: lock, design, bench (runs 61 s in all), coverage, mutants (survivor
  91), gatesim (22 of 22), size, equiv (with ``scan_en`` and ``test_mode``
  at 0), structure, crossings, placement, macros, grid, routing, power
  (80.4 mW at the typical corner), ir (VDD 1.23%, VSS 0.98%), drc (135 of 672
  windows; SRAMs as black boxes), lvs, corners, parasitics, sdc, constrained,
  exceptions.
* not applicable: frozen, rebuilt, antenna (the kit has no antenna rules).
* ``rtl`` (the final netlist against the RTL) was still proving an hour after
  the run started, when these results were taken; it has no verdict here.
* Worst setup slack in the sign-off's path reports: ``func`` +12.8 ps (SS),
  +115.1 ps (TT), +166.4 ps (FF); ``shift`` +513.4 ps (SS), +645.6 ps (TT),
  +719.3 ps (FF). Worst hold slack, both modes: +14.9 ps (SS), +9.0 ps (TT),
  -3.7 ps (FF).

The failing items are in ``signoff/pending``, each with its reason.
