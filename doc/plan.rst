======================================
ORB keypoint extractor: specification
======================================

The block ``orb`` (top module ``orb_top``) turns camera frames in memory into
ORB keypoint records. It serves the four 1280x800 tracking cameras of the
headset at 60 frame/s, builds an eight-level image pyramid for each frame,
detects FAST corners on every level, ranks them by Harris response, keeps an
evenly spread set of up to 256 per level, and streams out each keypoint with
its level, position, orientation and 256-bit descriptor.

This document is the plan of the block: the functions down to the bit, the
units and memories, the clocks and resets, the floorplan and the timing
budgets. What is seen at the ports and registers is given in the interface
description. The fault list of the plan and the tests
that cover each fault are in the design review.

.. contents::
   :local:
   :depth: 1

Targets
=======

==============================  ==========================================
Item                            Target
==============================  ==========================================
Core clock ``clk``              1.0625 GHz (941 ps), SS corner, 0.63 V, 100 C
Ring clock ``ring_clk``         100 MHz, asynchronous to ``clk``
Setup uncertainty               30 ps (``clk``), 200 ps (``ring_clk``)
Hold uncertainty                8 ps
Modes                           ``func``; ``shift`` (scan shift, 100 MHz)
AXI4 budget outside             470 ps in and out
AXI4-Stream budget outside      330 ps in and out
Ring budget outside             4 ns in and out
Clock insertion delay           at most 350 ps at the slow corner
Idle standard-cell power        at most 15% of full load
SLVT share                      at most 28% of cells
Outline                         3:2, 54% starting utilization
Layers                          signals M1 to M7, power M8 and M9
Static IR drop                  at most 3% per rail
Detector throughput             at least 0.76 Gpixel/s sustained
==============================  ==========================================

Data flow
=========

A frame is queued through the register ring as a descriptor (frame base
address, scratch base address, size, stride, tag, thresholds and one budget
for each level). The sequencer (``orb_seq``) then runs levels 0 to 7 of the
frame in order. Each run of a level is a *pass*:

1. The level reader (``orb_lvl_reader``) reads the level from memory row by
   row over the AXI4 master and hands ``NUM_LANES`` pixels a cycle to the
   detector.
2. The line buffer (``orb_linebuf``) keeps the last eight rows and gives every
   lane a nine-row column each cycle.
3. Each detector lane (``orb_lane``) computes the FAST score and the Harris
   response of one pixel a cycle. Non-maximum suppression (``orb_nms``) turns
   scores into candidates.
4. The candidate writer (``orb_cand_wr``) applies the cell rule and writes the
   candidates into one of two candidate lists.
5. The resampler (``orb_resample``) builds level L+1 from the same pixel
   stream and writes it to the scratch area through ``orb_axi_wr``.

When a pass ends, its list goes to the distribution unit (``orb_distrib``),
which keeps at most the level's budget of candidates, spread over the level
by a quadtree. The back end fetches the 37x37 tile around each survivor
(``orb_tile_fetch``), computes its orientation (``orb_orient``), smooths it
(``orb_gauss``) into a patch memory (``orb_patch``), computes the descriptor
(``orb_brief``) and sends the record (``orb_kp_out``). While the back end
works on level L, the front end fills the other list with level L+1.

Units
=====

====================  ===========================================  ====================  ============================
Module                Function                                     Memory                Rate
====================  ===========================================  ====================  ============================
``orb_seq``           frame queue (4), level loop, level sizes     flops                 one pass at a time
                      and addresses, root clock gate enables,
                      core side of the ring handshake
``orb_axi_rd``        AXI4 read master, two clients (level         flop buffers          1 beat/cycle
                      reader, tile fetch); read space reserved
                      at AR issue, ``m_axi_rready`` high from
                      the third edge after ``rst_n`` rises
``orb_axi_wr``        AXI4 write master for the resampler          waiting register      1 beat/cycle
``orb_lvl_reader``    row bursts of one level, 16 pixels a beat    in ``orb_axi_rd``     ``NUM_LANES`` px/cycle
                      to ``NUM_LANES`` pixels a cycle
``orb_linebuf``       8 pixel lines, 2 score lines, 2,048 wide     5 x fakeram_256x128   one word per line per
                                                                                         16/``NUM_LANES`` cycles
``orb_lane``          FAST score, Sobel, 7x7 sums, Harris          window flops          1 px/cycle each
``orb_nms``           3x3 non-maximum suppression                  score lines           ``NUM_LANES`` px/cycle
``orb_cand_wr``       cell rule, band compaction, quota, FIFO      2 x fakeram7_2048x39  1 write/cycle
``orb_resample``      level L+1 by bilinear resampling             flops                 ``NUM_LANES`` px/cycle in
``orb_distrib``       quadtree distribution, survivor stream       1 x fakeram_256x64    see `Distribution`_
``orb_tile_fetch``    37x37 tile of each survivor                  flops                 one burst per tile row
``orb_orient``        intensity centroid, angle bin                flops                 per tile
``orb_gauss``         7x7 Gaussian, 31x31 smoothed patch           flops                 per tile
``orb_patch``         double-buffered patch, two copies            2 x fakeram7_64x256   287 cycles/keypoint
``orb_brief``         rotated learned pattern, 256 bits            pattern in logic      1 pair/cycle
``orb_kp_out``        keypoint and frame-end records               beat register         1 beat/cycle
``orb_ring_node``     register ring node and registers             flops                 ``ring_clk``
====================  ===========================================  ====================  ============================

SRAMs, clock gates, synchronisers and reset synchronisers are used only
through the wrappers ``orb_sram_256x128``, ``orb_sram_2048x39``,
``orb_sram_256x64``, ``orb_sram_64x256``, ``orb_icg``, ``orb_sync`` and
``orb_rst_sync``.

``NUM_LANES`` sets the size of the block. The cameras need 0.76 Gpixel/s of
detector input over all eight levels (4 x 1280 x 800 x 60 frame/s x 3.095,
the sum of ``(256/307)**(2L)`` for L = 0 to 7). Each lane takes one pixel a
cycle, 1.0625 Gpixel/s. The RTL accepts 1 to 4 lanes. Each row is processed as
``Wp`` columns, W rounded up to a multiple of 16, or of 48 with three lanes, so
that a row is a whole number of 16-pixel words and of groups.

The block is built with one lane. The requirements estimate about 50,000
placed cells; the first synthesis gave 184,424 cells with two lanes, of which
a lane was about 19,700, and 157,471 with one. Every lane count is therefore
far above the estimate, and one lane comes nearest to it. One lane sustains
0.92 pixel a cycle in the workload run (0.98 Gpixel/s), against 1.375 with two,
so it still meets the 0.76 Gpixel/s target, with 29% to spare.

Release 1.0 synthesized to 105,742 cells. Release 1.1 keeps the function bit
for bit and takes out storage and arithmetic that the data flow and the rates
do not need (section `Unit storage and rate`_). Its target is at most
80,000 synthesized standard cells, which ``tools/measure_synth.py`` checks;
run 21's synthesis gives 85,790, so the target is open.

Unit storage and rate
=====================

Each unit holds the bits its data flow needs live at once and the arithmetic
its rate needs, at one lane unless stated. The table gives the synthesized
cells and standard-cell area by unit of release 1.0 (synthesis of its RTL)
and release 1.1 (run 21). Per-unit counts move by up to about 150 cells when
other units change, so smaller differences are not results.

