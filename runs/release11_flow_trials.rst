==========================================================
Release 1.1 flow trials: outline, density, scan, clock tree
==========================================================

The flow changes of release 1.1 were judged at placement and at the clock
tree stage, on release 1.0's netlist first (the 1.1 netlist did not exist
yet) and then on the 1.1 RTL. Every trial ran with ``THREADS=4`` in a
build folder of its own; figures come from each run's own stage logs. Global
route wire lengths of the floorplan trials come from a scratch global route
of the placed database (clock nets routed as signals), so they compare the
trials among themselves only.

Outline and macro places
========================

Release 1.0 fixed the core at 309.042 x 206.010 um. The floorplan stage now
computes it from the netlist (specification, section Floorplan). On release
1.0's netlist it gives a core of 308.610 x 205.740 um (54.00%, die
64,609.1 um2), and the stage was seen to fail with the cell area scaled to
102% (die 65,283 um2, over the 64,790 um2 ceiling).

.. list-table:: Placement on release 1.0's netlist
   :header-rows: 1

   * - Trial
     - Floorplan
     - Density
     - HPWL (um)
     - GRT wire (um)
     - Overflow
     - WNS / TNS (ps)
     - Stall path (ps)
   * - 0
     - release 1.0 (fixed core)
     - 0.60
     - 470,800
     - 721,760
     - 0
     - -38.9 / -1,690.8
     - -38.9
   * - 1
     - computed core, patch copies south, node RAM at the lists' mid-height
     - 0.60
     - 466,573
     - 716,200
     - 0
     - +27.8 / 0
     - +44.4
   * - 2
     - as 1
     - 0.480
     - 527,133
     - 789,749
     - 0
     - -3.8 / -3.8
     - +36.5
   * - 3
     - as 1
     - 0.584
     - 470,942
     - 723,831
     - 0
     - +25.3 / 0
     - +25.3
   * - 4 (taken)
     - as 1, read-port strip over the line buffers
     - 0.585
     - 472,342
     - 722,404
     - 0
     - +24.4 / 0
     - +123.9
   * - 5
     - as 4
     - 0.60
     - 469,489
     - 718,013
     - 0
     - -3.3 / -4.0
     - +89.9

Trial 0's worst path is the global stall, from the write port's flag to the
level reader's buffer enables::

  u_axi_wr/wr_stall$_SDFF_PP0_/QN ... _1791_/Y (OR3x1) ... u_ctrl/_0921_/Y
  ... u_lvl_reader/place5552/Y (BUFx2, fanout 43) ...
  u_lvl_reader/buffer_q[10]$_DFFE_PP_/D    903.4  942.3  -38.9 (VIOLATED)

The stall's OR gate sat by list B at (94, 114) um, the write flag at
(194, 158) and the level reader's buffer at x 201 to 269: the read port
(1,726 um2) had gone east of the line-buffer row, which filled the area under
the read-data pins, so the path crossed the row twice. Trial 1 moved the
patch copies to the south edge (the Gaussian had sat north of them and BRIEF
south-west), which made the read-valid fanout the worst path (+27.8 ps).
Trial 2 spread the cells over 80% of the free area: 13% more placed wire and
10% more routed wire, no overflow before or after, and 31 ps lost on the
read-valid fanout; spreading buys nothing where 0.60 already routes. Trial 4
put a strip for the read port over the line-buffer row, sized from the
port's cells at 0.60 fill (31.0 um); the stall's OR gate then placed beside
the level reader's buffer::

  stall path (report_paths):                 slack 123.9 (MET)   (trial 3: 25.3)
  [INFO GPL-0042] Number of overflowed tiles: 88 (0.04%)          (trial 3: 169)
  [INFO GPL-1005] Routability final weighted congestion: 0.9250   (trial 3: 0.9363)

Density is the free utilization plus 0.20 (the headroom 0.60 gave over
release 1.0's free utilization of 0.385), so it falls with a smaller
netlist's free utilization: 0.585 on release 1.0's netlist, 0.56 on 1.1's
(run 21). At 1.0's netlist the rule and 0.60 place within noise (trials 4
and 5). On the 1.1 netlist (run 21's floorplan and power grid, placement
alone with the density set to 0.60 in a scratch copy of ``flow/place.tcl``):

.. list-table:: Placement on the 1.1 netlist
   :header-rows: 1

   * - Density
     - HPWL after placement (um)
     - Congestion (GPL-1005)
     - WNS / TNS (ps)
   * - 0.56 (rule, run 21)
     - 401,590
     - 0.9247
     - +27.6 / 0
   * - 0.60
     - 395,009
     - 0.9175
     - -11.4 / -19.5

