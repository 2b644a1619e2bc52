=============================================================
Run 15: wide clock distribution, ECO stage with 6 ps of margin
=============================================================

Run 15 builds commit 75a8465: the clock tree stage of trial 11 (the core
gate as the H-tree's root) and the wide rule on the 32 clock distribution
nets of trial 14, both routed for the first time. Synthesis, floorplan,
power grid, placement and scan are those of run 14: their content keys are
unchanged, so their stage folders were copied from run 14's build folder
and not built again. Trial 15 takes run 14's detailed route database through
the ECO stage again, to find why that stage turned +9.3 ps of setup into
-43.6 ps.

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