===================  ========  =======  ========  =======
Unit                 1.0       1.0 um2  1.1       1.1 um2
===================  ========  =======  ========  =======
``orb_lane``         17,148    2,114.8  17,047    2,105.9
``orb_gauss``        14,047    2,111.4  13,713    2,019.1
``orb_linebuf``      8,891     1,142.5  4,098     620.8
``orb_read_buffer``  7,766     1,699.7  5,763     1,262.9
``orb_distrib``      6,026     775.7    4,869     628.8
``orb_brief``        5,985     730.9    4,892     608.0
``orb_harris``       5,157     658.8    4,065     544.1
``orb_orient``       5,059     613.0    5,074     606.4
``orb_cand_wr``      4,830     609.7    3,032     390.8
``orb_resample``     4,791     632.8    3,860     505.5
``orb_seq``          4,444     744.7    3,551     607.1
``orb_tile_fetch``   4,175     478.1    3,369     400.9
``orb_ring_node``    3,016     384.0    3,003     375.1
``orb_lists``        2,525     326.3    1,803     211.0
``orb_lvl_reader``   1,917     243.8    1,693     212.0
``orb_top`` and the  6,875     1,236    2,932     468
units flattened
into it
all others           3,090     420      3,026     403
block                105,742   14,922   85,790    11,969
===================  ========  =======  ========  =======

In 1.1, ``orb_frontend`` and ``orb_axi_wr`` are below synthesis's keep size
of 1,000 NAND2 equivalents and are flattened into ``orb_top`` (in 1.0:
2,027 and 3,683 cells). The eight largest units are near their minimum for
their rates: the lane recomputes every pixel's products for each of the 7
rows of its window because no memory holds running column sums, and the
Gaussian must filter 37 columns in 3 cycles because tile rows arrive as the
NoC returns them.

Detector lane, Harris and NMS
-----------------------------

* FAST lag (the columns by which lane k's scored pixel trails its newest
  column) is the least multiple of ``NUM_LANES`` that is at least 3: 3 at one
  lane. The front end's FAST window history is 288 bits and its column-sum
  history 312 bits; the score stream lags the pixel stream by 3 groups, so
  the score column at the score stage is ``FAST_LAG + 4 NUM_LANES`` (7)
  columns behind the stage-1 column. The line buffer takes the score
  schedule from the score stream's own phase, word and row.
* Sobel: stage 1 holds, for the 9 rows of the lane's column c, the
  horizontal difference ``p(c) - p(c-2)`` (9 bits) and smoothing
  ``p(c-2) + 2 p(c-1) + p(c)`` (10 bits); stage 2 forms ``gx`` and ``gy`` of
  column c-1 from them. Columns c-1 and c-2 come from the FAST window history
  (rows 2 to 8) and a 32-bit raw history of rows 0 and 1.
* Squares are held without bit 1, which is 0 for every square.
* The score stage reads the centre pixel from row 5 of the front end's FAST
  window.
* NMS keeps ``NUM_LANES + 2`` columns of three score rows in its window
  register only.
* Harris at one lane: two candidates are at least two enabled cycles apart
  (NMS never gives neighbours; the tile rule leaves at least 37 columns
  between rows), so five multipliers serve the ten slice products over two
  cycles and the latency is 6 cycles (5 with two or more lanes, which keep
  release 1.0's unit). A candidate leaves in the same cycle relative to its
  pixel as in release 1.0. Every candidate in the pipeline is in the row of
  the newest one, so NMS and Harris keep one row register. Bench assertions
  stop simulation if two candidates come in consecutive enabled cycles or a
  candidate of another row enters.

Every changed register is an ``orb_bank_reg`` under the front end's group
enable and the stall.

Line buffer
-----------

For each word of ``P = 16 / NUM_LANES`` phases, each macro reads its even
line's next word at phase P-1, writes the completed word at phase 0 (the
pixel macro of the incoming row and the score macro), and reads its odd line
at phase 1 (next word) and phase 2 (current word). Each macro's clock gate
opens only for its own access with the group enabled and the stall low, or
in reset, so ``rd_out`` keeps the last word read. A byte is taken from
``rd_out`` when it shows the needed word, otherwise from a capture register
of its line loaded in its one load phase through its own bank gate: bytes 1
to 15 of the even line and bytes 0 to 2 of the odd line at one lane, 720
bits for the five macros. The write words are built in a 16-byte shift
register a stream. The schedule and captures are computed at elaboration
for the lane count, and elaboration stops if a byte would be missing. A write
of a word with bit 7 of its index set is dropped (three lanes, rows of 2,017
to 2,048 pixels). 1,070 flops (1,670 in release 1.0).

Read buffer and AXI4 masters
----------------------------

The level reader's bursts are at most 4 beats and never cross 64 bytes. The
read buffer holds ``4 + ceil((150 + 8 + 148) x NUM_LANES / 16)`` beats of
128 bits (24, 43, 62 and 81 for one to four lanes): an AR of B beats is
granted when at most ``depth - B`` beats are reserved, which must last for
150 cycles of NoC latency, 8 cycles inside the block and a whole tile of ID 1
data (148 beats) that a NoC returning data in AR order can put ahead of a
level burst. The beat's ``last`` bit is not stored. The write master keeps
one waiting register behind the port registers; ``wr_stall`` is registered,
looks a cycle ahead at the beat that will wait next, and the open-burst
limit acts where a beat is taken, so a waiting beat is never held by it and
at most 32 bursts are open. Address bits 3:0 of the reader, AR and AW are 0,
as bases and strides are multiples of 16.

Back end
--------

* Tile fetch: the row register's 37 bytes each have a clock gate that opens
  in the cycle of the beat that carries the byte; one 40-bit adder forms the
  three row address sums; the 26-bit multiplicand ends a tile's multiply
  holding the stride, so no stride register is kept. The next item is taken
  only when idle, after the last row burst of the current tile.
* Gaussian: the row register is the newest row of the window, which keeps
  the six earlier rows (1,776 bits) in three chunks of columns 0 to 12,
  13 to 25 and 26 to 36. The phases run in the cycle of a row's last beat
  (columns 0 to 12) and the two after it, each reading only columns that the
  next row's beats cannot have overwritten yet, and each shifting its chunk
  one row down. Patch row r - 6 is written 5 cycles after tile row r.
* Orientation: the phases run one cycle earlier, each disc pixel read from
  the row register or the newest window row at a fixed place. The lower
  half-plane is searched on the moments as they are, counting boundaries
  with ``cross <= 0``.
* BRIEF: ``C[b+8] = -S[b]`` and ``S[b+8] = C[b]`` hold exactly for the
  table, so bin ``8q + r`` is bin r on the pattern point turned by q quarter
  turns: an 8-entry table, a swap of x and y in stage 0 for odd q, and the
  sign in the Booth digits. The products use radix-8 Booth rows on C, 2C, 3C
  and 4C (3C and 3S held in the rotation register). The swap flop loads at
  the edge that accepts a job, with the pair counter.

The back end still takes 287 patch cycles a keypoint.

Lists and distribution
----------------------

