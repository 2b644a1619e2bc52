===================================================
Area by unit: release 1.0's synthesis and release 1.1
===================================================

This record reads release 1.0's synthesis report by unit, unit by unit, for
the bits each unit holds against the bits its data flow needs live at once,
and for its arithmetic against the rate the specification gives it. It then
gives the changes of release 1.1 and their figures. The report is ``make
synth`` of commit e1749a3, whose RTL is release 1.0's: 105,742 standard
cells (105,752 with the ten macros in the hierarchy's total), 14,921.7 um2
of standard cells beside the macros' 17,310.2 um2, 20,992 flops (every one a ``DFFHQNx1``) and
615 clock gates. The 1.1 figures are run 21's synthesis (commit 97093ed,
``build/orb/synth/synth_stat.txt``).

Two facts hold for every unit. ``DFFHQNx1`` stores the complement of D, and
8,933 ``INVx1`` cells sit directly behind a flop's QN, so a flop that goes
costs about two cells. And the same RTL of one unit synthesizes to counts
that move by up to about 150 cells when other units change (orb_brief gave
5,972 to 6,128 cells with unchanged RTL over eight runs), so differences of
that size are not results.

Summary
=======

.. list-table:: Cells, standard-cell area (um2) and flops by unit
   :header-rows: 1

   * - Unit
     - 1.0 cells
     - 1.0 um2
     - 1.0 flops
     - 1.1 cells
     - 1.1 um2
     - Main change
   * - orb_lane
     - 17,148
     - 2,114.8
     - 1,187
     - 17,047
     - 2,105.9
     - Sobel from raw columns, constant square bits, FAST centre from the window
   * - orb_gauss
     - 14,047
     - 2,111.4
     - 2,912
     - 13,713
     - 2,019.1
     - window of 6 rows; the newest row read in the tile fetch's register
   * - orb_linebuf
     - 8,891
     - 1,142.5
     - 1,670
     - 4,098
     - 620.8
     - macro clock per access, ``rd_out`` read in place, capture bytes only
   * - orb_read_buffer
     - 7,766
     - 1,699.7
     - 4,172
     - 5,763
     - 1,262.9
     - 24 entries of 128 bits at one lane (32 of 129), 4-beat level bursts
   * - orb_distrib
     - 6,026
     - 775.7
     - 1,148
     - 4,869
     - 628.8
     - 76 context bits, counters from the list control, write-back counter
   * - orb_brief
     - 5,985
     - 730.9
     - 438
     - 4,892
     - 608.0
     - quadrant symmetry of the rotation, radix-8 Booth rows
   * - orb_harris
     - 5,157
     - 658.8
     - 518
     - 4,065
     - 544.1
     - multipliers shared over two cycles at one lane
   * - orb_orient
     - 5,059
     - 613.0
     - 295
     - 5,074
     - 606.4
     - search without negations (within noise)
   * - orb_cand_wr
     - 4,830
     - 609.7
     - 774
     - 3,032
     - 390.8
     - 4-entry FIFO and one input slot at one lane, serial divider narrowed
   * - orb_resample
     - 4,791
     - 632.8
     - 759
     - 3,860
     - 505.5
     - assembly register is the write data at one lane
   * - orb_seq
     - 4,444
     - 744.7
     - 1,572
     - 3,551
     - 607.1
     - level registers are the pass context; bases without their 4 zero bits
   * - orb_tile_fetch
     - 4,175
     - 478.1
     - 480
     - 3,369
     - 400.9
     - byte gates on the row register, one address adder, no stride copy
   * - orb_axi_wr
     - 3,683
     - 754.8
     - 1,929
     - in orb_top
     -
     - one waiting register in place of the 8-entry FIFO
   * - orb_ring_node
     - 3,016
     - 384.0
     - 557
     - 3,003
     - 375.1
     - holding copy without the zero bits of bases and stride
   * - orb_lists
     - 2,525
     - 326.3
     - 478
     - 1,803
     - 211.0
     - 96 context bits a list (206)
   * - orb_frontend
     - 2,027
     - 339.0
     - 974
     - in orb_top
     -
     - FAST lag 3 at one lane, 32-bit raw history for 266 Sobel bits
   * - orb_lvl_reader
     - 1,917
     - 243.8
     - 302
     - 1,693
     - 212.0
     - AR address register removed
   * - orb_top (with what synthesis flattened into it)
     - 1,165
     - 142.1
     - 197
     - 2,932
     - 468.5
     - in 1.1 holds orb_frontend, orb_axi_wr and orb_axi_rd
   * - **Block**
     - **105,742**
     - **14,922**
     - **20,992**
     - **85,790**
     - **11,969**
     -

