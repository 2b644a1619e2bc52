==========================================================
Run 14: whole build from a clean checkout; trials 11 to 14
==========================================================

Run 14 is ``make -j4 signoff BUILD=build THREADS=10 SIGNOFF_THREADS=10
SIGNOFF_ARGS=--record`` in a fresh clone of commit f9b1290 with an empty
build folder: synthesis to the final database, the hand-off views and their
checks, the whole sign-off run, the four-state test, the measurements, the
scan shift test and the floorplan check, in one command. Its RTL is that of
commit 3a83a8a (resets, fold, core gate) and its clock tree stage that of
commit 10000b6, the structure of run 13. It was meant as the build of release
1.0; it was stopped before its sign-off run (section Run 14 stopped).

Trials 11 to 14 take run 14's scan-stage database (copied, so that only the
clock tree stage and what follows are built again) and change the clock
distribution.

Run 14 to the clock tree stage
==============================

Synthesis to the scan stage took 26 minutes. Clock tree stage
(``flow/cts.tcl``, slow corner, placement estimates):

* root gates copied 16 (AXI), 131 (back end, 3 of them for SRAMs) and 16
  (front end) times; 374, 138 and 64 gates split in three rounds; 1,318
  loads under 158 taps (6 to 12 loads each); 182 ungated registers behind
  12 buffers;
* register clock slew at most 58.7 ps, 0 of 20,996 pins over 60 ps;
* ungated registers 13.2 ps before the mean after 7 padding buffers;
* after timing repair: setup +11.6 ps, hold -1.4 ps (fast corner), 2,433
  hold buffers, design area 35,101 um2 (55% utilization);
* ``tools/measure_clock.tcl`` on the stage's database: clk insertion
  304.4 / 352.0 / 385.8 ps (min / mean / max), register skew 81.4 ps, SRAM
  clock pins 309.1 to 346.4 ps.

``tools/clock_stages.tcl`` on the tree before repair, path to the latest
register (387.4 ps)::

    port clk                                                 0.0
    u_gate_core.u_icg               ICGx8DC   in  78.4  out 104.7  stage 104.7
    clk_htree_buffer                BUFx16f   in 119.8  out 150.5  stage  45.8
    clk_htree_1_buffer              BUFx16f   in 164.3  out 193.6  stage  43.1
    clk_htree_1_0_buffer            BUFx16f   in 204.8  out 234.0  stage  40.3
    clk_htree_1_0_2_cluster_0       BUFx16f   in 246.4  out 273.6  stage  39.6
    ..._cluster_0_tap_3_buffer      BUFx16f   in 302.1  out 341.1  stage  67.6
    u_record.g_bank[1].u_gate       ICGx5     in 346.8  out 383.2  stage  42.0
    u_record.g_bank[1].bank_q[3]/CLK          in 387.4          stage   4.3