* Each list context keeps 96 bits: level, frame_last, tag, base and stride
  for the back end, the budget, the band count ``ceil(H/32)`` and the tree
  size ``k``. The distribution keeps the 76 back-end bits and the dropped
  count and reads count, budget and size from the list control while it owns
  the list; a 4-bit step number gives the ranking bit and mask; the
  write-back address of the second passes is a counter.
* Candidate writer: with one or two lanes the input stage holds one
  candidate and the FIFO 4 entries with the almost-full flag at 3 (two slots,
  8 entries and 5 with three or four lanes); the depth is
  ``almost-full - 1 + 2 x slots``. The quota divider keeps ``b + 1`` (7 bits)
  and shifts in the eleven zero bits of 2,048, with the same 18 steps. The
  band-end decision reads a registered ``removable`` flag.

The distribution's bound of ``(2N + 32) P + 21N + 256`` cycles a level is
unchanged.

Sequencer, ring node and resampler
----------------------------------

* The sequencer's running-level and next-level registers are the pass
  context (no copy): nothing reads the context between ``pass_done`` and the
  next ``pass_start``, and it holds during a pass. Bases and strides are
  kept without their low 4 bits, widths and heights in 11 bits in the queue
  (bit 11 is set only for 2,048). The divisions shift their quotients into
  the next level's width and height through 10-bit remainder windows.
* The ring node's holding copy does not store the low 4 bits of the two
  bases and the stride, which a pushed descriptor has at 0.
* Resampler at one lane: the 128-bit assembly register is the write data,
  each byte loaded through its own bank gate; the walk stores N source
  positions; a 5-bit byte place rides the pipeline in place of the 11-bit
  column; a beat keeps a last-beat flag in place of 16 strobes.

Pyramid levels
==============

Level 0 is the frame in memory. Level L+1 has

* width ``W[L+1] = floor(W[L] * 256 / 307)`` and height
  ``H[L+1] = floor(H[L] * 256 / 307)``,
* stride ``S[L+1] = 16 * ceil(W[L+1] / 16)`` bytes,
* base ``B[1]`` = scratch base, ``B[L+1] = B[L] + S[L] * H[L]`` for L >= 1.

A level is processed when it is level 0, or when the level below it was
processed and its width and height are both at least 16. The last processed
level is the frame's last level. The scratch area must hold
``sum(S[L] * H[L])`` bytes over the processed levels from 1 upwards, about
2.12 times ``W * H`` (2,168,768 bytes at 1280x800, 8,838,208 bytes at
2048x2048).

Two frames in a row may share a scratch area. Since the back end of a frame
still reads its upper levels while the next frame's first passes would write
their lower levels, the sequencer holds the first pass of a frame until the
frame-end record of the frame before it has been taken at the AXI4-Stream
port. It also waits for every write response of the previous pass, not only
of the level it reads.

Resampling
----------

Output pixel (x', y') of level L+1 is taken from level L at the source
position ``x' * 307 / 256``, ``y' * 307 / 256`` in units of 1/256 pixel:

.. code-block:: text

   sx = x' * 307      ix = sx >> 8     fx = sx & 255
   sy = y' * 307      iy = sy >> 8     fy = sy & 255
   h0 = p(ix, iy)   * (256 - fx) + p(ix+1, iy)   * fx
   h1 = p(ix, iy+1) * (256 - fx) + p(ix+1, iy+1) * fx
   out = (h0 * (256 - fy) + h1 * fy + 32768) >> 16

The weights are 8-bit fractions of 256 and the result is rounded half up.
``ix + 1 <= W - 1`` and ``iy + 1 <= H - 1`` hold for every output pixel, so no
clamp is needed. Output row y' is written when source row ``iy + 1`` streams
through the detector. Level 7 is not resampled.

FAST score
==========

The 16 circle offsets (dx, dy), x to the right and y down, in this order:

.. code-block:: text

   ( 0,-3) ( 1,-3) ( 2,-2) ( 3,-1) ( 3, 0) ( 3, 1) ( 2, 2) ( 1, 3)
   ( 0, 3) (-1, 3) (-2, 2) (-3, 1) (-3, 0) (-3,-1) (-2,-2) (-1,-3)

With ``d[i] = p(x+dx[i], y+dy[i]) - p(x, y)`` (signed) and arcs of 9
consecutive offsets (indices taken modulo 16):

.. code-block:: text

   bright = max over s of ( min over j = 0..8 of  d[s+j] )
   dark   = max over s of ( min over j = 0..8 of -d[s+j] )
   score  = max(0, max(bright, dark) - 1)

The score (0 to 254) is the largest threshold t at which 9 contiguous circle
pixels are all brighter than ``p + t`` or all darker than ``p - t``. A pixel
is a corner at threshold t when ``score >= t``. The thresholds are ``thr_high``
(20 at reset) and ``thr_low`` (7 at reset), with ``1 <= thr_low <= thr_high``.

Non-maximum suppression
=======================

Pixel (x, y) is a *candidate* when all of these hold:

* ``18 <= x <= W - 19`` and ``18 <= y <= H - 19`` (its 37x37 tile lies inside
  the level),
* ``score(x, y) >= thr_low``,
* its score is greater than the scores at (x-1, y-1), (x, y-1), (x+1, y-1) and
  (x-1, y), which come before it in raster order,
* its score is greater than or equal to the scores at (x+1, y), (x-1, y+1),
  (x, y+1) and (x+1, y+1).

Because of the last two rules, no two candidates are neighbours (8-connected).
A candidate is *high* when ``score >= thr_high``. Every pixel of the 3x3
neighbourhood lies inside the level, so no border rule is needed.

Harris response
===============

For a candidate at (x, y), with p the level's pixels:

.. code-block:: text

   gx(u,v) = p(u+1,v-1) + 2 p(u+1,v) + p(u+1,v+1) - p(u-1,v-1) - 2 p(u-1,v) - p(u-1,v+1)
   gy(u,v) = p(u-1,v+1) + 2 p(u,v+1) + p(u+1,v+1) - p(u-1,v-1) - 2 p(u,v-1) - p(u+1,v-1)
   ix = gx >>> 3        iy = gy >>> 3            (arithmetic, -128..127)
   Sxx = sum ix*ix      Syy = sum iy*iy      Sxy = sum ix*iy
         over the 7x7 window u = x-3..x+3, v = y-3..y+3
   a = Sxx >> 4         c = Syy >> 4         b = Sxy >>> 4
   det = a*c - b*b
   tr  = a + c
   r   = det - ((5 * tr * tr) >> 7)              (k = 5/128)
   response = saturate(r >>> 12) to -32768..32767

``>>>`` is an arithmetic shift (floor). All intermediate values are exact
integers: Sxx and Syy fit 20 bits, Sxy 21 bits signed, ``a*c`` and ``b*b`` 32
bits, ``tr*tr`` 34 bits.

The response grows with the fourth power of the contrast, so no fixed scale
ranks every corner in 16 bits. The final shift of 12 is the smallest at which
no corner of a single grey step saturates: a square of contrast 255 on a black
ground gives 17,201 at its strongest corner and a quadrant corner 10,725. With
it, a later square whose contrast is 25% higher than that of an earlier one in
the same quadtree cell wins the cell, for contrasts from 21 (the weakest high
candidate at the reset thresholds) to 255. Corners of contrast up to about 22
give 0 and are ranked among themselves by raster order, and X-junctions of high
contrast saturate.

Candidate lists
===============

