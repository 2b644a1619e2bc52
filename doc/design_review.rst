=============
Design review
=============

The plan of the block was reviewed before any RTL was written, by reading the
requirements and the plan only. Each reviewer worked concrete cases through the
plan and recomputed its budgets, and reported only faults shown with a failing
case. Findings R1 to R12 came from the review of the plan; findings S1 onwards
from the review of this specification, which changed the architecture in the
distribution unit, the list hand-over, the ring protocol and the records.

Findings T1 and T2 came from a second review of the specification, which
worked its cases against the requirements; their results are on the RTL of
commit 57ba303.

Each finding has its fix in the specification and a named test or run. The
result column of R1 to S11 gives the outcome of that test or run on the RTL of
commit 8f102e4: the top-level bench through the sign-off command's function checks
(design, bench, coverage and mutants all passed), the model tests and the unit
benches (69 runs passed). Layout figures name their run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - Level 0 of a textured 1280x800 frame with three threshold-7 maxima per
       32x32 cell fills the 2,048 entries near row 550. An 11-bit pointer
       wraps, a stall deadlocks, a plain drop loses the bottom third.
     - high
     - Band compaction of rejected low-threshold entries at each 32-row band
       end, a saturating pointer and a per-band cumulative quota shared with
       the model. Dropped candidates are counted.
     - bench run ``overflow``; model test of the quota rule
     - pass: bench ``overflow`` (2,105 dropped, records equal), model quota test
   * - R2
     - The stall rises with a line-buffer read in flight. The macro performs its
       next access and the window loads the wrong line's word.
     - high
     - The line-buffer macros are clocked through gates enabled by the stall,
       the patch copies by the back end's hold.
     - bench run ``backpressure``; front-end unit test with stalls at every
       phase of the read schedule
     - pass: bench ``backpressure``; front-end unit run ``phases`` at 1 to 4 lanes
   * - R3
     - ``rst_n`` while the front end is stalled. Bank gates are closed, so
       valid bits and pointers survive into the next frame.
     - high
     - Every gate enable includes the synchronised reset. ``rst_n`` is held
       for at least 8 cycles.
     - bench run ``core_reset`` (reset while stalled); gate-level runs from
       random starts
     - pass: bench ``core_reset``; gate-level runs not run yet
   * - R4
     - A toggle handshake with one domain reset alone queues a descriptor twice
       or captures reset-valued configuration.
     - high
     - Four-phase level handshake, idle at reset, holding registers not
       reset, each side sees the other's reset, a pending request is answered
       with an error status.
     - bench runs ``core_reset`` and ``ring_reset``; ring node unit test
     - pass: bench ``core_reset`` and ``ring_reset``; ring unit test
   * - R5
     - Budget 256 with 255 leaves: a four-way split gives 258 leaves and
       overruns the node RAM. A read-modify-write per candidate needs two
       accesses a cycle. Budget 0 emits a keypoint.
     - high
     - Distribution never exceeds the budget (ranking of the last split,
       strongest first, ties by raster order), node RAM passes of two cycles
       an entry, budget 0 gives no keypoint.
     - bench run ``budgets``; model and unit tests at budgets 0, 1, 255, 256
     - pass: bench ``budgets``; model and lists unit tests
   * - R6
     - The Gaussian has no port into the patch copies while BRIEF reads them.
     - high
     - Writes go first and BRIEF waits, 287 cycles a keypoint.
     - bench run ``workload``; back-end unit test measures cycles a keypoint
     - pass: bench ``workload``; back end 287 to 296 cycles a keypoint in its unit bench
   * - R7
     - On small levels the read of level L+1 overtakes the write responses of
       its own writes and reads stale scratch data.
     - high
     - A pass starts only when every write response of the level it reads has
       returned.
     - bench run ``slow_writes``
     - pass: bench ``slow_writes``
   * - R8
     - With 3 or 4 lanes two candidates leave in one cycle and the list takes
       one write a cycle.
     - medium
     - 8-entry candidate FIFO whose almost-full flag is part of the stall.
     - lists unit test at two candidates a cycle (the top-level bench does not
       override parameters)
     - pass: lists unit runs at two candidates a cycle
   * - R9
     - Reserving read space for whole tiles needs about 87 beats in flight
       (15,600 flops).
     - medium
     - Read buffer sized for the level reader (32 beats) and the tile fetch
       (16 beats); survivors kept in the node RAM so the list frees at the end
       of distribution.
     - bench run ``workload`` (sustained throughput); read-buffer area in the
       synthesis report
     - pass: 0.974 Gpixel/s in bench ``workload`` at one lane; read buffer 7.8k cells in synthesis
   * - R10
     - The outline arithmetic left out scan flops and hold buffers and gave a
       core below the 172 um that the upright 2048x39 macros need.
     - medium
     - Outline from the first synthesis with scan flops counted.
     - floorplan stage prints core size, utilization and macro fit
     - pass: run 5, core 308.61 x 205.74 um, 53.94%, all macros fit
   * - R11
     - With 8 fractional bits the rotation table rounds 220 coordinates
       differently from the exact rotation.
     - medium
     - Table with 12 fractional bits.
     - model test over every bin and pattern point; bench run
       ``limits_small`` (all 32 bins)
     - pass: model test (0 misses at 12 bits, 220 at 8, 36 at 10); bench ``limits_small``
   * - R12
     - ``rst_n`` between a record's header and its last beat drops ``tvalid``
       without ``tlast``.
     - medium
     - The stream sink is reset with ``rst_n`` (integration notes).
     - bench run ``core_reset``
     - pass: bench ``core_reset`` checks a record cut only by the reset
   * - S1
     - Distribution at 1280x800, budget 4: rows left in the node RAM by the depth-1 bitmap pass carry a matching tag at depth 2, one cell is not counted, and the search stops one depth too deep with the wrong survivors.
     - high
     - Every pass clears the node RAM rows it uses before it starts.
     - model test of the hardware distribution against the definition on random lists; lists unit test
     - pass: model test of the hardware distribution on 300 random lists; lists unit runs
   * - S2
     - Marking sets bit 38, which every kept high entry already has, so all high entries look marked; with n[d] = B more than 256 rows are written.
     - high
     - The second marking pass writes every entry back with bit 38 equal to its mark. The selection pass is stated for every case.
     - model test of the hardware distribution; lists unit test; bench run ``budgets``
     - pass: model and lists unit tests; bench ``budgets``
   * - S3
     - Three lanes were rejected at elaboration, against the requirement that 1 to 4 lanes are accepted. 48 columns are 3 words and 16 groups of 3, which the line buffer schedule fits.
     - high
     - Rows are processed as a multiple of 48 columns with three lanes; groups may straddle words.
     - front-end unit test at three lanes
     - pass: front-end unit runs at three lanes (12 runs), level reader at three lanes; top bench at three lanes in a copy with the default changed
   * - S4
     - The scratch area was stated as 1.32 times the frame. At 1280x800 the levels need 2,168,768 bytes, 2.12 times, so writes of levels 3 to 7 overrun an area sized by the old figure.
     - high
     - Scratch size stated as about 2.12 times the frame, with figures.
     - model test of the level geometry
     - pass: model and sequencer level tables (2,168,768 bytes at 1280x800)
   * - S5
     - A 320x240 frame followed by a 1280x800 frame with the same scratch base: the second frame's level-1 writes overwrite the first frame's level 7 while its back end still reads tiles there.
     - high
     - The first pass of a frame waits for the previous frame-end record.
     - sequencer unit test; bench run ``slow_writes``
     - pass: the sequencer starts a frame only after the previous frame-end record; bench cases share one scratch area per case
   * - S6
     - A core reset of 8 clk cycles (7.5 ns) is shorter than one ring_clk period, so a two-flop synchroniser in the ring domain can miss it and a pending PUSH is never answered.
     - high
     - The core keeps an armed flag, cleared by its reset, that the ring side watches; a request pending while it is low is answered with an error.
     - ring node unit test with a minimum-length core reset; bench run ``core_reset``
     - pass: ring unit test with an 8-cycle core reset during a pending PUSH
   * - S7
     - With a 16-beat tile buffer reserved at AR issue and 150 cycles of read latency, a keypoint takes about 1,150 cycles, four times the stated 287.
     - medium
     - The tile fetch issues a tile's reads only when the Gaussian can take every beat at once, so the tile needs no read buffer and all its bursts can be in flight.
     - back-end unit test (cycles a keypoint); bench run ``workload``
     - pass: about 290 cycles a keypoint at 150 cycles of latency (bench ``workload`` keypoint spacing 289)
   * - S8
     - With two gate levels and ICGx1 bank gates of 64 flops, the insertion delay reaches about 500 ps against the 350 ps cap.
     - medium
     - Insertion budget per stage in the plan; banks of 16 to 32 flops and bank gates upsized by load.
     - clock tree stage and the insertion-delay script
     - open: run 6 measures 305.0 to 556.0 ps on the routed block (``tools/measure_clock.tcl``), and run 8a, with bank gates sized by load and SLVT clock cells, 298.9 to 520.4 ps (mean 386.6 ps), so the fault stands; a buffered trunk from the clock pin moved registers up to 50 ps earlier in the clock tree stage of run 9 (placement estimates), not yet routed; see the specification, section Clocks, resets and crossings
   * - S9
     - The candidate writer behind the front-end gate and held by the stall can never clear its own list-full flag after the last pixel.
     - medium
     - The candidate writer runs on the lists' clock and is never held by the stall; the reader's flag stays low after the last group.
     - bench runs ``overflow`` and ``workload``
     - pass: bench ``overflow`` and ``workload``
   * - S10
     - A ring reset in the middle of a packet leaves the remaining bytes to be read as a new header, and the framing is lost for good.
     - medium
     - The ring reset must reset every node and the ring master together (interface description).
     - bench run ``ring_reset``
     - pass: bench ``ring_reset`` resets the ring master with the node
   * - S11
     - Figures that disagreed: the throughput formula, the distribution cycle bound, the ring-reset outcome, the sign of the ranked response.
     - low
     - Text and figures corrected.
     - reading of the corrected specification
     - done: specification corrected
   * - T1
     - Two high corners in one quadtree cell, squares of contrast 24 and then
       30 on a black ground: with the response scaled by ``r >>> 14`` both give
       0 and raster order keeps the weaker one. Every corner up to a contrast
       of about 30 gave 0, while the strongest single-step corner reached only
       4,300 of the 32,767 that 16 bits hold.
     - medium
     - Final shift 12, the smallest at which no single-step corner saturates
       (17,201 at contrast 255). From contrast 21 up, a corner of 25% more
       contrast ranks higher. Model and RTL changed together.
     - model tests of the response range (steps 8 to 255) and of the cell
       winner (contrast pairs 21/26 to 204/255); front-end unit run
       ``corners`` at 1 to 4 lanes
     - pass; the range test and the pairs 21/26 and 24/30 failed at the old
       shift
   * - T2
     - Last band of a 1280x800 level after 24 bands have filled their quotas
       (1,966 entries): low candidates of its first rows fill the list to
       2,048, a high corner a few rows lower is dropped, and at the band end
       its flag removes the low entries of its cell. The cell gives no
       keypoint although its places were freed.
     - medium
     - A full list first removes the band's low entries in flagged cells,
       the new candidate's flag included, and then takes the candidate. A low
       candidate in a flagged cell is rejected at once. At most one such
       removal per cell and band. Same rule in the model.
     - model tests of the candidate writer; lists unit run
       ``writer_full_band``; bench run ``overflow``
     - pass (``overflow`` 2,098 dropped, records equal); the model tests and
       ``writer_full_band`` failed with the previous rule

