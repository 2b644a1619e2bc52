==============================================================
Run 7: bank gates sized by load, SLVT clock cells, routed ECO
==============================================================

Run 7 rebuilt the frozen RTL (commit 3f9f6ec) from nothing on a new machine:
``make place`` and ``make scan`` (12 threads), then ``make cts`` and ``make
grt`` (14 threads) and ``make drt`` (12 threads) of commit d51dbb9. Every
stage ran from the Makefile. Detailed routing was stopped in its second
iteration, 2 h 13 min after it started, since at its pace it could not have
reached sign-off within the session (see below). Run 8 then took the same
scan database through the clock tree and global route stages of commit
083bb53, which answer what run 7's detailed route and global route showed.

What changed from run 6
=======================

* Clock tree (``flow/cts.tcl``): each bank gate is sized by the slow-corner
  load of its clock net, wires included, against the ICG rise-slew tables
  (60 ps at the slow corner); a gate net over 22.9 fF gets a tree of its own.
  Run 6 sized gates by their number of loads and left banks of up to 32
  flops without buffers. Clock buffers and gates are SLVT.
* A new stage ``eco`` (``flow/eco.tcl``) between detailed route and final:
  ``repair_design`` and hold repair (commit d51dbb9; setup repair added in
  7307356) on the routed database's extracted parasitics, scan controls
  free; only new and resized cells move, and the changed nets are routed
  again by incremental global and detailed route. The detailed route stage
  now writes the SPEF that it reads, and the global route stage its guides.
  The stage has run on the platform's small ``gcd`` design (OpenROAD-flow-
  scripts, ASAP7), with a 60 ps hold margin to force 4 hold buffers: 8 nets
  routed again, 0 router markers. Two things had to change for that: the
  global routes must be read back (``read_guides``) before the incremental
  router starts, and the parasitics must come from another session, since
  ``extract_parasitics`` in the same session left connectivity breaks that
  crashed the detailed router. It has not run on this block.

Tree-only trials
================

On the run-7 scan database, the clock tree stage was run up to the tree and
stopped there (``openroad`` on a copy of ``flow/cts.tcl`` cut after
``tree.odb``; placement estimates; slow corner; 3 to 7 threads each):

==========================================  ============  =================  =====================
Trial                                       Latest        Register clock     Pins over 60 ps
                                            register      slew, worst        (slow corner)
==========================================  ============  =================  =====================
run 6 rule, LVT (gates by pin load only)    563.4 ps      334.8 ps           16,505 of 20,996
run 6 rule, SLVT clock cells                503.7 ps      322.0 ps           15,768
load with wires, trees over 22.9 fF, SLVT   506.1 ps      76.4 ps            413
same, without ``-repair_clock_nets``        548.3 ps      76.5 ps            414
same, clusters of 30 within 80 um           506.1 ps      116.5 ps           429
same, clusters of 40 within 100 um          506.1 ps      159.5 ps           501
==========================================  ============  =================  =====================

The third row is the committed stage. Without wires in the load (the first
two rows, since ``estimate_parasitics`` leaves ideal clock nets out), most
bank gates looked light: a gate of 22 flops was sized for 10 fF and carried
35 fF, and its farthest flop saw 216 ps. Larger sink clusters did not move
the latest register and made slew worse.

The latest register of the committed tree, with its clock path at the slow
corner (placement estimates): 47 ps in the port's driver, 29 ps in the root
buffer, 43 ps in a wire buffer to the root gates, 60 ps in the front end's
root gate, 75 ps in three tree levels, 86 ps in two buffers that the tree
builder put on long wires, 29 ps in a leaf buffer, 22 ps in the bank gate of
a line-buffer word and 40 ps in two buffer levels under it.

Figures
=======

==============================  ===================================================
Synthesized cells               106,260 (same RTL and settings as run 6)
Synthesis to placement          21 minutes on 12 threads
Scan                            20,984 scan flops; chains 0 to 6 of 2,918 or
                                2,919 flops on ``clk``, chain 7 of 553 on
                                ``ring_clk``; worst setup slack +4.0 ps (ideal
                                clocks); 2 min 50 s
Clock tree                      611 bank gates: 207 drive their flops
                                directly (ICGx1 4, ICGx2 6, ICGx3 21, ICGx4 77,
                                ICGx5 99), 404 are ICGx4 with a tree of their
                                own; registers clocked 150 to 550 ps (slow
                                corner, estimates), 17,803 of 20,996 between
                                350 and 450 ps; register clock slew at most
                                76.4 ps at the slow corner
Repair after the tree           4,332 hold buffers (run 6: 5,972); setup +4.0
                                ps, hold +8.2 ps; 55% utilization; 9 min 19 s
Global route                    0 overflow, 16.8% of resources (M2 30.0%, M3
                                26.6%, M4 19.6%), 936,522 um of wire
Repair at global route          733 hold buffers; setup -16.9 ps (TNS -109.7
                                ps, AXI read data from ``m_axi_rvalid``), hold
                                +2.8 ps; 43 minutes
Detailed route (stopped)        pin access 10 min; first iteration 78 min on
                                12 threads, 45,826 violations (run 6: 39,576
                                in about 30 min), 748 mm of wire, 1,295,351
                                vias; second iteration 40% done after 35 min,
                                34,487 violations; 43.2 GB resident of 47 GB
==============================  ===================================================

First-iteration violations by layer (``drt.log``): M2 eolKeepOut 11,754,
recheck 8,759, short 3,711, end-of-line 2,096, metal spacing 980; M4 metal
spacing 2,727 and recheck 5,820; M3 to M7 the rest. Wire by layer: M2 173 mm,
M3 265 mm, M4 174 mm, M5 55 mm, M6 77 mm, M7 3.9 mm.