Each of the two lists is a fakeram7_2048x39 that holds one level's candidates
in raster order. An entry is ``{high, response[15:0], y[10:0], x[10:0]}``
(bit 38 down to bit 0).

Cell rule
---------

The level is divided into cells of 32x32 pixels, and into bands of 32 rows
(band ``b`` holds rows ``32b`` to ``32b + 31``; there are ``nb = ceil(H / 32)``
bands). A cell keeps its low candidates only when it has no high candidate.
The candidate writer applies the rule band by band:

1. Each candidate of band b sets the cell flag ``F[x >> 5]`` if it is high.
   A low candidate whose cell flag is already set is removed at once by the
   cell rule. Any other candidate is appended to the list if the list holds
   fewer than 2,048 entries. If the list is full and the band's entries
   include low ones in flagged cells (the candidate's own flag counts), these
   are first removed, keeping the order of the rest, and the candidate is
   appended. Otherwise it is dropped.
2. When band b ends (before any candidate of a later band is appended, and at
   the end of the level), the band's entries that are low and lie in a cell
   whose flag is set are removed from the list. The order of the rest is kept.
   Then, if the list holds more than ``Q[b] = floor(2048 * (b + 1) / nb)``
   entries, the last entries are removed until it holds ``Q[b]``. The flags are
   cleared.

Entries dropped in step 1 or removed by the quota in step 2 count as dropped
candidates. They appear in the frame-end record and in the ``STATUS``
register. Entries removed by the cell rule are not counted. The quota keeps
room for the lower bands of a busy level, so a level with more than 2,048
candidates loses the tail of each band, not the bottom of the level.

Low entries that the cell rule will reject never keep a high candidate of the
same band out of a full list: the removal in step 1 frees their places first.
A high candidate is dropped only when the places are held by earlier bands,
by high entries, or by low entries of cells that have no high candidate yet.
Each removal in step 1 holds the front end as a band end does (one cycle an
entry of the band, two after the first removal). It happens at most once for
each cell of a band, since a flagged cell takes no further low entries.

Two candidates a cycle (three or four lanes) enter an 8-entry FIFO; its
almost-full flag is part of the stall.

Distribution
============

Given the N entries of a list (in raster order) and the level's budget B (0 to
256), the distribution unit selects the survivors as follows.

* B = 0: there are no survivors.
* N <= B: every entry survives.
* Otherwise, let k be the least integer with ``2**k >= max(W, H)``. At depth
  d (0 to k), the quadtree divides the square of side ``2**k`` into cells of
  side ``2**(k-d)``; entry e lies in cell ``(x >> (k-d), y >> (k-d))``. Let
  ``n[d]`` be the number of cells that hold at least one entry. The quadtree is
  split until the budget is met: d is the least depth with ``n[d] >= B``.
  Splitting a cell that holds one entry leaves it unchanged, so the cells at
  depth d are exactly the leaves of a quadtree whose every leaf with two or
  more entries has been split d times.
* In each cell at depth d the entry with the largest response is the cell's
  best, ties going to the first in raster order.
* When ``n[d] = B`` every cell's best survives. When ``n[d] > B`` the last
  split has produced more leaves than the budget allows: the bests are ranked
  by response, largest first, ties by raster order, and the first B survive.

Survivors leave the unit in raster order. Since no two candidates are
neighbours, each cell at depth k-1 holds at most one entry, so ``n[k-1] = N``
and d is at most k-1.

Implementation
--------------

The distribution unit owns the list that it works on. It uses the node RAM
(fakeram_256x64) in three ways, one after another:

Every pass first clears the node RAM rows that it uses (at most 32 for a
bitmap, 171 for the cell maxima), because a row left by an earlier pass can
carry a matching tag.

1. *Depth search.* For d = ceil(log4(B)), d+1, ... it makes one counting pass
   over the list. The node RAM holds a bitmap of the cell columns of the current
   cell row (row format ``{tag[10:0], bits[31:0]}``, 32 columns a row, the tag
   being the cell row, so rows need no clearing between cell rows). A
   read-modify-write takes two cycles an entry. The search stops at the first d
   with ``n[d] >= B``.
2. *Marking.* For each cell row, a first pass over its entries stores the
   largest response of each cell (row format ``{tag[10:0], 3 x {taken,
   max[15:0]}}``, 3 cells a row). A second pass writes every entry back with
   bit 38 equal to its mark: 1 for the first entry of each cell whose response
   equals the maximum, 0 for the rest. Bit 38, the high flag, is no longer
   needed once the cell rule has been applied. At depth k-1 every entry is a
   cell best, and the second pass writes bit 38 = 1 throughout without the
   first.
3. *Ranking.* When ``n[d] > B``, a binary search over the signed 16-bit
   response finds the largest threshold T with at least B marked entries of
   response ``>= T``, one read pass (one cycle an entry) per step.
4. *Selection.* A last pass writes the survivors, in raster order, into node
   RAM rows 0 to B-1 (row format ``{response[15:0], y[10:0], x[10:0]}``):
   every entry when ``N <= B``; every marked entry when ``n[d] = B``; otherwise
   every marked entry with response greater than T, and the first ``B - G``
   marked entries with response equal to T in raster order, G being the number
   of marked entries with response greater than T.

The list is then free for the front end, and the back end reads the survivors
from the node RAM. The next distribution starts only when the back end has
taken the last survivor. With P depth passes (at most ``k - ceil(log4 B)``,
since the search never goes past depth k-1) the unit needs at most
``(2N + 32) * P + 21N + 256`` cycles for N entries, 88,672 cycles for
N = 2,048 at k = 11 and B = 1.

A level is processed when its own width and height are at least 16, and level
L+1 is written to the scratch area only when it will be processed. A candidate
dropped at a full list still sets its cell flag.

Orientation
===========

Each survivor's tile is the 37x37 block of level L centred on it (rows
``y - 18`` to ``y + 18``). Over the disc ``u*u + v*v <= 225`` (radius 15):

.. code-block:: text

   m10 = sum u * p(x+u, y+v)        m01 = sum v * p(x+u, y+v)

The angle bin b (0 to 31, bins of 11.25 degrees, bin 0 centred on the +x axis,
angles growing from +x towards +y) is found with the boundary table

.. code-block:: text

   CB[j] = round(4096 * cos((j + 0.5) * 11.25 deg))
   SB[j] = round(4096 * sin((j + 0.5) * 11.25 deg))      j = 0..31
   cross[j] = m01 * CB[j] - m10 * SB[j]

b is the index with ``cross[b-1] >= 0`` and ``cross[b] < 0`` (indices modulo
32). When m10 = m01 = 0, b = 0.

Smoothing
=========

The 31x31 smoothed patch is, for u, v = -15..15,

.. code-block:: text

   g = [1, 2, 3, 4, 3, 2, 1]            (taps g[i]*g[j] sum to 256, each at most 16)
   P(u, v) = (sum over i, j = -3..3 of g[i+3] * g[j+3] * p(x+u+j, y+v+i) + 128) >> 8

The tap set approximates the 7x7 Gaussian of sigma 2 that the published ORB
uses. Patch row ``v + 15`` is one word of the patch memory, pixel ``u + 15`` in
bits ``8(u+15)+7 .. 8(u+15)``; bits 255..248 are zero.

Descriptor
==========