Clock structure
===============

The clock structure of the specification (sections Clock gating and Clock
distribution) changed after run 10: no clock passes two gates, root gates are
copied beside their registers, and a trunk and an H-tree placed by script
feed cluster and tap buffers. The changed plan was reviewed by reading the
requirements and the plan only, with cases worked through it: insertion at
the farthest sink, idle power with the new gating, hold at the fast corner,
scan shift through the new gates, a reset behind a closed gate and port
skew. Findings C1 to C10 came from that review; each has its fix in the
specification, and the result column gives what has run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C1
     - The plan's text made every bank gate's enable "group enabled and the
       stall low": a band-end removal would then stop the candidate writer
       (list full) and the compaction would never end, and read data not
       available would stop the tile fetch's read beats, which are taken
       with ``rready`` high and lost.
     - high
     - The text now gives each gate its own condition AND its group's
       enable, OR reset; the own condition is the stall only for the front
       end's lock-step banks, as in the RTL, where each ``orb_bank_reg``
       instance takes its unit's own hold.
     - bench runs (15) through the sign-off command's bench check on the
       changed RTL; ``make units``
     - pass (bench 15 of 15, coverage 98.29% of lines)
   * - C2
     - Insertion: the stage budget rests on wire estimates at M5 that were
       not checked against routing, and on a 15 ps routing margin taken
       from run 10's different tree; the trial column was empty.
     - medium
     - Trial 8's stage figures were measured against the budget (now kept
       in the run record Clock budget, with those of later runs); the
       margin and its basis are stated; the structure is routed once and
       extracted before it is adopted.
     - run 12 routed, ``tools/measure_clock.tcl`` with its extracted
       parasitics
     - run 12 routed: 274.2 / 320.1 / 358.0 ps, 12.9 ps (mean) and 22.0 ps
       (latest) earlier than its clock tree stage; 350 ps missed. Run 20
       (distribution nets on M6 and M7), final database: 254.3 / 305.5 /
       339.8 ps; 350 ps met
   * - C3
     - Idle power: at idle the distribution and 1,000 to 1,400 gate clock
       pins toggle, 4 to 6 pF, 2.1 to 3.2 mW; the 15% idle target holds only
       if full load is at least 20 to 31 mW.
     - medium
     - Measured on run 12's clock tree stage: 21.57% (6.63 mW idle, 30.73 mW
       sustained, typical corner, placement estimates), over the target.
       A core gate, the OR of the three group enables, now stands at the
       head of the trunk in place of its first buffer and stops the whole
       distribution at idle; it is the only gate ahead of another
       (specification, section Clock gating).
     - ``tools/measure_power.py`` on the clock tree stage's netlist of runs
       12 and 13
     - run 12: 21.57%, fail; run 13 (core gate): 4.34%, pass (clock tree
       stage, estimates)
   * - C4
     - Registers of the ungated units hung on tap buffers directly would be
       clocked one gate (about 34 ps) earlier than the rest; a chain-end
       flop among them leaves 13 ps for all other spread against the
       47.05 ps port skew limit.
     - medium
     - A ``BUFx12f`` ahead of each group of at most 24 ungated registers,
       a load of the taps like a gate.
     - run 12 clock tree stage, sign-off ``clocks``
     - open
   * - C5
     - The test enable of a root gate copy for an SRAM, which has no
       register, and of a split copy was not defined; an open test enable
       leaves the SRAM clock unknown in simulation.
     - medium
     - A copy's test enable joins a scan-enable leaf net of one of its
       registers; a copy for an SRAM keeps the root gate's own test-enable
       net; split copies follow the same rule.
     - scan shift test and four-state test on run 12's netlist
     - open
   * - C6
     - Gates in the AND form (line-buffer macro gates, patch gate, write
       master's input gate) would not pass reset if their own condition is
       low in reset.
     - medium
     - Every gate's enable is (own AND group) OR reset, in the text as in the
       RTL.
     - four-state test on the RTL (``make four-state-rtl``)
     - pass
   * - C7
     - Gates sized for 25 ps at the typical corner leave about 20 ps, not 35,
       for the wire at the slow corner, and a 40 um split threshold is only
       9% under the run 10 net that reached 64.2 ps.
     - medium
     - Split threshold 35 um (about 25 ps of wire, scaled from the run 10
       net); slew is judged by the sign-off's clock-pin slew at the typical
       corner, the limit's own corner.
     - run 12 sign-off ``clocks``
     - open
   * - C8
     - Chains stitched before the tree run across gate copies and splits;
       each such link needs a hold check in shift at the fast corner.
     - low
     - Hold repair after the tree and in the ECO stage covers shift mode
       with the scan controls free.
     - run 12 sign-off ``slack`` (shift, FF); scan shift test
     - open
   * - C9
     - The stall budget counted about 300 gate enables; after the copies and
       splits the stall and the group enables reach about 1,400.
     - low
     - The budget row counts the enables after the tree.
     - run 12 setup at the slow corner
     - open
   * - C10
     - The trial column held placeholders; the trunk also crosses the second
       list; the idle list left out the reset synchroniser; the port's
       driving cell was not named.
     - low
     - Corrected in the text.
     - reading of the specification
     - done

The core gate that C3 led to was reviewed in the same way, by a second
reviewer with the requirements and the changed plan only. Findings C11 to
C16:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C11
     - The core gate's own delay and the port's two loads (the core gate
       and the ungated tree's buffer) were not measured; trial 8's latest
       gated register was 0.6 ps inside 350 ps with the routing margin, and
       the stage steps that split and size gates read as if they applied to
       the core gate.
     - high
     - The core gate is excluded from splitting and sizing (``ICGx8DC``); the
       structure is measured at the clock tree stage and after routing.
     - run 13 clock tree stage, ``tools/measure_clock.tcl``
     - 307.5 / 355.5 / 388.9 ps (estimates): the port stage grew to 81.3 ps
   * - C12
     - If the back-end and AXI enables fell when the frame-end record was
       handed to the output register, a sink holding ``tready`` low would
       leave ``tvalid`` high behind a closed gate and take the record again
       in every idle cycle.
     - high (if so)
     - The RTL keeps the frame in progress until the frame-end beat has been
       taken at the port (``frame_done``), and the AXI enable until every
       write response and read has returned; the specification now says so.
     - bench run ``backpressure`` (random ``tready``, records compared with
       the model, so a record taken twice fails); whether it holds back the
       frame-end beat itself was not checked
     - pass (bench 15 of 15 on the changed RTL)
   * - C13
     - ``pass_done`` held by the stall in the cycle after it rises would stay
       high behind the front end's closed gate into the next pass, which
       could end that pass at once. The behaviour is the frozen RTL's, not
       new with the core gate.
     - medium
     - None needed. ``pass_done`` is a plain register on the front end's
       root-gated clock, not a bank register held by the stall, and its
       input is the level-end register AND the stall low. It rises only
       after an edge at which the level-end register was cleared, so its
       input is low in the cycle in which it is high, whatever the stall.
       The sequencer lowers the front enable at the edge that ends that
       cycle, and the gate still passes that edge, so the register is low
       before the gate closes.
     - front-end unit run ``pass_end`` at 1 to 4 lanes. The bench clocks the
       front end through a core gate and a root gate as in the top, open from
       the cycle before ``pass_start`` to the cycle of ``pass_done``, and
       runs nine passes of one level. The passes take every combination of
       the stall in the cycle of ``pass_done``, the stall through the 16
       closed cycles up to the next ``pass_start``, and the level end held
       by the stall for 3 cycles. Every ``pass_start`` is followed by 150 stalled cycles
       (a slow first read), and the core gate also closes in four gaps.
       Assertions check that ``pass_done`` comes once a pass, after the
       whole level, and never while the gate is closed.
     - pass on the RTL of commit c642723, with the other 13 front-end runs,
       at 1 to 4 lanes. ``make -C tests/units/frontend faults`` fails the
       run on two copies of the RTL. In one, ``pass_done`` is never cleared.
       In the other, the stall holds it: pass 4 stalls the cycle of
       ``pass_done`` and the gap, and pass 5 ends at once with no group taken.
   * - C14
     - The ungated registers' tree has no latency target: about 80 to
       145 ps early, against the port skew limit for chain ends among them
       and as hold on paths into the gated registers.
     - medium
     - ``BUFx4f`` buffers at the root of that tree bring the ungated
       registers' mean within 15 ps of the mean of all registers.
     - run 13 clock tree stage
     - pass at the stage: ungated registers 8.2 ps before the mean after 7
       buffers
   * - C15
     - SRAM gates on the cluster buffer are not at the registers' depth, as
       the text claimed; the SRAM clocks arrive up to a tap stage earlier.
     - low
     - The text states the offset and its reason; the SRAM clock pins lie
       inside the registers' range in trial 9 (300.7 to 349.4 ps against
       292.4 to 380.0 ps).
     - run 13 clock tree stage
     - SRAM clock pins 312.1 to 349.5 ps, registers 307.5 to 388.9 ps
   * - C16
     - Port outputs, ``m_axi_rready`` among them, follow ``rst_n`` one to two
       cycles late, through the reset synchroniser; the plan's units table
       calls ``rready`` always high.
     - low
     - None in this change: the behaviour is the frozen RTL's (``rready`` is
       a register reset to 0 and raised after reset).
     - four-state test
     - pass