orb_backend (1,362), orb_nms (1,125 to 1,035), orb_pass_ctrl (603 to 629) and
the clock gates (615 to 506) make up the rest. With orb_frontend and
orb_axi_wr below the keep size of 1,000 NAND2 equivalents, synthesis
flattens them into orb_top in 1.1, so their own figures are no longer
reported; together with orb_top they went from 6,875 to 2,932 cells.

The eight largest units
=======================

Lane (orb_lane, 17,148 cells)
-----------------------------

*Bits.* 1,197 register bits in ten stages: the FAST runs (264), the best
arcs (72), the score and its one-cycle delay (16), the Sobel stage (133),
the gradients (112), the products (322), the column pair (104), the column
sums (52) and the 7x7 sums as sum and carry words (122). The widths fit
their value ranges (|ix|, |iy| <= 128, a window of 49 squares <= 802,816).
Bit 1 of a square is always 0 (14 bits), the centre pixel is held twice
where the front end's window already holds it, and the front end keeps 266
bits of Sobel history that three raw columns give as well.

*Arithmetic.* One pixel a cycle: 172 comparisons of 8 and 10 bits in the
three FAST stages (each stage one comparison and one AND-OR level), 14
squares and 7 products a column, three seven-to-two compressions and three
adds. Every pixel's products are recomputed for each of the 7 rows of its
window, because there is no memory for running column sums over a 2,048-pixel
row; that is the price of the memory plan. FAST alone is 6,962 cells and the
Sobel and Harris sums 11,135 (quick synthesis of each half).