The pattern is the learned 256-pair ORB pattern (Rublee, Rabaud, Konolige and
Bradski, "ORB: an efficient alternative to SIFT or SURF", ICCV 2011, section
4.3, as published with the OpenCV ORB implementation). Pair i has points
(x1, y1) and (x2, y2), each coordinate in -13..12. For angle bin b:

.. code-block:: text

   C[b] = round(4096 * cos(b * 11.25 deg))     S[b] = round(4096 * sin(b * 11.25 deg))
   rx = (x * C[b] - y * S[b] + 2048) >>> 12
   ry = (x * S[b] + y * C[b] + 2048) >>> 12
   rx, ry clamped to -15..15
   bit i = 1 when P(rx1, ry1) < P(rx2, ry2)

Twelve fractional bits give, for every bin and pattern point, the exact
rotation rounded to the nearest integer; eight bits would differ in 220 of the
16,384 coordinates. The rotated pattern reaches radius 18 in 584 coordinates,
which the clamp pulls onto the patch.

Records
=======

Records go out on the AXI4-Stream port, level by level, survivors in raster
order within a level, and a frame-end record after the frame's last level. The
formats are in the interface description.

Pipeline control
================

The front end (line buffer, lanes, NMS and resampler) runs in lock step. The
level reader, the candidate writer and the write master are not held: they
take the front end's output in every cycle in which the stall is low. One global stall
holds every one of its registers in the cycle it rises. The stall is the OR of
three registered flags:

* read data not available (the level reader's buffer cannot give the next
  group of pixels),
* write buffer full (``orb_axi_wr`` cannot take another beat of level L+1),
* list full (the candidate FIFO is almost full, or a band compaction is under
  way).

The stall is not a timing exception: it is a single-cycle path from the flag
registers to the enables of the bank clock gates. The flags may be
replicated, each copy a register with the same next-state logic.

The stall drives the enables of explicit clock gates (``orb_icg``), one per
bank of registers, so the net reaches a few hundred gate enables and not
thousands of flops. It also gates the clocks of the five line-buffer macros,
each of which gets a clock only in the cycles of its own accesses: a
single-port macro's ``rd_out`` changes at every clock with chip enable and is
undefined after a clock without, so a macro that kept its clock would lose
the word it holds, which the lanes read in place. The patch copies are gated in the same way by the back
end's hold.

Every gate enable includes the synchronised reset, so a register behind a
closed gate still sees reset: a bank gate opens when its group is enabled and
the stall is low, or in reset. ``rst_n`` must be held low for at least 8
``clk`` cycles.

Line-buffer read words go from the macro's ``rd_out`` to the window registers
of every lane in the same cycle, without an intermediate register and without
exception.

A pass reads a level only once every write response of that level has
returned, since AXI4 does not order reads after writes. The sequencer also
waits for a free candidate list before it starts a pass.

Clocks, resets and crossings
============================

=============  ===========  ==============================================
Clock          Period       Registers
=============  ===========  ==============================================
``clk``        941 ps       everything but the ring node
``ring_clk``   10 ns        ring node, ring side of the handshake
=============  ===========  ==============================================

Clock gating
------------

Each unit group has an enable, which includes the synchronised reset:

* front end (reader, line buffer, lanes, NMS, resampler): a pass runs,
* back end and lists (candidate writer, lists, distribution, tile fetch,
  orientation, Gaussian, patch, BRIEF, records): a frame is in progress,
* AXI master: a frame is in progress.

A register passes at most one gate of its own. Every bank gate, the five
line-buffer macro gates, the patch-copy gate and the AXI write master's input
gate take the core clock, and each gate's enable is its own condition AND its
group's enable, OR reset. The own condition is the global stall low for the
lock-step banks of the front end, and the unit's own load or hold condition
elsewhere (the reader, the candidate writer and the write master are not
held by the stall, as above). The registers of a group that are not in a
bank, and the two candidate lists and the node RAM, are clocked by the
group's root gate (``u_gate_front``, ``u_gate_back``, ``u_gate_axi`` in
``orb_top``), whose enable is the group enable; the clock tree stage copies
each root gate beside its registers, so that those also pass one gate
beside them (see below).

The core clock comes from the core gate (``u_gate_core``), whose enable is
the OR of the three group enables: it stops the clock of every gated group
while none is enabled, and it is the only gate ahead of another. It stands at
the middle of the core as the H-tree's root, in place of the root buffer
(about 6 ps slower than a ``BUFx16f`` there, trial 11), so that the port's
net carries only the trunk's head buffer. Without it, the distribution down to
the clock pins of about 1,400 gates toggles at idle: run 12's clock tree
stage (placement estimates, typical corner) read 6.63 mW of standard-cell
power at idle against 30.73 mW over the workload's sustained window, 21.57%
against the 15% target (run 10, with root gates at the clock root: 4.78%).
The sequencer, the core side of the handshake and the reset synchroniser
take ``clk`` before the core gate. Clock gates pass the clock when
``scan_en`` is high. ``tools/check_gate_depth.py`` fails on a gate clocked
through a gate other than the core gate, and on a core gate that clocks
anything but gates.

Idle (clock running, no frame queued) leaves the trunk's head buffer and its
86 um of wire up to the core gate, the sequencer, the core side of the handshake, the reset synchroniser
and the ring domain toggling. The back-end and AXI enables (a frame is in
progress) fall only after the frame-end beat has been taken at the
AXI4-Stream port (``tvalid`` and ``tready``), every write response has
returned and no read is outstanding, so that no port valid is left high
behind a closed gate.

Clock distribution
------------------

