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
