=========================================================================
Run 17: bank gates split above 17.8 fF; register pairing of the RTL check
=========================================================================

Run 17 builds commit 6f92fce in a fresh clone: ``make cts THREADS=4`` from
02:24 to 02:45 UTC on the clone of 9d6b892 with the change that was then
committed unaltered as 6f92fce (the same content key), ``make grt
THREADS=8`` from 02:45 to 03:36 and ``make drt THREADS=12`` from 03:36. It
is trial 11's clock structure (the core gate as the H-tree's root) with the
bank gates split above 17.8 fF instead of 26.5 fF. Synthesis, floorplan,
power grid, placement and scan are those of run 14: their content keys are
unchanged, so their stage folders were copied from the build folder of run
16 (which had them from run 14) and not built again.

Run 16 (commit d238810, trial 11's clock tree without the split) had been
started in the session before in global route on 2 threads; that session
ended in its pin access and stopped it. It was started again on 8 threads
and stopped in its repair at 02:49, once run 17's clock tree stage was
judged better, so it has no figures.

Clock-pin slew at the typical corner, read on run 14
====================================================

Run 14's sign-off run found 63 of 20,996 register clock pins over the 60 ps
limit at the typical corner. Read again on run 14's final database with its
typical-corner SPEF (an OpenSTA session with only the typical Liberty, the
functional constraints and propagated clocks), grouped by the gate that
drives them:

* four gates drive every pin over 58 ps: ``ICGx8DC`` or ``ICGx6p67DC`` bank
  gates with 27 to 32 registers, 7.0 to 9.0 fF of routed wire and 18.7 to
  20.4 fF in all, over 19.5 to 20.3 um by 7.6 to 20.2 um;
* their own output slew is 22.9 to 28.3 ps, as sized; the farthest
  registers reach 63.7 to 71.8 ps, so the wire adds 35 to 49 ps;
* by gate size, the 1,225 gates up to ``ICGx5p33DC`` (17.8 fF) give at most
  50.9 ps at their registers, the 162 ``ICGx6p67DC`` and ``ICGx8DC`` gates
  a median of 38.1 ps and at most 71.8 ps.

The largest gates are not short of drive: their loads are spread so far
that the wire's resistance, not the gate, sets the slew. The clock tree
stage now splits every gate over 17.8 fF, so that no register gate is
larger than ``ICGx5p33DC`` (commit 6f92fce).

Trial 17 and run 17's clock tree stage
======================================

The clock tree stage of commit 6f92fce on run 14's scan database, figures
of the stage log and of ``tools/measure_clock.tcl`` on placement estimates
(slow corner):

==========================================  ============  ============
Figure                                      Trial 11      Run 17
==========================================  ============  ============
gates split (rounds 1 / 2 / 3)              not recorded  536 / 138 /
                                                          64
register gates larger than ``ICGx5p33DC``   162           0
latest register before repair (ps)          376.7         374.4
insertion min / mean / max (ps)             293.7 /       288.0 /
                                            341.7 /       341.0 /
                                            375.1         372.9
register skew (ps)                          81.4          84.9
SRAM clock pins (ps)                        298.8 to      299.2 to
                                            335.7         343.3
clock-pin slew, most (ps, slow corner)      58.7          55.1
setup / hold after repair (ps)              +11.5 / -1.4  +14.3 / -1.4
hold endpoints found (RSZ-0046)             3,280         3,324
==========================================  ============  ============

Global route, 02:45 to 03:36: 0 congested cells, setup +5.8 ps, hold +8.5 ps
(estimates), 482 hold endpoints found; worst slew 282.5 ps against 320 ps.

Detailed route, ECO and final stages
====================================

* Detailed route on 12 threads, 03:36 to 04:33: violations after each
  iteration 33,927, 4,515, 3,346, 161, 17, 2 and 0; 744.8 mm of
  wire, 41 minutes of routing, 21.2 GB at its peak.
* ``tools/measure_clock.tcl`` on the detailed route's database with its
  extracted parasitics (slow corner): clk insertion 264.7 / 321.0 /
  353.4 ps (min / mean / max), register skew 88.7 ps, SRAM clock pins 284.7
  to 314.7 ps; ``ring_clk`` 150.3 to 183.7 ps. The clock tree stage's
  estimate of the latest register (372.9 ps) was 19.5 ps high (run 14:
  26.6 ps).
* Registers over 350 ps: 52 of 20,437 (628 over 345 ps, 1,540 over
  340 ps), all under taps of clusters ``clk_htree_1_1_0_cluster_0``,
  ``clk_htree_1_1_2_cluster_2`` and the ungated registers' buffer
  ``clkbuf_3_2_0_clk_free`` (349.7 ps).

``tools/clock_stages.tcl`` on the same database, path to the latest
register::

    port clk                                                      0.0
    clk_head_buffer                   BUFx16f  in  45.4  out  75.4  stage 75.4
    u_gate_core.u_icg                 ICGx8DC  in  96.8  out 126.1  stage 50.7
    clk_htree_1_buffer                BUFx16f  in 135.8  out 163.5  stage 37.4
    clk_htree_1_1_buffer              BUFx16f  in 170.0  out 202.7  stage 39.2
    clk_htree_1_1_2_cluster_2_buffer  BUFx16f  in 216.5  out 245.1  stage 42.4
    ..._cluster_2_tap_1_buffer        BUFx16f  in 277.1  out 310.5  stage 65.4
    u_axi_rd.u_lvl_buffer/g_entry[9]... ICGx5  in 313.0  out 347.7  stage 37.1
    ...bank_q[24]/CLK                          in 353.4             stage  5.8

Against run 14 routed, the port and core gate stages together take 126.1 ps
to the core gate's output (run 14: the core gate at the head, 94.9 ps, then
the H-tree root buffer to 134.8 ps), and the tap stage is unchanged (65.4
against 65.0 ps). The cluster net that feeds the latest tap has 13.0 fF of
wire (7.8 fF of it coupling) and 2,126 ohm in its 49 segments (drt SPEF).

