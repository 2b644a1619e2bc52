=====================================================
Clock tree of runs 6 to 11: root gates and bank gates
=====================================================

Runs 6 to 11 built the clock of the frozen RTL (commit 3f9f6ec), in which a
root clock gate for each unit group stood next to the clock root and the bank
gates sat behind it, so that banked registers passed two gates in series.
This record keeps the description of that tree and its history as the
specification gave them up to run 11. The clock structure that replaced it
is in the specification, section Clock distribution, and its trials are in
``run12_clock_distribution.rst``.

The clock tree stage (``flow/cts.tcl``) of runs 8 to 11 built the tree as follows:

* A root buffer drives the three root gates and a second buffer, whose net,
  the free clock, holds every other load of the port. The root gates see no
  tree above them.
* The tree builder moves each root gate and the free clock's buffer to the
  middle of its own tree, 90 to 150 um from the ``clk`` pin, and no cell
  can stand beside the pin, which lies on the west edge over the first
  candidate list. A trunk of ``BUFx16f`` buffers therefore runs from the pin
  to the middle of those four loads: the root buffer at the first free place
  east of the macros on the pin's row, then one buffer every 50 um at most,
  the last at the end of the path. In run 8, without it, the root net ran
  99 um to a repair buffer and on to the root gates, whose clock input saw
  128 ps of slew; the root gates' clock arrived at 167 ps (routed, slow
  corner). With the trunk, the clock tree stage of run 9 clocks registers
  up to 50 ps earlier (estimates).
* Trees are built on the free clock, on each root gate's net, on gates that
  clock an SRAM and on every bank gate whose net, wires included, loads it
  with more than 22.9 fF at the slow corner. Lighter bank gates drive their
  flops directly. Listing the nets keeps the tree builder from balancing
  gated against free branches with chains of delay buffers, which in the
  first trial set every register's arrival to that of the deepest branch
  (550 to 800 ps).
* Bank gates that drive their flops directly are sized by that load: the
  smallest of ``ICGx1`` to ``ICGx5``, ``ICGx5p33DC``, ``ICGx6p67DC`` and
  ``ICGx8DC`` whose rising output slew at the typical corner stays within
  25 ps (3.4, 6.7, 9.6, 12.6, 14.8, 17.8, 22.2 and 26.5 fF, from the
  typical-corner SLVT Liberty tables at 20 ps input slew), which leaves
  35 ps under the 60 ps clock-pin slew limit at the typical corner for the
  wire. Run 8b sized them for 60 ps at the slow corner, assuming slow slews
  1.5 times the typical ones: routed, a bank net 25 x 7 um across added
  about 30 ps to the 36 ps of its ``ICGx5`` at 24.6 fF, and 103 flops saw up
  to 67.5 ps at the typical corner in sign-off. Run 6 sized gates by their
  number of loads and left banks of up to 32 flops without buffers: 11,128
  flops saw more than 60 ps at the typical corner in its sign-off. In a
  tree-only trial of run 7 with that rule, a bank of 22 flops spread over
  its multiplier carried 25 fF of wire, and its farthest flop saw 216 ps at
  the slow corner.
* Root gates, gates with a tree of their own and gates of SRAMs are
  ``ICGx4``. Clock buffers (``BUFx12f``, ``BUFx16f``) and gates are SLVT,
  which moved the latest register from 563 to 504 ps in a tree-only trial of
  run 7; they are about 2% of the cells.
* The tree is built without non-default routing rules: the tree builder
  makes one rule for each tree, and 410 rules on 820 nets slowed run 7's
  detailed route to 2.5 times run 6's.
* The two candidate lists and the node RAM, whose clock is the back end's
  root-gate net, are taken off before the tree is built and hung on the
  nearest leaf of that net's register tree afterwards. The line buffers and
  patch copies have gates of their own, which are sinks of the register tree.
* Timing is repaired after the tree against the constraints as built, at the
  slow corner for setup and the fast one for hold, with 10 ps of margin.

The 350 ps target is not met by this tree: on the routed block of run 6
(``runs/``), with extracted parasitics, insertion is 305.0 to 556.0 ps. At
the clock tree stage the deepest branch was the write master's input register, behind the AXI root gate and a
second gate of 190 loads: about 53 ps from the port's driver, 95 ps across
the root buffer and the 145 um from the west pin to the root gates, 105 ps in
the root gate driving its tree's trunk, 137 ps of tree and 168 ps in the
second gate and its own tree. The budget below assumed one tree level under
the root gates and banks of at most 32 flops. Run 7's tree, with bank gates
sized by load and SLVT clock cells, clocks registers at 150 to 550 ps in the
clock tree stage (placement estimates, slow corner), the latest at 506 ps
behind the front end's root gate, two buffers on long wires and a
line-buffer bank gate with two buffer levels of its own (run 7 record).
Routed and extracted, run 8a's tree clocks registers at 298.9 to 520.4 ps
(mean 386.6 ps). The latest register's clock path on run 8's routed
database, read as a capture path (slow corner, 5% early derate), takes
40 ps in the port's driver, 105 ps from the root buffer's input to the root
gate's clock pin (the root buffer 66 um from the pin, a repair buffer 99 um
further on, 128 ps of slew at the root gate), 36 ps in the root gate,
193 ps in four tree levels, two buffers on long wires and a leaf buffer,
26 ps in the bank gate and 48 ps in its two buffer levels: 448 ps early,
519 ps late. The trunk above shortens the second figure; the tree's depth
under the root gates and the bank trees remain, and 350 ps needs a
shallower tree than the tree builder gives, which the flow does not build
yet.

Registers on a root gate's own register tree are clocked ahead of those
behind a bank gate: in run 8a's sign-off the AXI read data registers were
clocked 73 ps before the mean arrival from which the port budgets count, at
the slow corner, over the 47 ps port skew limit. The clock tree stage puts
four ``BUFx4f`` buffers ahead of each root gate's register tree
(``*_clk_regs``). In run 9b's clock tree stage (placement estimates, slow
corner) that moved the earliest AXI read data register from 58.6 ps before
the mean (run 9, trunk only) to 8.0 ps before it, and their mean to 12.7 ps
after it; the latest register stayed under 500 ps.

The port budgets count from the mean arrival at all registers on ``clk``,
and sign-off holds each register on a port path within 47.05 ps of it (5%
of the period). In functional mode the first and last flops of the scan
chains are such registers, since their scan inputs and outputs keep
budgets: in run 8b's sign-off the first flop of chain 0, in a Harris term
bank, was clocked 65.5 ps after the mean at the slow corner. After the tree,
the stage finds the registers on port paths (functional mode) and, for a
bank gate whose port registers lie more than 35 ps from the mean (late
arrivals, slow corner, placement estimates), moves the gate's clock input
one clock buffer up its tree when they are late, or puts a ``BUFx4f``
ahead of it when they are early, at most three times. In the run 11 trial
this moved 12 bank gates: three late ones (the Harris term bank from
60.2 ps after the mean to 34.3 ps, a column history bank and an AXI write
entry bank to 18.1 and 20.2 ps) and nine early ones, AXI write and
keypoint output banks, which it brought to within 28.1 ps before the mean.