The port stage (78.4 ps to the core gate's clock pin) is 23.4 ps over its
55 ps budget: the port's driving cell (``BUFx4``, RVT) drives 69 um of wire,
the core gate's 5.9 fF clock pin and the ungated tree's buffer. The tap stage
(67.6 ps against 40 ps) is 28.5 ps of wire from the cluster buffer to a tap
78 um away and 39.0 ps of the tap buffer driving its 12 gates.

Run 14 to detailed route
========================

Stage ends (stamps of the build folder, UTC): synthesis 13:51, scan 14:05,
clock tree 14:25, global route 15:17, detailed route 16:42.

* Global route: 0 congested cells; setup +9.1 ps, hold +9.6 ps (estimates
  from the global routes), 457 more hold buffers.
* Detailed route: 0 violations after the last iteration, 733.4 mm of wire,
  59 minutes of routing on 10 threads, 20.6 GB at its peak.
* ``tools/measure_clock.tcl`` on the detailed route's database with that
  stage's extracted parasitics (slow corner): clk insertion
  273.3 / 328.1 / 359.2 ps (min / mean / max), register skew 85.9 ps, SRAM
  clock pins 286.0 to 314.1 ps. The clock tree stage's estimate of the
  latest sink (385.8 ps) was 26.6 ps high.

``tools/clock_stages.tcl`` on the same database, path to the latest register
(359.2 ps)::

    port clk                                                 0.0
    u_gate_core.u_icg               ICGx8DC   in  69.5  out  94.9  stage  94.9
    clk_htree_buffer                BUFx16f   in 105.8  out 134.8  stage  39.9
    clk_htree_1_buffer              BUFx16f   in 145.6  out 172.3  stage  37.4
    clk_htree_1_1_buffer            BUFx16f   in 178.7  out 210.6  stage  38.3
    clk_htree_1_1_0_cluster_0       BUFx16f   in 221.3  out 250.5  stage  39.9
    ..._cluster_0_tap_0_buffer      BUFx16f   in 277.4  out 315.5  stage  65.0
    u_gate_back.u_icg_copy_104      ICGx5     in 319.8  out 354.8  stage  39.3
    u_lists/u_ctrl.ctx_q[0][42]/CLK           in 359.2          stage   4.4

The latest register is 9.2 ps over the 350 ps target. The port stage and the
tap stage remain the two over their budgets (69.5 ps against 55 ps; 65.0 ps
against 40 ps, of which 26.9 ps is the wire into the tap).

Run 14: ECO and final stages
============================

ECO stage (``flow/eco.tcl``), ended 18:42: before repair, on the detailed
route's extracted parasitics, setup +9.3 ps and hold -1.4 ps. Repair found
15 slew violations (18 buffers), 1 setup endpoint within the 10 ps margin
and 15,218 endpoints within the 20 ps hold margin, for which it inserted 114
hold buffers; the stage reported 13,660 instances added, moved or resized by
the repair and the detailed placement after it. It then removed the wires
of all 125,413 signal nets, routed them globally anew and detailed-routed
them: 0 router markers, 752.5 mm of wire (733.4 mm before), 66 minutes on 10
threads, 24.2 GB at the peak.

Final stage, ended 18:50, with its own extraction:

* setup -43.6 ps at the slow corner, TNS -204.7 ps: the worst path runs
  from a front-end control register (clock at 349.9 ps) through an
  ``AND2x2`` driving 13 loads at 254 ps of slew and an ``AND4x1`` at 238 ps
  to a line-buffer column register clocked at 271.5 ps (early);
* hold +1.1 ps at the fast corner;
* ``tools/measure_clock.tcl`` on the final database with the final SPEF:
  clk insertion 275.0 / 331.2 / 366.0 ps (min / mean / max), register skew
  91.0 ps, SRAM clock pins 292.7 to 325.1 ps; ``ring_clk`` 152.2 to 183.6
  ps. The latest register is the same list context register behind the same
  tap as before the ECO stage, 6.8 ps later;
* ``tools/measure_area.py``: 123,949 cells, utilization 56.77%, SLVT 17.58%
  of cells (limit 28%): MEASURE PASS.

The ECO stage makes the block worse than its input: 9.3 ps of setup slack
became -43.6 ps, and the latest clock sink moved 6.8 ps later. Its repair is
judged on the detailed route's parasitics, but every signal net, the clock
nets among them, is then routed again from scratch, so the parasitics that
the repair saw are not those of the result, and the stage does not extract
or time its own result. The stage routes anew because an incremental global
route stopped with GRT-0265 in run 11. The fix is for the ECO stage to keep
the routes of the nets that it did not change, or to extract its result and
repair again; neither is written yet.

Run 14 stopped
==============

After the final stage, ``make -j4 signoff`` wrote the GDS and the views of
the three corners and ran the four-state test beside them. Before it was
stopped:

* GDS check (``tools/check_gds.py``): PASS, one top cell, 290,535 instances
  of 212 masters and 1,381,458 vias as in the database, 543 ports with all
  their labels;
* four-state test (``make four-state``, Icarus): ``FOURSTATE PASS`` on the
  RTL and on run 14's final netlist, the first netlist to pass it (run 10's
  failed on ``m_axi_wlast``, ``m_axis_tlast`` and ``m_axi_arvalid``);
* every view written by ``make handoff`` and checked (``make
  handoff-check``), each PASS:

  - GDS, above;
  - LEF (``tools/check_lef.py``): ports, directions and pin sides;
  - netlists ``orb_top.v`` and ``orb_top_logic.v``
    (``tools/check_netlist.py``), both built in Icarus;
  - SPEF of the slow, typical and fast corners (``tools/check_spef.tcl``):
    every loaded net of the logic netlist annotated, 125,470 nets, 126
    drivers without a load;
  - Liberty of the three corners, each written in a session of its own
    (``tools/check_liberty.tcl``): every RTL port, 12 arcs within 10 ps of
    the block's own timing at that corner, largest difference 6.6 ps (slow
    and typical) and 7.7 ps (fast);
  - integrator SDC of ``func`` and ``shift`` (``tools/check_sdc.tcl``).

The sign-off run (``signoff run signoff/orb.toml -j 10 --record``) started
at 19:04; by 19:22, when ``make signoff`` was stopped to land within the
session, five checks had ended, each PASS: ``lock`` (2 of 2 items),
``design`` (14 of 14), ``bench`` (15 of 15, 84 s; the runs took 88 s against
the 40 s that the command asks for), ``coverage`` (3 of 3) and ``mutants``
(2 of 2, 509 s). The other checks, the power measurement and the scan shift
test had not finished. ``make measure`` had already failed its clock item on
the 350 ps insertion limit (366.0 ps) and passed its area item. Run 14 has no verdict, and release 1.0 has not been
made. The build folder keeps every stage through the views, so that a
later ``make signoff`` in a checkout of f9b1290 continues from there.