ECO stage (``flow/eco.tcl`` of commit 4650811, on 12 threads), 04:33 to
05:43:

* before repair, on the detailed route's parasitics: setup -31.9 ps and
  hold -0.6 ps; 23 slew violations;
* repair: 29 buffers on 21 nets and 2 resized cells for slew, no setup
  endpoint within the 10 ps margin after it, 43 hold endpoints within 6 ps
  and 34 hold buffers; 73 buffers added in all (counted in the database),
  75 instances added, moved or resized; after repair setup +10.6 ps, hold
  +6.0 ps (estimates for the new nets);
* 144 changed nets with new guides; all 112,241 signal nets routed again
  in detail: violations after each iteration 34,179, 4,558, 3,241, 131,
  10, 10 and 0; 744.8 mm, 45 minutes, 24.4 GB at its peak.

Final stage, ended 05:47, with its own extraction: setup +5.7 ps at the slow
corner, hold +3.2 ps at the fast corner, TNS 0; no slew, capacitance or
fanout violation reported; design area 35,163 um2.

``make -k -j4 signoff THREADS=12 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record``
in the same clone (pulled to commit c648139, which changes no flow file;
started 04:33 UTC, at the end of detailed route) ran the ECO and final
stages, then:

* ``make measure``: clk insertion 264.8 / 321.2 / 352.7 ps, register skew
  87.9 ps, SRAM clock pins 285.4 to 314.9 ps (the clock item fails on the
  350 ps limit); 110,777 logic cells, utilization 55.23%, SLVT 19.80% of
  cells (17.53% of cell area): the area item passes;
* ``make four-state``: ``FOURSTATE PASS`` on the final netlist;
* ``make handoff``: every view check passes: GDS (1,320,331 vias, 543 ports
  labelled), LEF, netlists (110,787 instances, Icarus builds it), SPEF at
  three corners (126 drivers without a load, every loaded net annotated),
  Liberty at three corners (12 arcs within 10 ps of the block, 5.4, 6.1
  and 6.9 ps at most), integrator SDC per mode (535 ports with a budget).

Run 17's sign-off run
=====================

The ``signoff-run`` part of the same ``make signoff``: ``signoff run
signoff/orb.toml -j 10 --record``, 06:00 to 07:21 UTC (81 minutes), beside
the scan shift test and the power measurement. The whole ``make -k -j4
signoff`` took 04:33 to 07:21, with the ECO and final stages.

**Verdict: SIGNOFF FAIL orb (not signed off): 24 passed; failed: drc,
slack, clocks, electrical.**