*Change and result.* Gradients from raw columns, square bit 1 not stored,
the centre pixel read from the front end's window, FAST lag 3 at one lane
(the front end's histories shorter): 17,148 to 17,047 cells here, most of the
gain showing in the front end (flattened into orb_top). The lane is near its
minimum for one pixel a cycle at this stage depth: Sxy from squares or a
running window sum would lengthen a stage or need resets for about 100
cells.

Gaussian (orb_gauss, 14,047 cells)
----------------------------------

*Bits.* 2,912 flops, of which the seven-row window is 2,072 (7 x 37 x 8).
Six rows are needed: the seventh is the newest tile row, which the tile
fetch already holds in its row register. The window copied it only because
the next row's beats overwrite that register from the first beat on.

*Arithmetic.* Rows arrive at least 3 cycles apart (3 or 4 beats a row, read
data taken as it arrives), so a row's 37 columns are filtered in three
phases of 13: 13 vertical sums, 18 pair, 16 box, 15 double-box and 13 final
adders a phase. That is the least for 37 columns in 3 cycles; phase 0 yields
7 of its 13 outputs because it has no carried columns.

*Change and result.* The phases run in the cycle of a row's last beat and
the two after it, each reading only columns that the next row cannot have
overwritten yet, and the window keeps 6 rows: 2,912 to 2,610 flops, 14,047
to 13,713 cells. A queue form of the window (no 3:1 multiplexers) and fewer
select copies synthesized no smaller.

Line buffer (orb_linebuf, 8,891 cells)
--------------------------------------

*Bits.* 1,670 flops: ten 128-bit word registers, five tails, two write
accumulators, the write requests and the column register. A line is read
once per word, and at phase p only bytes p to 15 of its word are still to be
used. The macro's ``rd_out`` is itself a register: if the macro gets no
clock while it has no access, it keeps the last word read. The bound for the
access pattern is 18 bytes a macro, against 33 held.

*Arithmetic.* Next-word address and phase decodes only. The logic was a hold
multiplexer on each of 1,320 word and tail bits, ten 16:1 byte selects, the
write accumulators' byte decode and the 8:1 row rotation.

*Change and result.* Each macro's gate opens only for its own accesses, a
byte is taken from ``rd_out`` when it shows the needed word and otherwise
from a capture register loaded in its one load phase through its own bank
gate (no hold multiplexers), the write words are built in a shift register,
and the selects are AND-OR trees on one-hot phase and line decodes: 1,670 to
1,070 flops, 8,891 to 4,098 cells.

Read buffer (orb_read_buffer, 7,766 cells)
------------------------------------------

*Bits.* 32 entries of 129 bits (4,128) and pointers. The ``last`` bit of
each entry reaches nothing. Space is reserved when an AR is issued, so with
bursts of B beats the reserved beats must cover the round trip:
``(D - B + 1) x 16 / NUM_LANES >= 150 + 6`` gives 25 entries at one lane with
16-beat bursts. At one pixel a cycle only 10 beats need to be in flight for
150 cycles of latency; the rest of the depth exists because a 16-beat burst
reserves 16 entries at once.

*Arithmetic.* One write and one read a cycle; the one-hot read AND-OR of
32 x 129 bits (2,048 OAI22 and about 640 OR4) is the only wide logic.

*Change and result.* Level bursts of at most 4 beats within 64 bytes, and
the depth ``4 + ceil((150 + 8 + 148) x NUM_LANES / 16)``: 24, 43, 62 and 81
entries for one to four lanes. The 148 beats are a whole tile of ID 1 data,
which a NoC that returns data in AR order can put ahead of a level burst
(design review, release 1.1); without them the plan had 14 entries and
3,349 cells. 4,172 to 3,106 flops, 7,766 to 5,763 cells.

Distribution (orb_distrib, 6,026 cells)
---------------------------------------

*Bits.* 1,148 flops: a whole 206-bit level context and the dropped count,
of which the stream reads 76 bits; copies of the owned list's count, budget
and size (21 bits) that the list control keeps unchanged while the
distribution owns the list; a 16-bit step bit and a 16-bit mask that a 4-bit
step number gives; the entry (39 bits) and its index (11 bits) through five
pipeline stages, where the second passes reach the write-back in list order.

*Arithmetic.* One comparator or adder per function at one entry every one
or two cycles, bound to ``(2N + 32) P + 21N + 256`` cycles a level. Nothing
is replicated beyond what that rate needs.

*Change and result.* 76 context bits, count, budget and size read from the
list control, a 4-bit step number, a write-back counter in place of the
index in stages 3 to 6, no load enables on stage registers read only under
their valid flag: 1,148 to 918 flops, 6,026 to 4,869 cells. The node
pipeline is near its minimum without a new schedule.

BRIEF (orb_brief, 5,985 cells)
------------------------------

*Bits.* 438 flops, one pair in each of six stages, which one pair a cycle
needs; the pattern table (256 x 20 bits) is minimal in bits.

*Arithmetic.* Four rotated coordinates a cycle, each two products of a
5-bit pattern coordinate by a 14-bit sine or cosine: ten partial-product rows
and nine compressors a coordinate. The sine and cosine are fixed over a
keypoint, but the coordinate changes every cycle, so nothing can be shared
over time. The table of the specification has C[b+8] = -S[b] and
S[b+8] = C[b] exactly, so bin 8q + r is bin r on the point turned by q
quarter turns.

*Change and result.* An 8-entry sine and cosine table, the quarter turn as a
swap and sign in stage 0, and radix-8 Booth rows on C, 2C, 3C and 4C: 5,985
to 4,892 cells. An exhaustive simulation of the rotation, rounding and clamp
(32 bins x 256 pairs x 4 coordinates) against the model gave no mismatch.

Harris (orb_harris, 5,157 cells)
--------------------------------

*Bits.* 518 flops: position, terms, partial products, products,
differences and response through five stages; every width is needed by the
value ranges.

*Arithmetic.* Three wide products as ten 8- or 9-bit slices, for one
candidate a cycle. At one lane the rate is half that: NMS never gives two
neighbouring candidates, so two candidates are at least two columns apart
in a row, and the tile rule leaves at least 37 columns between rows.

*Change and result.* At one lane five multipliers serve the ten slices over
two cycles (latency 6 cycles, 5 before; the shorter FAST lag keeps a
candidate's exit cycle). The spacing is checked by a bench assertion that
fires when a candidate arrives in the cycle after another. 518 to 481 flops,
5,157 to 4,065 cells.

Orientation (orb_orient, 5,059 cells)
-------------------------------------

*Bits.* 295 flops, all pipeline and moments; no tile row is held.

*Arithmetic.* Three compressor trees for the 31 disc pixels a row in three
cycles, and the angle search's two 21 x 5 digit multipliers, already shared
over 25 cycles a tile. One multiplier for both products would save one
21 x 5 multiplier but add 15 cycles to a bin that already arrives after the
patch is full, and so to every keypoint when the tile fetch sets the rate.

*Change and result.* The lower half-plane is searched on the moments as
they are (cross <= 0), without two 21-bit negations; 5,059 to 5,074 cells,
within the noise. The unit is near its minimum for its rate.

Trials of the synthesis settings
================================

Two settings were tried on the same RTL, in scratch builds outside the flow
(``make synth`` of a worktree with only ``flow/config.mk`` changed).

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Cells
     - Result
   * - flop map that inverts D, so that QN is the register's output
       (a ``DFF_MAP_FILE`` for the flow's synthesis)
     - 1.0
     - 104,439 (-1.2%)
     - the inverters move to the D side and most stay; not adopted: every
       register would store the complement of its RTL value, which the scan
       chains and the register-by-register checks then carry, for 1.2%
   * - flat synthesis (``SYNTH_HIERARCHICAL = 0``)
     - 1.0
     - 99,035 (-6.3%)
     - 379 flops merged; the rest is logic optimized across unit boundaries
   * - flat synthesis
     - 1.1 preview (read buffer of 14 entries)
     - 77,126 against 83,475 hierarchical (-7.6%)
     - 25 flops merged; not adopted in this release so far, since the flow's
       stages and the unit reports find cells by module, and flat synthesis
       names combinational cells by number only
   * - flat synthesis, then placement with the 1.1 flow
     - 1.1 (commit 97093ed)
     - 79,235
     - placement worst slack -142.7 ps, TNS -1,524.9 ps (hierarchical,
       run 21: +27.6 ps, 0): ABC's mapping across the units made the tile
       fetch's row address path (state register, the three-way operand
       select and the 40-bit adder) 24 cells deep; not adopted
   * - keep size 8,000 NAND2 equivalents (``SYNTH_MINIMUM_KEEP_SIZE``)
     - 1.0
     - 105,618
     - the saving of flat synthesis does not come from the smaller modules

Against the target
==================

The target of this release is at most 80,000 synthesized cells. Run 21's
synthesis of the 1.1 RTL gives 85,790 standard cells (-18.9%) and
11,969.4 um2 of standard cells (-19.8%). The eight largest units above are at
or near their minimum for the rates they must hold, apart from what the
changes took out; the read buffer gave back about 2,400 cells of its first
plan to cover a tile returned ahead of a level burst. The target is missed
by 5,790 cells after three attempts: the unit changes, the flop map, and
flat synthesis, which reaches 79,235 cells but misses setup at placement by
142.7 ps where the hierarchical netlist has 27.6 ps to spare.