Clock insertion is at most 350 ps at the slow corner, counted from the
``clk`` port, with the port's driving cell (``BUFx4_ASAP7_75t_R``, as for
every input) and the 5% late derate, to every register, gate and SRAM clock
pin. Every gated register sits at the same depth: the port, the trunk's head
buffer, the core gate at the H-tree's root, two H-tree levels, a cluster
buffer, a tap buffer, then a clock gate and its registers. SRAM gates hang
one level higher, on the cluster buffer, which offsets their slower gate
stage (an ``ICGx8DC`` into the macro's 25 fF clock pin). The registers of
the units that are never gated hang on a ``BUFx12f`` beside each group of at
most 24 registers, under a tree of their own from a buffer beside the
trunk's head, with ``BUFx4f`` buffers at its root that bring their mean
arrival within 15 ps of the mean of all registers on ``clk``.

.. code-block:: text

   clk (west pin, y = 105 um)
    |  69 um over both candidate lists and the node RAM (M6 and M7)
   head buffer (BUFx16f), first free row east of the second list
    |                                     (beside it, a buffer for the ungated units)
    |  86 um
   core gate (ICGx8DC), middle of the core: H-tree root, halves the core across x
   level 1, middle of each half           halves each half across y
   level 2, middle of each quadrant       quarters the quadrant: 16 regions
   cluster buffers                        <= 96 loads each, halfway to their centre
   tap buffers                            <= 12 loads each, at their centre
   clock gates (sized by load), or BUFx12f for ungated registers
   registers and SRAMs

Head, trunk, H-tree, cluster and tap buffers are ``BUFx16f`` SLVT. The flow's
clock tree stage (``flow/cts.tcl``) builds the structure from the placed
database, finding every object by query:

#. Copy each root gate beside its loads: one copy for each SRAM and one for
   each group of at most 24 registers, split by location. The copies share
   the root gate's enable. A copy's test enable joins the scan-enable net of
   one of its registers, a leaf of the scan-enable tree beside it; a copy
   for an SRAM keeps the root gate's own test-enable net.
#. Split every gate but the core gate whose clock net, wires included, exceeds 17.8 fF at the
   slow corner, or whose loads span more than 35 um of half-perimeter, into
   copies beside groups of its loads (up to five rounds: three left four
   gates of release 1.1's netlist too spread, each then needing a local tree
   of two buffer levels, 45 ps late at the worst), with the same enable and a
   test enable as above. Run 10 drove 8 flops over 38.8 x 5.1 um
   (44 um) from one ``ICGx4``: within its load, but the wire added about
   39 ps to the gate's 25 ps and gave the farthest flops 64.2 ps of slew at
   the typical corner. Scaled with the square of the span, 35 um adds about
   25 ps. The load limit is the ``ICGx5p33DC``'s 17.8 fF: in run 14's final
   database at the typical corner, gates up to that size gave at most
   50.9 ps at their clock pins, and the 162 ``ICGx6p67DC`` and ``ICGx8DC``
   gates, with up to 32 registers and 7 to 9 fF of routed wire, up to
   71.8 ps.
#. Size each gate but the core gate by its load: the smallest of ``ICGx1`` to ``ICGx5``,
   ``ICGx5p33DC``, ``ICGx6p67DC`` and ``ICGx8DC`` whose rising output slew at
   the typical corner stays within 25 ps (3.4, 6.7, 9.6, 12.6, 14.8, 17.8,
   22.2 and 26.5 fF, typical-corner SLVT Liberty at 20 ps input slew), which
   leaves 35 ps for the wire under the 60 ps clock-pin limit. SRAM gates are
   ``ICGx8DC``, for the macros' 25 fF clock pin.
#. Put a ``BUFx12f`` ahead of each group of at most 24 ungated registers
   within 35 um.
#. Place the head buffer at the first free point east of the macros on the
   pin's row, and a buffer beside it for the ungated registers' buffers;
   place the core gate (``ICGx8DC``) at the middle of the core as the
   H-tree's root and the H-tree buffers at the middle of their regions (the
   nearest free point off the macros), and hang the gates on cluster
   buffers, halfway between their region's buffer and their group's centre,
   and on tap buffers at the centres of their groups; SRAM gates hang on
   their cluster buffer.
#. Build trees with the tree builder only for ``ring_clk``, for the
   ungated registers' buffers and for a gate still too heavy after splitting
   (none in run 21).
#. Stitch the scan chains again by the tree's clock nets (section Scan) and
   write the database; a second session reads it afresh and repairs timing.
   Repair in the session of the re-stitch stopped with signal 11 on release
   1.1's netlist (inside ``repair_design``), and ran cleanly on the same
   database read again.

The trunk, H-tree, cluster and tap nets, which drive buffers and gates, are
routed on M6 and M7 (11.9 and 12.5 ohm/um, against 20.3 and 19.3 on M4 and
M5), and their wires are estimated with the resistance of M6, against the
platform's 51 ohm/um for clock nets. The nets from gates and buffers into
register and SRAM clock pins keep the signal layers, M2 to M7. The SRAMs
are loads of gates like the registers, at the same depth.

The budget below is redone for release 1.1's outline (core 293.2 x
195.5 um). Each line holds the delay of a stage's cell and of the wire into
it, at the slow corner with the 5% late derate, for every cell of its kind,
not only on the path to the latest sink; an SRAM's gate hangs one level
higher, so its line spans the tap's and the gate's. ``tools/clock_budget.tcl``
(in ``make measure``) reads each line's worst cell, and
``tools/clock_stages.tcl`` the path to the latest sink. The figures are run
21's detailed route with its extracted parasitics (commit 97093ed).

=========================================  ======  ==========  ==========================
Line                                       Budget  Worst cell  On the latest sink's path
=========================================  ======  ==========  ==========================
port driving cell, 69 um of wire           45      41.7        41.7
trunk head buffer                          32      31.3        31.3
H-tree root, the core gate                 40      38.7        38.7
level 1, quadrants of 147 x 98 um          37      34.9        33.8
level 2, 16 regions of 73 x 49 um          37      35.1        35.1
cluster buffer, up to 8 taps               42      41.2        41.2
tap buffer, up to 12 gates                 62      62.1        59.8
clock gate and wire to its registers       40      64.1        40.2
total (ps)                                 335                 321.8
clock gate and wire to its SRAM, from the  102     66.2        (latest SRAM pin 288.0)
cluster buffer (tap and gate lines)
=========================================  ======  ==========  ==========================

The tap line is raised from release 1.0's 40 ps to 62 ps: every run since run
14 measured 55 to 65 ps there, about 22 ps of it the wire from the cluster
buffer. The other lines are set a little above run 21's worst cells and
leave 15 ps to the 350 ps limit. Two lines have a cell over its budget in run
21: a tap buffer (62.1 ps, 0.1 ps over) and the gate of the sequencer's
frame register bank 0 (64.1 ps), whose registers spread further than the
split limit's 35 um. Every sink, those included, arrives by 321.8 ps (28.2 ps
under the limit), since the stages ahead of those two are early. The insertion
at run 21's detailed route is 248.9 / 286.2 / 321.8 ps (min / mean / max),
register skew 69.3 ps, SRAM clock pins 248.9 to 288.0 ps; at its clock tree
stage, on placement estimates, the latest sink was 338.8 ps, so routing took
17 ps off, as in release 1.0. Release 1.0's stage figures by trial and run
are kept in the run record *Clock budget: stage figures by trial and run*.

The scan chains are stitched again by the clock nets of the built tree
before repair (section Scan), so that few chain links join flops behind
different gates or leaf buffers. The stall and the group enables reach every copy of a gate, about
1,400 gate enables after the tree against about 615 in the RTL; the stall
budget below counts them.

The port budgets count from the mean arrival at all registers on ``clk``,
and sign-off holds each register on a port path within 47.05 ps of it (5%
of the period). In functional mode the first and last flops of the scan
chains are such registers, since their scan inputs and outputs keep
budgets. With every sink at the same depth the arrivals lie within a few tens
of picoseconds; after the tree, the stage moves the clock input of a gate
whose port registers still lie more than 35 ps from the mean one buffer up
(late) or puts a ``BUFx4f`` ahead of it (early), at most three times.

Timing is repaired after the tree against the constraints as built, at the
slow corner for setup and the fast one for hold, with 10 ps of margin.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-flop reset synchroniser (``orb_rst_sync``) in their own
domain. Only the reset synchronisers use asynchronous flops. All other
registers reset synchronously, since the ASAP7 scan flops have no
asynchronous reset.

* ``rst_n`` alone returns the whole core to idle. The frame in progress and the
  queue are dropped, and the AXI and AXI4-Stream valid and ready outputs are
  low from the first ``clk`` edge at which ``rst_n`` is low until the core
  leaves reset. The NoC port and the stream sink must be reset with it.
* ``ring_rst_n`` alone resets the ring node and its registers. The core keeps
  the frames already queued, each with its own copy of the thresholds and
  budgets, and finishes them.
* A ring request that needs the core while the core is in reset is answered
  CORE_RESET (see `Crossings`_).

Crossings
---------