* slack, clocks, electrical: every item passes; each group failed only on
  its pending row (``orb:slack:setup/func/SS``, ``orb:clocks:slew/*``,
  ``orb:electrical:slew/*``), under which nothing failed any more. The rows
  are removed (commits 1cc8d06 and a61fbe5). Setup +5.7 ps at SS, hold
  +3.2 ps at FF (the run's figures); port skew passes at every corner.
* drc: 3 of 4 items; rule V1.S.2 (corner-to-corner spacing under 23 nm
  between two V1 vias with 5 nm M2 end-caps), 1 marker on the polygon from
  (277.506, 171.537) to (277.516, 171.561), in the 135 windows of 672 that
  the command draws. The first via is the router's V1 on the clock tap net
  ``clk_htree_1_1_3_cluster_2_tap_7`` at (277.497, 171.531), onto a bank
  gate's clock pin; the second spans (277.516, 171.558) to (277.534,
  171.576), belongs to no routed net of the final DEF and lies inside the
  ``ICGx5p33DC`` bank gate
  ``u_axi_rd.u_lvl_buffer/g_entry[11].u_entry.g_bank[4].u_gate.u_icg_split1_1``
  (orientation MX), whose LEF has V1 shapes in its pins and obstructions.
  The tech LEF states no corner-to-corner rule for V1, so the router
  cannot see the spacing (pending row).
* rtl: passes, 7 of 7 items, with the ``[[retimed]]`` entry; 2,178 points
  behind the listed registers never changed in the random cycles.
* Passing as well: lock, design, placement, size, structure, grid, bench,
  coverage, equiv, crossings, parasitics, corners, lvs, macros,
  exceptions, constrained, sdc, gatesim, routing, power (81.95 mW at TT,
  an estimate), mutants, ir (VDD 0.94%, VSS 0.83%), goals.
* Figures written to ``runs/signoff.csv``: setup 0.005679 ns, hold
  0.003224 ns, power 81.953 mW, 744,840 um of wire, 17,332 um2 of cells.

The project's checks in the same command: scan shift test PASS on all 8
chains; ``make measure``: clock item fails (352.7 ps against 350 ps), area
and power items pass (idle-to-full-load 4.26%, 1.323 / 31.037 mW); floorplan
check PASS; four-state test PASS.

Trial 18: twice the spacing on the clock distribution
=====================================================

Run 17's clock tree database through the global route stage as in
``main`` (unchanged since commit d238810), with the distribution-net rule of
commit 75a8465 put back in one changed form: the rule on the distribution
nets (the nets driven by ``clk_head_buffer``, ``clk_trunk_*_buffer``,
``u_gate_core.u_icg`` and ``clk_htree*_buffer``, tap buffers aside) is made
by ``create_ndr -name clock_distribution -spacing "M4:M7 *2"``, without a
width, so each layer keeps its default width and only the spacing to
neighbours doubles. The aim is the coupling part of the distribution wires'
capacitance (7.8 of 13.0 fF on the cluster net to run 17's latest tap),
which sets much of the 32.0 ps into the tap and the 21.4 ps into the core
gate. Placement estimates do not see spacing, so the trial is judged on the
detailed route's extracted parasitics (``tools/measure_clock.tcl``). It is
not in ``main``.

Global route on 3 threads, from 05:06 beside run 17's ECO stage and
sign-off run: 33 nets on the rule, 0 congested cells, setup -2.3 ps and
hold +4.6 ps (estimates; run 17: +5.8 and +8.5 ps). Detailed route on 12
threads started at 07:21, after run 17's sign-off run, with
``tools/measure_clock.tcl`` and ``tools/clock_stages.tcl`` chained after
it; it had not ended at this writing, and the trial is not judged.

Register pairing of the RTL check
=================================

Run 14's sign-off run failed the rtl check: 108 of 20,728 registers' next
states differed from the RTL, every difference through registers that the
check could not pair (21 of the RTL, 317 of the final netlist). Each was
read in run 14's synthesised netlist and, for the unnamed ones, in a Yosys
run of the synthesis steps (``synth -run :fine``, ``keep_hierarchy``,
``synth -flatten -run coarse:fine``, ``synth -run fine:``, ``rename -wire``,
without ABC) on run 14's canonical RTLIL, with the source attribute of each
flip-flop that kept no name:

* removed or merged bits: ``core_code[1]`` always equals ``core_code[0]``
  (answer codes 0 and 3); ``cross_q[33:31]`` of the orientation unit leave
  the word at the next 4-bit left shift and nothing reads them; the low
  bits of the resampler's ``group_last`` (``position_q`` and
  ``position_late_q`` [2:0]), ``pick_q[21:20]`` and the distributor's
  ``seg_row_q`` have no flip-flop of their name;
* recoded state machines: Yosys recodes the candidate writer's and the
  sequencer's ``state_q`` to one-hot registers and keeps a copy of the old
  3-bit state without a name (``$fsm$oldstate``; ``orb_cand_wr.sv`` line
  393, ``orb_seq.sv`` line 395), which ``list_stall`` and ``front_en``
  read;
* the distributor's ``clear_last_q``, loaded from a case table, becomes the
  read register of a ROM without a name (``proc_rom``), 8 flip-flops.

These registers are listed under ``[[retimed]]`` in the sign-off
configuration, as its documentation prescribes for registers that synthesis
moved or recoded. ``signoff run signoff/orb.toml --only rtl`` on run 14's
final netlist (its build folder, 4 threads):

* with the removed and merged bits listed (commit b232b01): FAIL, 10 of
  20,823 registers differ (``clear_last_q[7:0]``, ``list_stall``,
  ``front_en``), through the 14 unnamed flip-flops; 1,154 s;
* with the state machines and the ROM register added (commit 5ff1139):
  PASS, 7 of 7 items; 1,549 s. 1,589 of 63,686 compare points rest on the
  20,000 random cycles, and 1,460 points behind the listed registers (the
  second candidate list's address inputs among them) never changed in
  those cycles, so nothing exercised them there. This is a weakness of the
  pass: what the listed registers feed is compared only where the random
  cycles move it.

The synthesised netlist of run 17 is run 14's (same synthesis key), so the
entry holds for it. A change to synthesis that kept these registers' names
(no state machine recoding, no ROM extraction) would let the check prove
them instead; it is not made, as it would change every stage after
synthesis.
