===================================================================
Run 15: wide clock distribution stopped; ECO stage with 6 ps margin
===================================================================

Run 15 builds commit 75a8465 (``make drt BUILD=build THREADS=8`` in a fresh
clone, started 20:03 UTC): the clock tree stage of trial 11 (the core gate as
the H-tree's root) and the wide rule on the 32 clock distribution nets of
trial 14, both to be routed for the first time. Synthesis, floorplan, power
grid, placement and scan are those of run 14: their content keys are
unchanged, so their stage folders were copied from run 14's build folder and
not built again. Run 15 was stopped in detailed route (section Run 15).
Trials 15 and 16 take run 14's detailed route database through the ECO
stage again, to find why that stage turned +9.3 ps of setup into -43.6 ps
and to try the changed stage.

Run 15
======

* Clock tree stage, ended 20:25: the figures of trial 11, the same
  placement and script (latest register 376.7 ps before repair, clock-pin
  slew at most 58.7 ps, 0 of 20,996 pins over 60 ps); setup +11.5 ps, hold
  -1.4 ps; RSZ-0046 found 3,280 hold endpoints and RSZ-0032 reported 4,042
  hold buffers.
* Global route, ended 21:19: 32 nets on the wide rule, 0 congested cells,
  933.2 mm of global routes, setup +9.8 ps, hold +6.6 ps (estimates), 234
  more hold buffers; the figures of trial 14.
* Detailed route on 8 threads, from 21:19: violations after each iteration
  34,791, 5,018, 3,644, 503, 333, 284, 269, 241 and 229 (run 14 at the same
  point: 33,254, 4,306, 2,697, 64, 5, 5, 0). The marker report after
  iteration 5 held 284 markers, 276 of them Rect Only, on M4 (159) and M5
  (117), every one on one of 28 of the 32 wide nets. The router does not
  remove them.

The cause is in the technology LEF of the kit: M4 and M5 allow only the
widths of their LEF58_WIDTHTABLE (24, 120, 216, 312 and 408 nm on M4) and
are RECTONLY; M6 allows 32, 160, 288 nm and wider. Twice the default width,
48 nm on M4 and M5 and 64 nm on M6, is none of them, so each jog and via of
a wide net leaves a shape that the router flags and cannot repair. Run 15
was stopped at 23:15, in the ninth iteration, without a database; trial 14's
judgement after one iteration had missed this. The wide rule is taken out of
the global route stage again. A rule for the distribution would need widths
of the table (120 nm on M4 and M5, five tracks' worth) or spacing alone.

Why run 14's ECO stage failed
=============================

Run 14's ECO stage repaired hold with 20 ps of margin at the fast corner.
Its log gives ``RSZ-0046 Found 15218 endpoints with hold violations`` and
``RSZ-0032 Inserted 114 hold buffers``, but the hold repair's own table ends
at +2.8% of area. The instances of run 14's ECO database against those of
its detailed route database (odb, every instance by name, location and
cell; fillers and decaps aside): 13,658 new instances, 13,640 of them
``BUFx2`` hold buffers (13,328 at the top level of the hierarchy), 2 resized,
0 moved. The stage's count of "13,660 instances added, moved or resized" was
right; the hold repair's message was not.

Those 13,640 buffers went into the gaps of a routed block. The stage then
routed all 125,413 signal nets again (752.5 mm against 733.4 mm), and the
worst path of the final stage runs through line-buffer nets that grew: an
``AND2x2`` driving 45.5 fF at 254 ps of slew, an ``AO21x1`` and an
``AND4x1`` at 238 ps. The hold margin of 20 ps was chosen because every net is
routed again (run 8: repair with 10 ps left -2.5 ps once routed again); with
a hold distribution as steep as run 14's, that margin costs more than the
reroute it guards against.

The ECO stage now holds 6 ps of hold margin, the closing notes' 4 to 6 ps
between the SoC's flat timing and the block's own, and counts the buffers
that it added from the database rather than from RSZ-0032.

Trial 15: ECO stage on run 14's detailed route, 6 ps of margin
===============================================================

Run 14's detailed route database and SPEF, ``flow/eco.tcl`` with 6 ps of hold
margin, 6 threads, beside run 15:

* before repair: setup +9.3 ps, hold -1.4 ps (as run 14);
* repair: 18 slew buffers and 1 resized cell as in run 14, 1 setup endpoint
  within the 10 ps margin, 39 endpoints within the 6 ps hold margin, 38 hold
  buffers; 57 buffers added in all (counted in the database), 59 instances
  added, moved or resized;
* after repair, with placement estimates for the new nets: setup +12.2 ps,
  hold +6.1 ps.

The trial also tried to keep the routes of the unchanged nets. It ran a
global route in the session before repair (``global_route`` routed 0 nets,
every net having its wires), repaired between ``global_route
-start_incremental`` and ``-end_incremental``, and destroyed the wires of
the 116 nets of changed cells only. The detailed router kept the other
wires: after its first iteration the block had 733,462 um of wire (733,399
um after run 14's detailed route) and 1,211 violations (run 14's ECO stage,
every wire destroyed: 33,332). In its second iteration, at 90% with 310
violations, it stopped: ``DRT-1231 Pin
u_frontend/u_linebuf/g_line[1].u_word.g_bank[3].bank_q[17]$_DFFE_PP_/SI does
not have access point``, a scan input of an unchanged register. Run 8
stopped the same way. The trial has no routed result.

The ECO stage (commit of this record) therefore keeps the incremental global
route, so that only the changed nets get new guides and every other net
keeps the global route stage's guide, and then destroys every signal net's
wires and routes all of them in detail on those guides, as the closing
notes for ASAP7 advise against DRT-1231. Run 14's stage routed globally anew
instead, so that every net had a new guide.

Trial 16: the changed ECO stage on run 14's detailed route
==========================================================

``flow/eco.tcl`` of commit 4650811 on run 14's detailed route database and
SPEF, 6 threads, started 23:19 UTC beside run 14's sign-off run:

* repair as in trial 15: 57 buffers added, 38 of them hold buffers; after
  repair setup +12.2 ps, hold +6.1 ps (estimates for the new nets);
* 116 changed nets with new guides from the incremental global route; then
  all 111,812 signal nets routed again in detail on their guides;
* detailed route: pin access, then the first iteration at 80% with 15,604
  violations at 00:52 UTC, about run 14's ECO stage's count at that point
  (16,164).

The first iteration ended with 33,146 violations (run 14's ECO stage:
33,332), and the second stood at 60% with 16,932 (run 14's: 17,371) when the
session ended at 01:25 UTC and stopped every run. The final stage had not
started. The trial is not judged: the question it was to answer, whether
6 ps of hold margin holds once every net is routed again on the same guides,
goes to run 16, whose ECO stage is the same script.