The platform's density packs the cells 1.6% tighter by wire length and
misses setup by 11.4 ps at placement where the rule has 27.6 ps to spare,
so the rule stays.

Trial 4 at the clock tree stage (release 1.0's netlist): latest clock pin
354.1 ps (run 20: 351.5), 2,662 hold buffers (3,254), setup +8.8 ps, hold
+6.0 ps; at global route 0 congested cells, setup +9.7 ps, 687 hold buffers,
and a latest clock pin of 372.8 ps on global-route parasitics (run 20's
trial 20: 364.6 ps), in the read buffer inside the new strip.

Scan chains ordered by the built tree
=====================================

Release 1.0's scan stage stitched each chain by bank gate and location; the
clock tree stage then copies the root gates into 163 copies, splits 738
heavy gates and puts the ungated registers under leaf buffers. A count of
hold buffers by their loads (``tools/count_hold_buffers.tcl``) on release
1.0's clock tree stage::

  stage     present    scan_only      new     new_scan
  cts          3254         1674     3254         1674

So 1,674 of the 3,254 hold buffers (51%, not four in five) drive only scan
inputs; of the other 1,580 most sit on functional paths into D pins and SRAM
``wd_in`` pins. Trial A stitches the chains again at the clock tree stage,
grouped by the clock net that finally clocks each flop; trial B (taken) also
orders the groups within 20 um bands from the latest early arrival to the
earliest in 5 ps steps.

.. list-table:: Clock tree stage, release 1.0's netlist
   :header-rows: 1

   * - Figure
     - Run 20
     - Trial A
     - Trial B
   * - hold endpoints before repair
     - 2,818
     - 1,382
     - 1,339
   * - hold buffers
     - 3,254
     - 1,797
     - 1,742
   * - of these, only scan inputs
     - 1,674
     - 231
     - 185
   * - setup WNS / TNS (ps)
     - +10.5 / 0
     - not printed
     - +10.5 / 0
   * - hold WNS, functional mode (ps)
     - +6.7
     - +8.5
     - +8.6
   * - latest clock pin (ps)
     - 351.5
     - 351.5
     - 351.5

At global route, trial B added 249 hold buffers (78 scan-only; run 20: 682)
with setup +2.7 ps (run 20: +7.5 ps). The scan shift test on trial B's clock
tree netlist (``make scan-test-cts``, 48 minutes in Icarus) ended ``BENCH
PASS`` with 0 mismatches on all eight chains. The shift test on a final
netlist of these chains has not run yet.

Clock tree stage on the 1.1 netlist
===================================

The first clock tree stage on the 1.1 RTL (a preview merge, read buffer of 14
entries, release 1.0's scan and clock scripts) gave a latest clock pin of
371.2 ps. The latest register sat behind a resampler bank gate of two
registers far apart, which three split rounds had left too heavy, so it got a
local tree of two buffer levels::

  u_frontend.u_resample/u_walk.g_bank[1].u_gate.u_icg_split1_1_split2_1_split3_1  ICGx4  out 319.8
  clkbuf_0_...                                                                    BUFx16f out 341.6
  clkbuf_1_1__f_...                                                               BUFx16f out 364.7
  u_frontend.u_resample/u_walk.g_bank[1].bank_q[20]$_SDFFE_PP0P_/CLK                 in  369.8

Up to five split rounds (17 and then 2 gates split in rounds 4 and 5) left no
gate with a local tree, and the latest clock pin fell to 342.9 ps.

With the scan re-stitch of trial B on the 1.1 netlist, ``repair_design`` in
the same session stopped::

  Signal 11 received
   2# odb::dbITerm::getInst() const
   3# sta::Network::isTopLevelPort(sta::Pin const*) const
   4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
   5# rsz::RepairDesign::repairDriver(...)

It stopped the same way with the scan stage's link buffers removed through
the timer (``delete_instance``, ``delete_net``) instead of odb, and not at all
without the re-stitch. The database written after the re-stitch, read in a
new session, repaired cleanly (1,624 hold buffers, latest clock pin
342.9 ps), so the stage now runs in two sessions.

Not run
=======

The density rule against 0.60 on the 1.1 netlist; detailed routing of any
of these trials; a fault test in which the scan stage's chain list is used
against the clock tree stage's netlist.