Run 14's sign-off run, resumed
==============================

Run 14's build folder survived into the next session, so its ``make -j4
signoff`` was run again in the same clone of f9b1290, from 23:19 UTC: every
stage through the views and their checks was kept by its content key, and
the sign-off run, the measurements and the scan shift test ran anew. The
sign-off run of that command failed 24 of its checks at once on missing
files: run 14 was started with ``BUILD=build``, and ``signoff/orb.toml``
reads the final database and the netlists from ``build/orb``. A link from
``build/orb`` to the build folder itself was added by hand, and ``make
signoff-run BUILD=build THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
was run again from 23:36; the Makefile now refuses ``make signoff`` with any
other ``BUILD`` than ``build/orb``.

Results of the sign-off run (``signoff run signoff/orb.toml -j 8
--record``):

* pass: lock, size, structure, placement, design, grid, bench (15 of 15,
  340 s), coverage, equiv (6 of 6), lvs (7 of 7), crossings, parasitics,
  corners (11 of 11), constrained (19 of 19), exceptions, sdc (21 of 21),
  macros (19 of 19), power (4 of 4), gatesim (22 of 22);
* not applicable: frozen, rebuilt, antenna (the kit has no antenna rules);
* slack, 41 of 42 items: setup in ``func`` at the slow corner -43.6 ps, 28
  of 44,702 endpoints, -394.8 ps in all, worst from
  ``u_frontend/u_ctrl/u_ctrl.g_bank[2].bank_q[24]`` to
  ``u_frontend/u_linebuf/u_column.g_bank[1].bank_q[20]``, as the final
  stage's own extraction read. Hold passes at the fast corner in both
  modes, and setup in ``shift`` and at TT and FF;
* electrical, 9 of 13 items: slew over the 320 ps limit at 25 pins at the
  slow corner (343.4 ps at most, the scan input of
  ``u_backend/u_tile_fetch/u_multiply.g_bank[1].bank_q[7]``) and at 15 at
  the fast corner, in both modes. The ECO stage repaired slew with 20%
  margin before it routed every net again;