Review of the release 1.1 unit plans
====================================

Release 1.1 changed the storage and schedule of twelve units to take out area
that served no function (specification, section Unit storage and rate). The
changed plans of the lane, Harris and NMS, the line buffer, the read buffer
and the two AXI4 masters, the Gaussian, orientation and tile fetch, the lists
and the distribution, and BRIEF, the sequencer, the resampler and the ring
node were reviewed before they were built, by reading the requirements and
those plans only, with five cases worked through each plan: a keypoint on a
level's first and last rows and columns, two survivors back to back in the
double-buffered patch, the stall rising in the first and last cycle of a
row, a core reset in mid-tile, and read data interleaved by ID at the
slowest and fastest rates. The lists plan had no finding. U8 was found while
building, not by the review.

The results are on the RTL of commit 97093ed: the unit benches, the model
tests (91 passed), the four-state test and the sign-off command's function
checks (lock, design, bench, coverage and mutants all passed).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - U1
     - Three lanes, a level 2,017 to 2,048 pixels wide: a row is 43 blocks,
       129 words, and a write of the padding word 128 would land on word 0
       of a line still in use, so the scores at x = 18 would read padding.
     - high
     - None needed in the RTL: a write of a word with bit 7 of its index set
       is dropped, as in release 1.0. The plan states it.
     - front-end unit bench, run ``widest`` at three lanes; it fails with
       173 errors on a copy without the guard
     - pass
   * - U2
     - Write master: with write responses withheld and 31 bursts open, a
       first beat that waits is held by the open-burst limit and the next
       beat overwrites it, or more than 31 bursts open.
     - high
     - None needed in the RTL: the open-burst term acts where a beat is
       taken, so a waiting beat is never held by it, and at most 32 bursts
       are open in a 6-bit count. The plan states it.
     - ``tb_axi_wr`` run with responses withheld up to 4,000 cycles and a
       check that ``open_q`` never exceeds 32; it fails when the term is
       removed
     - pass
   * - U3
     - One lane: a NoC that returns read data in AR order puts up to a
       whole tile (148 beats of ID 1) ahead of a level burst, which then
       arrives 43 to 47 cycles late against 20 cycles of margin in a
       14-entry buffer, holding the front end about 23 cycles per survivor.
     - medium
     - The depth covers a tile returned ahead:
       ``4 + ceil((150 + 8 + 148) x NUM_LANES / 16)``, 24 entries at one
       lane (about 2,400 cells more than the plan's 14).
     - ``tb_axi_rd`` run with a slave that returns bursts in AR order across
       IDs and a 37-burst tile every 300 cycles; at 14 entries the reader
       went without a group in 1,751 of 11,991 cycles
     - pass
   * - U4
     - Two to four lanes: "the flag looks at a first beat" does not say which
       beat; read as the beat on offer, a first beat that waits behind a
       full AW register is overwritten by the row-end beat of the next cycle.
     - low
     - The flag tests the beat that will wait next (the present beat if it
       is not sent, else the beat on offer), as the RTL already did. The
       plan states it.
     - ``tb_axi_wr`` run of two-beat bursts whose AW waits after its W beats
     - pass
   * - U5
     - One lane: the shorter FAST lag brings the score stream to the score
       stage at phase 7 of a word instead of 8; a line buffer that kept the
       old fixed offset would read and write the score rows one column off.
     - low
     - The line buffer takes the score schedule from the score stream's own
       phase, word and row (from the pass control), as in release 1.0; both
       plans state the offset (``FAST_LAG + 4 NUM_LANES``, 7 at one lane).
     - front-end unit bench at one lane; it fails with 132 errors when the
       stored score rows are shifted by a column. A white-box check of the
       score rows read back was not written
     - pass
   * - U6
     - Back-to-back survivors of two levels with different strides: with the
       stride register gone, a multiply for the next tile started before the
       last row address of the current tile would use the wrong stride.
     - low
     - None needed in the RTL: the tile fetch takes the next item only when
       idle, after the last row burst is issued, as in release 1.0, so the
       multiply starts when it did and adds no cycle. The plan states it.
     - back-end unit bench, run ``frames_fast`` (five levels, different
       strides, items and beats back to back); it fails on a copy that takes
       the next item while rows are still issued
     - pass
   * - U7
     - BRIEF: if pair 0 of a keypoint read the quadrant swap flop in the
       cycle it loads, a keypoint of bin 0 after one of bin 8 would get a
       wrong descriptor bit 0.
     - low
     - None needed in the RTL: the swap flop loads at the edge that accepts
       the job, the same edge that clears the pair counter. The plan states
       it.
     - back-end unit bench, run ``bins``; it fails at descriptor bit 0 on a
       copy where pair 0 uses the previous keypoint's bit
     - pass
   * - U8
     - One, two or four lanes, a level exactly 16 pixels wide: the row's only
       word is read for the next row before it is written, so the next row
       sees row y-8 (release 1.0 has the same schedule).
     - low
     - None: no record can differ, since a level under 37 pixels wide has
       no candidate and a level 16 wide has no next level. Left open.
     - a copy of the front-end unit bench's ``one_word`` run on a noise image
       with the next level written (not committed) shows 150 wrong
       next-level pixels on release 1.0 and 92 on release 1.1
     - open
