====
Runs
====

The stage figures of the clock insertion budget by trial and run are in
``clock_budget.rst``.

Each row is one run of the flow. Slack is setup slack at the slow corner in
``func`` mode, with ideal clocks before the clock tree. Hold, overflow and DRC
are given once the run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell and macro area (um2)
     - Record
   * - 1
     - not recorded (23:25)
     - 2
     - place
     - -113.7
     - -41,116
     - not run
     - not run
     - not run
     - 40,452
     - Run 1: first synthesis and placement, two lanes
   * - 2
     - not recorded (00:30)
     - 1
     - place
     - -35.4
     - -306.5
     - not run
     - not run
     - not run
     - 37,458
     - Run 2: one lane, placement
   * - 3
     - 08aa9f2
     - 1
     - place
     - +4.1
     - 0
     - not run
     - not run
     - not run
     - 34,924
     - Run 3: front-end stages split, tile buffer gone
   * - 4
     - bd8af42
     - 1
     - place
     - +44.8
     - 0
     - not run
     - not run
     - not run
     - 32,495
     - Run 4: gated register banks, trial netlist at 941 ps
   * - 5
     - 511051b
     - 1
     - place
     - +51.7
     - 0
     - not run
     - not run
     - not run
     - 32,500
     - Run 5: the trial netlist as it lands
   * - 6
     - 3f9f6ec
     - 1
     - sign-off run
     - +12.8 (sign-off, extracted)
     - 0
     - -3.7 ps (sign-off, fast corner, 7 endpoints)
     - 0
     - 0 router markers; sign-off drc passes
     - 34,886
     - Run 6: first full pass, scan, clock tree and route
   * - 7
     - d51dbb9
     - 1
     - detailed route, stopped
     - -16.9 (global route, estimated)
     - -109.7
     - +2.8 ps (global route, fast corner)
     - 0
     - 45,826 after the first iteration; stopped
     - 35,292
     - Run 7: bank gates sized by load, SLVT clock cells, routed ECO
   * - 8
     - 083bb53
     - 1
     - detailed route
     - -4.0 (global route, estimated)
     - -15.0
     - -7.7 ps (global route, fast corner)
     - 0
     - 0 router markers; sign-off not run
     - 35,289
     - Run 7: bank gates sized by load, SLVT clock cells, routed ECO (section on run 8)
   * - 8a
     - 9bcefb1
     - 1
     - sign-off
     - +11.3 (final stage's own extraction)
     - 0
     - -2.5 ps (sign-off, fast corner, 1 endpoint)
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 35,368
     - Run 8: ECO on the routed block, final database and whole sign-off
   * - 8b
     - 9cc325b
     - 1
     - sign-off
     - +4.0 (final stage's own extraction)
     - 0
     - +5.0 ps (final stage's own extraction, fast corner); sign-off passes hold
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 36,355
     - Run 8: ECO on the routed block, final database and whole sign-off
   * - 9
     - trial (trunk only)
     - 1
     - global route
     - -24.6 (global route, estimated)
     - -298.3
     - +1.1 ps (global route, fast corner)
     - 0
     - detailed route stopped after 10 minutes
     - not measured
     - Run 8: ECO on the routed block, final database and whole sign-off (run 9 trial)
   * - 9b
     - f3edd2f (trial)
     - 1
     - global route
     - 0.0 (global route, estimated)
     - 0
     - -2.4 ps (global route, fast corner)
     - 0
     - not run
     - not measured
     - Run 8: ECO on the routed block, final database and whole sign-off (run 9 trial)
   * - 10
     - 95250b8
     - 1
     - sign-off
     - +6.3 (final stage's own extraction)
     - 0
     - +9.3 ps (final stage's own extraction, fast corner)
     - 0
     - 0 router markers; sign-off DRC and LVS pass; sign-off setup -0.2
       ps (SS, one endpoint), hold +9.3 ps (FF)
     - 36,578
     - Run 10: scan-enable tree by location, bank gates sized for the typical corner
   * - 11
     - c38a31e (flow 30d2d11)
     - 1
     - detailed route; ECO stage stopped (GRT-0265)
     - +4.8 (global route, estimated)
     - 0
     - -5.9 ps (global route, fast corner); -10.2 ps before ECO repair
     - 0
     - 0 router markers
     - not measured
     - Run 12: clock distribution for 350 ps (section Run 11)
   * - 12
     - working state before 3a83a8a and 10000b6, not in the history
       (RTL without the core gate)
     - 1
     - detailed route (ECO stage not run)
     - +5.8 (global route, estimated)
     - 0
     - +6.9 ps (global route, fast corner)
     - 0
     - 0 router markers
     - 35,130 at the clock tree stage (orb13)
     - Run 12: clock distribution for 350 ps
   * - 13
     - RTL of 3a83a8a, clock tree stage of 10000b6
     - 1
     - clock tree
     - +10.5 (clock tree stage, estimated)
     - 0
     - -1.4 ps (clock tree stage, fast corner)
     - not run
     - not run
     - not measured
     - Run 12: clock distribution for 350 ps (section Run 13)
   * - 14
     - f9b1290, fresh clone, empty build folder
     - 1
     - sign-off run, resumed from the build folder: ``SIGNOFF FAIL``, 24
       checks passing (rtl, clocks, electrical fail; slack open)
     - +9.3 (detailed route, extracted); -43.6 (final stage's extraction,
       after the ECO stage)
     - -204.7 (final)
     - +1.1 ps (final, fast corner); +2.1 ps (sign-off, FF)
     - 0
     - 0 router violations after the ECO stage; sign-off DRC and LVS pass
     - 36,143 (final stage, 56.77% of the core)
     - Run 14: whole build from a clean checkout
   * - trial 11
     - c9b1b31, on run 14's scan database
     - 1
     - clock tree
     - +11.5 (clock tree stage, estimated)
     - 0
     - -1.4 ps (clock tree stage, fast corner)
     - not run
     - not run
     - not measured
     - Run 14, section Trial 11
   * - trial 14
     - trial 11 with wide distribution nets (not in main)
     - 1
     - detailed route, stopped in its second iteration
     - +9.8 (global route, estimated)
     - 0
     - +6.6 ps (global route, fast corner)
     - 0
     - not reached
     - not measured
     - Run 14, section Trial 14
   * - 15
     - 75a8465 (trial 11 and the wide distribution nets of trial 14)
     - 1
     - detailed route, stopped after nine iterations
     - +9.8 (global route, estimated)
     - 0
     - +6.6 ps (global route, fast corner)
     - 0
     - 229 violations after iteration 9, Rect Only on the wide nets
     - not measured
     - Run 15: wide clock distribution stopped
   * - trial 15
     - ECO stage with 6 ps of hold margin and only the changed nets'
       wires destroyed, on run 14's detailed route
     - 1
     - ECO stage, stopped by DRT-1231 in its detailed route
     - +12.2 (after repair, estimates for the new nets)
     - 0
     - +6.1 ps (after repair, fast corner)
     - 0
     - 310 violations at 90% of the second iteration when it stopped
     - not measured
     - Run 15, section Trial 15
   * - trial 16
     - ECO stage of commit 4650811 on run 14's detailed route
     - 1
     - ECO stage's detailed route, stopped with the session in its second
       iteration
     - +12.2 (after repair, estimates for the new nets)
     - 0
     - +6.1 ps (after repair, fast corner)
     - 0
     - 16,932 violations at 60% of the second iteration
     - not measured
     - Run 15, section Trial 16
   * - 16
     - d238810 (trial 11's clock tree, no wide rule)
     - 1
     - global route, stopped in its repair
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not measured
     - Run 17, first section
   * - 17
     - 6f92fce (gates split above 17.8 fF); ECO stage onward on c648139,
       the same flow files
     - 1
     - sign-off run: ``SIGNOFF FAIL``, 24 checks passing (drc; slack,
       clocks and electrical on stale pending rows)
     - +5.8 (global route, estimated); +5.7 (final stage and sign-off)
     - 0 (final)
     - +3.2 ps (final and sign-off, fast corner)
     - 0
     - 0 router violations after detailed route and after the ECO stage;
       sign-off DRC: 1 V1.S.2 marker; LVS passes
     - 35,163 (final stage, 55% of the core)
     - Run 17: bank gates split above 17.8 fF
   * - trial 18
     - run 17's clock tree with twice the spacing on the 33 distribution
       nets (not in main)
     - 1
     - global route (0 congested cells, setup -2.3 ps, hold +4.6 ps,
       estimates); its detailed route was stopped twice by the end of a
       session and never ended, so the trial is not judged
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not measured
     - Run 17, section Trial 18
   * - 18
     - ca88c8b (run 17's flow and the V1 repair stage), fresh clone, empty
       build folder
     - 1
     - sign-off run: ``SIGNOFF FAIL``, 27 checks passing (drc, on its stale
       pending row only)
     - +5.8 (global route, estimated); +5.7 (final stage and sign-off)
     - 0 (final)
     - +3.2 ps (final and sign-off, fast corner)
     - 0
     - 0 router violations after detailed route, ECO and V1 repair; 0 V1
       pairs under 23 nm after the repair (2 before); sign-off DRC: no
       marker in a judged rule; LVS passes
     - 35,163 (final stage, 55% of the core)
     - Run 18: clean build with the V1 repair stage
   * - 19
     - d03f871 (run 18's flow), fresh clone, empty build folder
     - 1
     - sign-off run: ``SIGNOFF PASS``, 28 checks passing; ``make signoff``
       fails on the project's clock measurement (352.7 ps)
     - +5.8 (global route, estimated); +5.7 (final stage and sign-off)
     - 0 (final)
     - +3.2 ps (final and sign-off, fast corner)
     - 0
     - 0 router violations after detailed route, ECO and V1 repair; 0 V1
       pairs under 23 nm after the repair (2 before); sign-off DRC and LVS
       pass
     - 35,163 (final stage, 55% of the core)
     - Run 19: release build; trial 20 and run 20: clock nets on M6 and M7
   * - trial 20
     - d03f871 with the clock layer range M6 to M7 and clock wires
       estimated at M6 (uncommitted; committed as bcc771d with its comments)
     - 1
     - global route (0 congested cells; clk insertion 364.6 ps at the latest
       register on global-routing parasitics, against 387.3 ps in run 19)
     - +7.5 (global route, estimated)
     - not read
     - +7.5 ps (global route, estimated)
     - 0
     - not reached
     - not read
     - Run 19: release build; trial 20 and run 20: clock nets on M6 and M7
   * - 20
     - bcc771d (clock distribution nets on M6 and M7), fresh clone, empty
       build folder; release 1.0
     - 1
     - sign-off run: ``SIGNOFF PASS``, 28 checks passing; ``make signoff``
       passes with the project's own checks (clk insertion 339.8 ps)
     - +7.5 (global route, estimated); +10.9 (final stage and sign-off)
     - 0 (final)
     - +3.5 ps (sign-off, fast corner; final stage +3.8 ps)
     - 0
     - 0 router violations after detailed route, ECO and V1 repair; 0 V1
       pairs under 23 nm after the repair (3 before); sign-off DRC and LVS
       pass
     - 35,091 (final stage, 55% of the core)
     - Run 19: release build; trial 20 and run 20: clock nets on M6 and M7
   * - trial 21a
     - h/floorplan branch (computed outline, re-planned macros, density
       rule) on release 1.0's netlist, five placements
     - 1
     - placement (trial 4 also clock tree and global route)
     - -38.9 (trial 0, release 1.0's scripts) to +27.8; taken trial 4:
       +24.4 (placement)
     - -1,690.8 (trial 0); 0 (trial 4)
     - +6.0 ps (trial 4, clock tree stage)
     - 0 (global route of every trial)
     - not reached
     - 32,529 to 32,573 (placement, 51% of the core)
     - Release 1.1 flow trials
   * - trial 21b
     - h/scan branch (chains stitched again at the clock tree stage) on
       release 1.0's placement
     - 1
     - clock tree stage (trial B also global route and the scan shift test)
     - +10.5 (clock tree stage)
     - 0
     - +8.6 ps; 1,742 hold buffers (185 scan-only) against 3,254 (1,674)
     - 0 (trial B, global route)
     - not reached
     - 34,912 (clock tree stage)
     - Release 1.1 flow trials
   * - trial 21c
     - 1.1 preview merge (read buffer of 14 entries), release 1.0's scan
       and clock scripts, then five split rounds and the two-session stage
     - 1
     - clock tree stage (signal 11 in repair after the chain re-stitch in
       one session; clean in two)
     - +25.6 (placement)
     - 0 (placement)
     - 1,624 hold buffers (two sessions)
     - not reached
     - not reached
     - not read
     - Release 1.1 flow trials
   * - 21
     - 97093ed (release 1.1 RTL and flow), build folder emptied first
     - 1
     - sign-off run: ``SIGNOFF FAIL``, 25 checks passing (rtl, structure,
       slack and record fail, each pending)
     - +27.6 (placement); +0.3 (global route, estimated); +3.4 (final stage
       and sign-off)
     - 0
     - sign-off -17.5 ps (FF), -8.7 ps (TT), +5.0 ps (SS) on the read-data
       port paths; 1,572, 242 and 19 hold buffers (138, 37 and 4 scan-only)
     - 0 (global route, after 3 extra iterations)
     - 0 router violations after detailed route and ECO; 0 V1 pairs under
       23 nm; sign-off DRC and LVS pass
     - 31,257 (final stage: cells 13,646, macros 17,611; 54.90% of the core)
     - Run 21: first build of release 1.1
   * - 22
     - 909ee9e (ring handshake and ``STATUS`` mends, constraints after the
       parasitics); sign-off configuration of 4a4e016, then of d13e817
     - 1
     - sign-off run in ``make signoff``: ``SIGNOFF FAIL`` on crossings,
       slack and record (configuration only); sign-off run of d13e817 on the same
       database: ``SIGNOFF PASS`` (28 checks passing)
     - +10.0 (placement); +10.7 (global route, estimated); +28.2 (final stage
       and sign-off)
     - 0
     - sign-off +4.1 ps (FF), +14.9 ps (TT), +27.4 ps (SS); 1,763, 251 and 7
       hold buffers (137, 47 and 2 scan-only)
     - 0 (global route)
     - 0 router violations after detailed route and ECO; 1 V1 pair repaired;
       sign-off DRC and LVS pass
     - 31,465 (final stage, 55% of the core)
     - Run 22: ring handshake, STATUS and the port budgets' reference register
   * - 23
     - b25985c (release 1.1 build; RTL and flow as 909ee9e)
     - 1
     - ``make signoff`` from an empty build folder: ``SIGNOFF PASS`` (28
       checks passing); ``make`` exit 2 on the synthesized-cell target alone
     - +10.0 (placement); +10.7 (global route, estimated); +28.2 (final stage
       and sign-off)
     - 0
     - sign-off +4.1 ps (FF), +14.9 ps (TT), +27.4 ps (SS); 1,763, 251 and 7
       hold buffers (137, 47 and 2 scan-only)
     - 0 (global route)
     - 0 router violations after detailed route and ECO; 1 V1 pair repaired;
       sign-off DRC and LVS pass
     - 31,465 (final stage, 55% of the core)
     - Run 23: release 1.1 build from an empty build folder