* clocks, 14 of 17 items: port skew passes at every corner, so its pending
  row (run 10's 11 port registers) is removed; clock-pin slew at the
  typical corner fails at 63 of 20,996 register clock pins, 71.8 ps at most
  at ``u_frontend/u_column_history.g_bank[1].bank_q[23]`` (run 10: 4 pins,
  64.2 ps). The clock tree stage estimated 58.7 ps at most at the slow
  corner; the gates over the limit have not been read yet.

* ir, routing, drc (3 of 3), mutants (2 of 2) and goals pass;
* rtl, 5 of 6 items: 108 of 20,728 registers' next states differ from the
  RTL. Every difference comes through registers that the check could not
  pair: 21 of the RTL (``u_backend.u_orient.cross_q[33:31]``,
  ``u_lists.u_distrib.seg_row_q[7:6]`` and 16 more) and 317 of the final
  netlist (the level buffer's ``bank_q[25]`` of every entry, and others).
  Synthesis merged or recoded them after the RTL change of commit 3a83a8a;
  the check asks for their names to be kept or for them to be listed as
  retimed (``signoff help logic``, not yet read for this).

Verdict, at 01:24 UTC after 6,457 s (108 minutes): ``SIGNOFF FAIL orb (not
signed off): 24 passed; failed: rtl, clocks, electrical; open: slack``.
Figures recorded in ``runs/signoff.csv``: setup slack -43.6 ps, hold slack
+2.1 ps, power 82.50 mW at the typical corner, cell area 18,312.1 um2,
105,742 synthesized cells, 752,462 um of wire.

Project checks of the same command (``make -j4 signoff``):

* scan shift test (``tests/scan``, Icarus, 84 minutes): all eight
  chains shift with 0 mismatches, ``BENCH PASS``;
* ``make measure``: clock item fails on the 350 ps limit (366.0 ps);
  area passes (56.77%, SLVT 17.58%); power passes: idle-to-full-load
  ratio of the routed netlist 4.29% (1.3473 mW idle, 31.4399 mW over the
  workload's sustained window, typical corner, every pin annotated);
* floorplan check: PASS; four-state test: ``FOURSTATE PASS`` (run 14's
  first session).

Trial 11: the core gate as the H-tree's root
============================================

The port drives only a ``BUFx16f`` head buffer at the first free point of the
trunk; the head buffer drives the trunk to the middle of the core and the
ungated tree's buffer; the core gate stands at the middle of the core in
place of the H-tree's root buffer (commit c9b1b31). Clock tree stage, same
figures as above:

==========================================  ==========  ==========
Figure                                      Run 14      Trial 11
==========================================  ==========  ==========
port stage (ps)                             78.4        54.7
trunk head (ps)                             26.3        31.6
H-tree root (ps)                            45.8        51.5
latest register before repair (ps)          387.4       376.7
insertion min / mean / max after repair     304.4 /     293.7 /
(ps)                                        352.0 /     341.7 /
                                            385.8       375.1
register skew (ps)                          81.4        81.4
SRAM clock pins (ps)                        309.1 to    298.8 to
                                            346.4       335.7
setup / hold after repair (ps)              +11.6 /     +11.5 /
                                            -1.4        -1.4
hold buffers                                2,433       4,042
==========================================  ==========  ==========

The core gate as the root costs 5.7 ps more than the root buffer, the head
buffer 5.3 ps more than the core gate at the head, and the port stage gains
23.7 ps: 10.7 ps off every gated sink. The stage found hold violations at
about as many endpoints (3,280 against 3,335) but reported 1,609 more hold
buffers inserted.

Idle-to-full-load ratio of trial 11's clock tree netlist (``make -f
tests/measure/Makefile check-power``, typical corner, no wires, the
workload's sustained window and the ``idle`` run): 1.336 mW idle against
30.669 mW, 4.36% (run 13's clock tree stage, on its own placement:
1.333 mW, 4.34%). The head buffer and its 86 um of wire now toggle at idle;
the ratio stays far inside the 15% target.

Where the hold buffers go. The buffers named ``hold*`` in the clock tree
stage's database, followed to the pins they drive: in run 14, 2,258 such
buffers, of which 1,802 drive scan inputs only, 147 scan inputs and logic,
267 data inputs and 40 other logic; in trial 11, 2,200, of which 1,792 drive
scan inputs only. Four in five are on scan-shift links at the fast corner:
the chains are stitched before the tree, and a link between two registers
behind different gates (1,571 such links in run 12) has no common clock
path below the tap or cluster buffer, so the 5% derates apart, it needs a
buffer. The gates number 1,397, so reordering the chains by gate would not
make the links between gates much fewer.

Trials 12 and 13: cluster buffers placed otherwise
==================================================

Both on trial 11's structure, to shorten the wire from the cluster buffer to
its farthest tap. In trial 11 the 24 cluster buffers reach their farthest tap
over 50.4 um (median) to 80.4 um (Manhattan, placement).

* Trial 12: the cluster buffer three quarters of the way from its region's
  buffer to its group's centre, not halfway. Latest register 383.6 ps: the
  wire into the farthest tap of another cluster grew to 42.4 ps (stage
  80.0 ps). Hold buffers 3,901; setup +11.3, hold -3.1 ps.
* Trial 13: clusters of at most 48 loads instead of 96. Latest register
  378.6 ps: the tap stage fell to 50.2 ps, but the level-2 buffers, with
  twice as many cluster buffers to drive, took 50.7 ps and the cluster
  stage 49.5 ps. Hold buffers 3,960; setup +9.0, hold +5.2 ps.

Neither is kept: the distance from the level-2 buffer to the farthest tap
stays, and the stages share it out without removing it.

Trial 14: wide wires on the clock distribution
==============================================

The wires into the core gate (86 um, 20.9 ps), the H-tree levels and the
taps (78 um, 28.6 ps) are about 90 ps of the 376.7 ps of trial 11. The
global route stage now puts the 32 nets from the trunk's head buffer to the
cluster buffers on a non-default rule of twice the width and twice the
spacing on M4 to M7, which halves their resistance (the tap nets and the
gates' nets keep the default rule). Placement estimates do not see the
width, so the trial is judged on the routed, extracted database. The change
is a procedure in the global route stage that creates the rule
(``create_ndr``) and sets it on the output nets of the head, trunk, core
gate, H-tree and cluster buffers, found by name pattern; it is not in
``main``.

Trial 14 took trial 11's clock tree database through global route
(``make grt THREADS=4``): 0 congested cells, setup +9.8 ps, hold +6.6 ps
(estimates), 234 more hold buffers (run 14: 457). Detailed route on 4 threads,
beside run 14's detailed route and ECO stage, reported 34,791 violations
after its first iteration against run 14's 33,254, so the wide nets did not
crowd the router. The trial was stopped in its second iteration, when the
two routers held 43 of the machine's 47 GB, to leave run 14 room to finish
its ECO stage and views within the session. It is not judged.