Descriptors and status cross between the domains by a four-phase level
handshake (request, acknowledge, both low at reset and at idle) with data
holding registers that are not reset. The request and acknowledge go through
``orb_sync`` (two flops); the holding registers are loaded only while their
request or acknowledge is low and read only after the synchronised edge.

A core reset of 8 ``clk`` cycles (7.5 ns) is shorter than one ``ring_clk``
period, so the ring side does not watch the core reset itself but a *ready*
flag from the core side (``orb_ring_port``). The flag shows that the core is
out of reset: it is cleared by the core reset and rises at the first ``clk``
edge after the synchronised reset releases. The core reads the request from a
synchroniser sample taken one cycle after the flag rises. A request that is
already high in that sample may have been raised before the reset, so the core
refuses it: it queues nothing and raises a *refusal* flag until the request
falls, which reaches the ring node through a synchroniser of its own and which
the ring node answers with CORE_RESET. The refusal leaves the answer holding
registers alone, since the ring node may still read them for a command taken
just before the reset, and they keep that answer through the reset. Once it
has seen the request low, the core arms, takes each new request and
acknowledges it until the request falls. The ring node raises a request only
while both the acknowledge and the refusal flag are low.

The ring node answers CORE_RESET at once, without raising the request, while
its synchronised ready flag is low. In the wait for the acknowledge, a low
flag withdraws the request with CORE_RESET only from the third ``ring_clk``
cycle after the request rose. The synchroniser then holds a sample taken at
least one cycle after the rise, so a low flag shows a core that was in reset,
or not yet settled, after the request rose. Such a core reads the request only
from a later sample and therefore refuses it or finds it withdrawn, and never
takes it. This orders the two flags: a low flag sampled before the rise could
show a reset that ended before the core read the request, and the core would
take and queue a frame that the ring node answers CORE_RESET.

The sequencer takes a frame from the queue only while the acknowledge is low,
so a frame starts only after the handshake that queued it has ended. A core
reset before the ring node sees the acknowledge drops the queue with the frame
in it. A CORE_RESET answer therefore never leaves a record of its frame, and
an OK answer means that the frame was queued (a later core reset may still
drop it). The response times and the window after a core reset in which
CORE_RESET is answered are given in the interface description, sections
Register ring and Resets.

The core watches the ring side's synchronised reset and drops its acknowledge
while the ring is in reset. A request held in the ring node when the ring is
reset is dropped with it.

Scan
----

Every flop but the synchronisers' is scanned, in separate chains per clock
domain, stitched by location after placement and stitched again by the
clock nets of the built tree: seven chains on ``clk`` and one on ``ring_clk``
(``scan_in[7:0]``, ``scan_out[7:0]``). The ports are declared
in the RTL, with the outputs tied low until the chains are stitched.

The flow's ``scan`` stage (``flow/scan.tcl``) does this on the placed
database:

* Each ``DFFHQN`` becomes the ``SDFH`` of the same drive and threshold
  voltage, under the same name. ``SDFH`` has an inverting output only, as
  ``DFFHQN``, so every link of a chain inverts.
* The flops of ``orb_sync`` (both stages) and of ``orb_rst_sync`` stay out of
  the chains, so no chain ends on a synchroniser's first stage and the
  crossings keep their structure.
* Each clock domain's flops are split into strips of equal count by x. Within
  a strip the flops of one clock net (one bank gate) follow each other, in a
  serpentine over bands of 8 rows, so that few links join registers on
  different branches of the clock tree, where hold needs buffers.
* ``scan_en`` drives the ``SE`` pins through a buffer tree that the stage
  builds by location: the pins are split across the longer side of their
  bounding box into the fewest groups of at most 16, each driven by a
  ``BUFx4f`` at its centre, and the buffers are grouped the same way level
  by level (1,313, 83 and 6 buffers in run 10); repair then sizes them.
  With the tree that repair alone built, each ``BUFx24`` drove about 100
  ``SE`` pins over up to 34 x 19 um, and the routed nets read 410 to 441
  ps of slew against the 320 ps limit (runs 8a and 8b). Each scan port
  gets a buffer.
* The clock tree stage (``flow/cts.tcl``) copies root gates, splits heavy
  gates and builds leaf buffers, which put chain neighbours behind different
  clock nets, where hold needs buffers on the scan inputs. Once the tree is
  built and before repair, it therefore unlinks every chain, removes the
  buffers that the scan stage's repair put on links, and stitches each chain
  again between the same port buffers, with the same domains and lengths,
  grouping the flops by the clock net that finally clocks them. Within bands
  of 20 um of a chain's strip the groups run from the latest early arrival to
  the earliest in steps of 5 ps, so that a link between groups launches from
  the later clock. On release 1.0's netlist this cut the clock tree stage's
  hold buffers from 3,254 to 1,742, and those that drive only scan inputs
  from 1,674 to 185, with setup unchanged.
* The clock tree stage writes the chains in ``chains.json`` for the shift
  test (``tests/scan``).

On the RTL of commit 3f9f6ec this gave 20,984 scan flops: chains 0 to 6 of
2,918 or 2,919 flops on ``clk`` and chain 7 of 553 flops on ``ring_clk``;
8 synchroniser flops and the 4 reset synchroniser flops are not scanned.

Memories
========

=====================  =====  ===========================================  ============
Macro                  Count  Use                                          Size (um)
=====================  =====  ===========================================  ============
fakeram_256x128        5      pixel lines 0-7 (two a macro), score lines   16.72 x 84.0
fakeram7_2048x39       2      candidate lists A and B                      20.33 x 166.6
fakeram_256x64         1      distribution node RAM                        16.72 x 42.0
fakeram7_64x256        2      smoothed patch, two copies, double-buffered  33.25 x 46.8
=====================  =====  ===========================================  ============

The macros cover 17,610 um2. A line-buffer macro holds two lines of 2,048
pixels, 16 pixels a word (word address = line x 128 + column / 16). A row is
stored in line ``y mod 8``. In every word each macro reads its even line
once and its odd line twice (next word, then current word) and, for the
pixel macro of the incoming row and the score macro, writes once: at most
four accesses in the 16 cycles of a word at one lane (section `Line
buffer`_).

Each patch copy holds two patches of 32 rows (address = patch x 32 + row). The
Gaussian writes its 31 rows into both copies; BRIEF reads point 1 of a pair
from copy 0 and point 2 from copy 1 in the same cycle. Writes take the port
first and BRIEF waits, so a keypoint takes 31 + 256 = 287 patch cycles.

Back-end rate
-------------

A tile row spans 3 beats when its first byte lies at offset 0 to 11 of a beat
and 4 beats otherwise, 111 to 148 beats a tile. The tile fetch issues the ARs of
a keypoint only when the Gaussian can take the whole tile without waiting (its
patch slot is free), and then accepts every beat as it arrives. The read master
therefore needs no buffer for the tile fetch, and all 37 bursts of a tile can be
in flight. A keypoint then takes about 296 cycles (the patch) at 150 cycles of
read latency, against about 1,150 cycles had the tile reads been limited to a
16-beat buffer.

At 1280x800 with budgets of 256 and two lanes, detection takes 512k cycles at
level 0 and 40k at level 7, and the back end 74k a level. The front end
waits on a free list at levels 6 and 7 only, and a frame takes about 1.8M of
the 4.43M cycles that 240 frame/s allow.