What the run showed
===================

* Detailed routing was about 2.5 times slower than run 6's. The clock tree
  builder had given each of the 410 trees a non-default rule of its own
  (``CTS_NDR_0`` to ``CTS_NDR_407``) on its two root nets, 820 nets with
  double spacing; run 6 built trees only on gate nets of more than 32 loads
  and on the free, ring and root-gate nets. Most violations were on M2, which
  carried 30% of the global routes while M5 to M7 carried 0.5 to 12.5%.
  Commit 7307356 builds the tree with ``-apply_ndr none`` and holds back 0.5
  of M2 and 0.4 of M3 in global routing (0.25 elsewhere).

* The global route stage's report with the scan controls free (added in
  d51dbb9) showed slew over the 320 ps limit after timing repair: 431.7 ps
  at a line-buffer gate input, 401.3 ps at the level buffer's gate enables,
  and 266 scan-enable pins. Electrical repair had run only before timing
  repair. Commit 083bb53 runs it again last, with 10% margin.
* Registers on a root gate's own register tree are clocked well before the
  mean: the AXI read data registers, on the AXI root gate's register tree,
  at 276 ps where the mean is 399 ps. Their port budget counts from the mean,
  so the input paths from ``m_axi_rvalid`` lose the difference (-16.9 ps at
  global route).
* A tree-only trial on the committed clock tree stage (commit 083bb53) put
  four ``BUFx4f`` SLVT buffers ahead of each root gate's register subtree
  (``insert_buffer`` after the tree, in a copy of the stage): the AXI read
  data registers moved from 314 to 375 ps against a mean of 393 ps (383 ps
  without), the worst path from ``m_axi_rvalid`` at the tree stage went from
  -55.4 to -11.6 ps before repair, and the latest register stayed at
  506.1 ps. It is not in the flow.
* Idle-to-full-load power, on the netlist of the clock tree stage
  (``tools/measure_power.py``, typical corner, pin loads only, no wires):
  4.69%, against the 15% limit. Standard cells 1.60 mW idle and 34.1 mW over
  the workload's sustained window (clock tree 0.92 and 12.98 mW); every pin
  had simulated activity.

Run 8: clock tree and global route of commit 083bb53
=====================================================

``make grt THREADS=14`` from run 7's scan database (same build folder), with
the clock tree built without non-default rules, 0.5 of M2 and 0.4 of M3
held back in global routing, and electrical repair run again after timing
repair; then ``make drt THREADS=12``, and ``make final THREADS=12``, which
runs the ECO stage first.

==============================  ===================================================
Clock tree                      as run 7 (same gate sizes and arrivals, at most
                                76.4 ps of register clock slew at the slow
                                corner); 4,332 hold buffers, setup +4.0 ps,
                                hold +8.2 ps (estimates); no non-default rule
Global route                    0 overflow; 928,695 um of wire; usage of the
                                capacity left M2 34.2%, M3 30.5%, M4 22.9%,
                                M5 9.5%, M6 15.2%, M7 1.2%; demand on M2 down
                                from 354,444 to 268,350 and on M3 from 432,366
                                to 380,148 against run 7
Repair at global route          33 buffers for 27 slew violations, then 56
                                setup buffers and 99 resized cells, 404 hold
                                buffers, and 72 buffers for 68 slew violations
                                left by timing repair; 110,684 cells, 35,289
                                um2, 55% utilization; 40 minutes
Timing at global route          setup -4.0 ps (TNS -15.0 ps, the level
                                reader's buffer), hold -7.7 ps at the fast
                                corner (a line-buffer column register), both
                                on estimated parasitics; the last electrical
                                repair came after hold repair
Slew at global route            none over the limit in either report; worst
                                287.96 ps at a scan-enable pin with the scan
                                controls free
Detailed route                  0 router markers after 7 iterations: 34,430,
                                4,054, 2,886, 132, 9, 2 and 0 violations; 45
                                minutes of routing and 57 minutes for the stage
                                on 12 threads (run 6: 1 h 50 min; run 7's first
                                iteration alone took 78 minutes); first
                                iteration 14 minutes; peak 21.1 GB (run 7: 43
                                GB); 733 mm of wire, 1,206,004 vias; 160,335
                                filler cells
==============================  ===================================================

ECO stage (commit 083bb53, ``make final``), on the routed database with
the detailed route stage's extracted parasitics:

* Before repair: setup +5.0 ps at the slow corner, hold -9.6 ps at the fast
  corner, and slew up to 409.8 ps against 320 ps at a scan-enable pin of the
  write master, with the scan controls free. At global route the same tree
  had read 288 ps: only extraction shows it, as in run 6's sign-off.
* Repair: 142 buffers and 12 resized cells for 146 slew violations, no setup
  violation, 374 hold buffers; 528 instances added or changed, 1,045 nets to
  route again.
* The detailed route stopped in its first iteration, 28 minutes after the
  stage started, with DRT-1231: an unchanged flop's ``SE`` pin, beside new
  buffers, had no access point, and its net had kept its wires. The final
  stage did not run.
* After the session's last commit the stage also routes again the nets of
  every cell within one row and ten sites of a new, moved or resized cell.
  On the ``gcd`` design this added 38 neighbours and routed 82 nets clean;
  it has not run on this block.
* On ``gcd`` with large setup misses, setup repair stopped with RSZ-0074
  (a net that the guides read back do not connect); on this block it found
  nothing to repair and passed.
