============================================
Run 18: clean build with the V1 repair stage
============================================

Run 18 builds commit ca88c8b from a fresh clone with an empty build folder
in one command, ``make -k -j4 signoff THREADS=12 SIGNOFF_THREADS=10
SIGNOFF_ARGS=--record``, from 11:43 to 14:11 UTC (2 hours 28 minutes). The
commit adds the V1 repair stage (``flow/via_repair.tcl`` and
``tools/via_corner_pairs.py``) between the ECO and final stages; every
other flow file is as in run 17 (commit 6f92fce, ECO stage onward on
c648139).

Corner spacing of V1 vias
=========================

Run 17's sign-off DRC found one marker of rule V1.S.2 of the ASAP7 DRC deck
(corner-to-corner spacing under 23 nm between two diagonal V1 vias with
5 nm M2 end-caps): a router V1 on a clock tap net next to a V1 inside an
``ICGx5p33DC`` bank gate. The tech LEF gives V1 an 18 nm spacing and no
corner rule, so the detailed router cannot see it.

``tools/via_corner_pairs.py`` lists every router V1 on a signal or clock
wire that sits diagonally to a V1 of a placed cell (its pins and
obstructions from the cell LEF, moved by the instance's transform) closer
than 23 nm corner to corner. It checks the 23 nm minimum only; the deck's
27 and 30 nm minimums for vias without end-caps (V1.S.3, V1.S.4) are left
to the sign-off DRC. On run 17's final database (read in the session
before this record) it counted 327,865 cell V1 and 347,733 router V1 vias,
and found 2 pairs under 23 nm; 3,778 router-to-cell pairs are under 27 or
30 nm and 1,246 router-to-router pairs under 27 nm, none of which the deck
flagged in run 17's sign-off.

``flow/via_repair.tcl`` reads the ECO stage's database and the finder's
list, removes the wires of each listed net, puts a V1 obstruction 5 nm
wider on each side (the deck's 23 nm less the LEF's 18 nm) over the cell's
via, runs the detailed router, removes the obstructions and fails if any
net is unrouted or the router leaves a marker. The Makefile runs the
finder again on the result with ``--expect-none``, which fails the stage
on any pair left.

The finder's failing case: on run 18's ECO database it exits 1 with
``--expect-none`` and lists 2 pairs (log kept outside the checkout, this
session)::

    clknet_3_6_0_clk_free 129470 100278 129488 100296 u_seq/g_entry\[1\].u_entry.g_bank\[3\].u_gate.u_icg 18.4
    clk_htree_1_1_3_cluster_2_tap_7 277516 171558 277534 171576 u_axi_rd.u_lvl_buffer/g_entry\[11\].u_entry.g_bank\[4\].u_gate.u_icg_split1_1 20.6

The second is run 17's sign-off marker; the first lies in a window that the
sign-off DRC did not draw.

Run 18's stages
===============

Stage end times (UTC, the stage key's time stamp): synthesis 11:47,
floorplan 11:47, power grid 11:49, placement 11:52, scan 11:53, clock tree
12:01, global route 12:21, detailed route 12:45, ECO 13:13, V1 repair
13:27, final 13:30. Every stage's result equals run 17's where both report
it: the clock tree stage found 3,324 hold endpoints and inserted 4,401 hold
buffers, global route 482 and 487; detailed route ended with 0 violations
(peak 21.0 GB); the ECO stage added 73 buffers (75 instances added, moved
or resized), gave 144 changed nets new guides and routed all 112,241
signal nets again with 0 router markers. The flow repeats exactly at a
fixed thread count.

V1 repair stage, 13:13 to 13:27:

* 2 pairs, 2 nets routed again around 2 V1 obstructions; the router kept
  every other wire (744,841 um of wire after its first iteration, 744,840 um
  at the end, as before) and ended with 0 violations; its detailed routing
  took 6 minutes 56 seconds on 12 threads, 20.6 GB at its peak;
* the finder on the result: 0 pairs.

Final stage: setup +5.7 ps at the slow corner, hold +3.2 ps at the fast
corner, the same as run 17.

Project checks in the same command:

* ``make measure``: clk insertion 264.8 / 321.2 / 352.7 ps (min / mean /
  max, slow corner), register skew 87.9 ps, SRAM clock pins 285.4 to
  314.9 ps: the clock item fails on the 350 ps limit; ``ring_clk`` 150.6
  to 181.6 ps. Area: die 311.202 x 208.170 um (64,782.92 um2), 110,777
  logic cells, utilization 55.23%, SLVT 19.80% of cells: passes. Power:
  idle-to-full-load 4.26% (1.3226 / 31.0369 mW standard-cell power at the
  typical corner, every pin annotated): passes;
* ``make four-state``: ``FOURSTATE PASS``;
* ``make handoff``: every view check passes;
* scan shift test on the final netlist: 8 chains, 0 mismatches, 38 minutes
  in Icarus;
* floorplan check: passes.

Run 18's sign-off run
=====================

``signoff run signoff/orb.toml -j 10 --record``, 13:36 to 14:11 UTC
(2,082 s).

**Verdict: SIGNOFF FAIL orb (not signed off): 27 passed; failed: drc; not
applicable: frozen, antenna, rebuilt, levels, faults, record.**

* drc: 3 of 4 items. The deck ran its 258 rules on 135 of the 672
  windows; the one failing item is the pending row
  ``orb:drc:rule/V1.S.2``, under which nothing fails any more. The row is
  removed (commit 9d7e33f).
* slack: 42 of 42. Setup +5.679 ps (SS), +139.9 ps (TT), +194.2 ps (FF) in
  ``func``; hold +11.5 ps (SS), +11.1 ps (TT), +3.2 ps (FF) in both modes;
  ``shift`` setup +411.6 / +584.4 / +677.9 ps.
* clocks: 16 of 16. Port skew of ``clk`` 37.6 ps (SS), 31.1 ps (TT),
  28.3 ps (FF) against 47.05 ps, 0 of 467 port registers over; clock-pin
  slew at TT 54.3 ps at most, 0 of 20,996 pins over 60 ps.
* electrical: 13 of 13, no pin over a slew or capacitance limit at any
  corner.
* ir: VDD 0.94%, VSS 0.83% (limit 3%). power: 81.955 mW at TT, an estimate
  on the SRAMs' typical-only model.
* rtl: 7 of 7, with the ``[[retimed]]`` entry; 2,306 of 63,680 compare
  points rest on 20,000 random cycles, 2,179 of them never changed.
* Passing as well: lock, placement, size, structure, design, grid, bench,
  crossings, coverage, equiv, lvs, parasitics, corners, macros,
  constrained, exceptions, sdc, routing, gatesim, mutants, goals
  (0.980 Gpixel/s).