Internal interfaces
===================

All internal signals are in the ``clk`` domain, reset by the synchronised,
active-high ``rst``. The types are in ``orb_pkg``.

Sequencer to the front end and lists
------------------------------------

``orb_seq`` starts a pass with a one-cycle ``pass_start`` and the level's
``level_ctx_t``. It raises the front end's root gate enable one cycle before.
The front end answers ``pass_done`` (one cycle) when its last pixel has been
processed, its last candidate has been handed to the candidate writer and its
last resampled beat to ``orb_axi_wr``. ``list_free`` (from ``orb_cand_wr``)
tells the sequencer that a list can take the next pass. ``wr_idle`` (from
``orb_axi_wr``) tells it that no write burst is buffered or awaits its
response.

Reader to the front end
-----------------------

Each row of the level is given as ``Wp / NUM_LANES`` groups of
``NUM_LANES`` pixels (``pix_data``, lane 0 in the low byte, pixels past W
undefined). The front end takes one group in every cycle in which the stall is
low, until the level's last group; the reader's stall flag guarantees that a
group is there.

Front end to the candidate writer
---------------------------------

Up to two candidates a cycle, ``cand_valid[1:0]`` with ``cand[1:0]``
(``cand_t``), slot 0 first in raster order, taken in every cycle in which the
stall is low. ``cand_level_end`` (one cycle, stall low) follows the level's
last candidate.

Front end to the write master
-----------------------------

Beats of level L+1 (``rs_valid``, ``rs_data[127:0]``, ``rs_strb[15:0]``,
``rs_first`` with ``rs_addr[39:0]`` and ``rs_len[3:0]``, ``rs_last``), taken
in every cycle in which the stall is low. A burst never crosses a 256-byte
boundary or a row end; the byte strobes cover the row's pixels only.

Distribution to the back end
----------------------------

A valid/ready stream of items: a keypoint (``x``, ``y``, ``response``) or the
end of a level (``level_end``), each with the level's ``level_ctx_t`` and the
level's dropped-candidate count. The back end sends the frame-end record after
the level end of a level whose ``frame_last`` is set.

Floorplan
=========

The outline is a 3:2 rectangle (width to height) sized at 54% utilization
(cells, taps and macros over the core), computed by the floorplan stage
from the netlist it reads: standard cells count with flops at the SDFHx1
area (0.3645 um2), the taps are those of the outline itself (two passes
settle it), and the core is rounded up to the site and row grid. The stage
fails if the die would exceed the limits' 64,790 um2. On release 1.1's
netlist (run 21: 85,790 cells, 13,116.3 um2 with scan flops, macros
17,610.8 um2) the core is 293.220 x 195.480 um and the die 295.380 x
197.640 um (58,378.9 um2; release 1.0: 311.202 x 208.170 um, 64,782.9 um2),
at 53.98%. The 2048x39 macros are 166.6 um tall, stand upright and need a
core of at least 168.75 um on the 2.16 um grid, so the landscape outline
holds down to about 5,450 um2 of standard cells (a third of release 1.0's);
below that the stage stops and the outline turns to 2:3. All macros are
placed in R0 or MY, since their pins are M4 squares on one edge.

.. code-block:: text

               north: AXI4 (AR/R west of centre, AW/W/B east of centre)
     +----+------+----+------------------------------+-------------------+
     |CL0 | dist.|CL1 | read port strip (AXI4 read)  | tile fetch,       |
     |MY  | unit |R0  |------------------------------| Gaussian,         |
   W |pins| node |pins| LB0 LB1 | LB2 LB3 | LBS       | orientation       | E
     |east| RAM  |west|  (pins face the channels)    |                   | AXI4-Stream
     |    | ring |    | lanes, windows, NMS, Harris  | BRIEF, records    |
     |    | node |    | candidate writer, resampler  | PT0         PT1   |
     +----+------+----+------------------------------+-------------------+
     west: clk, ring_clk, resets, ring_*, scan_* on M6, over CL0

* The two candidate lists stand at the west edge from the south, with their
  pins facing one channel of about 25 um, which holds the distribution unit,
  the node RAM (at the lists' mid-height) and both list port multiplexers, so
  the distribution loop stays inside it.
* The line buffers stand in a row below a strip for the AXI4 read port
  (read master, level buffer, level reader), sized from the port's cell area
  at 0.60 fill (23.3 um in run 21). Without the strip the read port sat east
  of the line-buffer row, and the stall path from the write port's flag to
  the level reader's buffer enables crossed the row twice (-38.9 ps at
  placement on release 1.0's floorplan; +123.9 ps with the strip, release
  1.0's netlist). The lanes stand directly south of the row, within one
  cycle of every ``rd_out``.
* The patch copies stand at the south edge in the east, with the AXI4-Stream
  pins beside them, so the back end forms one column from the tile fetch
  under the north pins down to BRIEF and the copies. At mid-height (release
  1.0) they split the back end, with the Gaussian north of them and BRIEF
  south-west.
* North pins are on M5 and M7, east and west pins on M4 and M6, grouped and
  ordered by interface and placed by script from the port names.
* Power: M8/M9 mesh, M1/M2 rails, M5 straps over each macro to its M4 supply
  pins.

Placement density is the free-area utilization (standard cells over the
core less macros and halos) plus 0.20: 0.56 in run 21 (free utilization
0.36). On release 1.0's netlist, where the rule gives 0.585, the rule and the
platform's 0.60 placed within noise of each other, while 0.48 (cells on 80%
of the free area) lengthened the wire by 10 to 13% and cost 32 ps on the AXI
read-valid fanout, with no routing gain: global route had no overflow at
0.60 either. The trials are in the run record *Release 1.1 flow trials*.

Timing budgets
==============

Slow corner, 5% OCV, 30 ps setup uncertainty.

===================================  ===========================================
Path                                 Budget
===================================  ===========================================
clock insertion, 350 ps              port and trunk head 77 ps, three H-tree
                                     levels 114 ps, cluster and tap buffers
                                     104 ps, clock gate and its registers
                                     40 ps (section Clock distribution)
stall flags to gate enables          flag clock-to-Q, OR3, AND with the group
                                     enable, buffer tree to about 1,400 gate
                                     enables after the clock tree's copies,
                                     under 450 ps
line-buffer ``rd_out`` to windows    218 ps macro (+10% derate), under 600 ps
                                     after the macro clock
distribution loop                    list read to node RAM write, one stage a
                                     cycle
AXI4 ports (470 ps outside)          registered at the port
AXI4-Stream (330 ps outside)         registered at the port, ``m_axis_tready``
                                     into a skid buffer
ring (4 ns at 10 ns)                 not critical
hold, fast corner                    SRAM inputs need about 50 ps
===================================  ===========================================

Verification
============

The Python model (``model/``) is bit-exact for every unit and for the whole
frame; it gives the records in output order. Test inputs are made by a
committed generator in ``tests/cases/`` together with the model's expected
records. The self-checking testbench (``tb/``) runs the RTL against them; its
runs are listed in the design review and in the testbench guide.

RTL freeze
==========

The RTL is frozen at commit 3f9f6ec: ``rtl/`` as of commit 57ba303, with the
fixes of the second review of this specification (findings T1 and T2 of the
design review). The first full pass of the flow (run 6) took this RTL. A
later change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit message and entered in the design review where it
comes from a review.
