==============================================
Run 12: clock distribution for 350 ps
==============================================

Run 10's tree clocked registers at 277.5 to 488.7 ps (routed, extracted, slow
corner) against the 350 ps target. Its latest sinks sat behind a root gate at
the clock root and a bank gate, with four tree levels between them, and the
SRAMs hung on leaves. Run 12 changes the structure: no clock passes two gates
(RTL, the group enable folded into every bank gate's enable), each root gate
is copied beside its registers, gates are split and sized by their load, and
a trunk and an H-tree placed by script bring the clock to cluster and tap
buffers above the gates (specification, section Clock distribution).

The trials and runs 12 and 13 below were made from working states of the RTL
and of the clock tree stage that are not in the project's history: their
content landed as commit 3a83a8a (RTL: resets, fold, core gate) and commit
10000b6 (clock tree stage). Run 12 is the RTL of 3a83a8a without the core
gate, and the clock tree stage of 10000b6 without the core gate's placement
and the ungated tree's padding; run 13 is 3a83a8a with 10000b6.

The structure was judged at the clock tree stage, on placement estimates,
before any routing. The trials ran ``flow/cts.tcl`` as it stood at each step
up to the tree (4 threads, about 12 minutes each) on the scan database of the
frozen RTL (run 11's), with the fold emulated in the database: the 565 gates
on the root gates' nets were moved to ``clk``. The figures are late arrivals
at the slow corner with the 5% derate, counted from the ``clk`` port with its
driving cell.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 14 22

   * - Trial
     - Structure
     - Loads on the distribution
     - Latest pin (ps)
     - Clock pins on clk by arrival
   * - run 10
     - root gates at the root, bank gates behind them, tree builder
     - (root gates)
     - about 500
     - 300 to 500 (cts log)
   * - 1
     - root gates copied (24 registers each); 453 heavy gates with trees of
       their own; trunk of 2 buffers 50 um apart; H-tree of five halving
       levels (32 taps); tree builder under each tap
     - 956
     - 509.7
     - 350 to 550
   * - 2
     - heavy and spread gates split (three rounds); trunk of 1 buffer;
       H-tree of three quartering levels; taps of at most 32 loads
     - 2,011
     - 426.4
     - 300 to 450, most 350 to 400
   * - 3
     - split at 40 um span; H-tree: halve x, halve y, quarter
     - 1,721
     - 417.7
     - 350 to 400
   * - 4
     - split at 26.5 fF; root copies of 24; taps of at most 12 loads
     - 1,498
     - 477.5
     - 400 to 450 (one node drove 88 taps, 333 fF)
   * - 5
     - H-tree: halve x, halve y, quarter, quarter
     - 1,498
     - 400.3
     - 300 to 400
   * - 6
     - H-tree: halve x, halve y, quarter; cluster buffers of at most 96
       loads at their groups' centres, taps of 12 under them
     - 1,498
     - 382.9
     - 300 to 400, 14,003 under 350
   * - 7
     - as 6, BUFx24 on trunk and H-tree, cluster buffers halfway to their
       groups
     - 1,498
     - 388.3
     - 300 to 400
   * - 8
     - as 7 with BUFx16f throughout; split at 35 um span; ungated
       registers behind BUFx4f
     - 1,434
     - 373.9
     - 300 to 400, 18,710 under 350, 1,689 over

Cause and fix, trial by trial
=============================

Trial 1 showed the cost of each level: the port's driving cell 54.7 ps (the
port drives 69 um over both candidate lists and the node RAM to the first
free row), each BUFx16f stage 26 to 43 ps, and the tree builder put three
levels under each tap and two under each heavy gate (a copy split from a
bank gate: 1289.9 to 1332.8 ps in the capture clock, 43 ps below the gate).
Eleven stages from the port to a register do not fit 350 ps. Heavy gates were
split into copies instead of given trees, the trunk was shortened to one
buffer (100 um of M5 cost about 15 ps of wire), and each H-tree level
quartered its region.

Trial 2 gave 2,011 loads, most of them gates split for span (30 um), and a
quartering level over the whole core took 89.7 ps over its 128 um branches::

     4   40.6   44.8   89.7  222.2 ^ clk_htree_3_buffer/Y (BUFx16f_ASAP7_75t_SL)

Trial 3 halved the core twice before quartering. Its taps of up to 32 loads
carried 118 fF, since the ICG clock pins are 2.2 fF (ICGx1 to ICGx5) and
5.9 fF (the DC gates), and took 135 ps with 107 ps of slew::

    25  117.6  107.3  135.3  347.7 ^ clk_htree_0_0_1_tap_0_buffer/Y (BUFx16f_ASAP7_75t_SL)

Trial 4 cut taps to 12 loads but left the last H-tree level driving all taps
of its quadrant (88 taps, 333 fF). Trial 5 added a fourth level: the loads
are ten times denser in some 38.6 x 25.7 um regions than in others, and one
node drove 34 taps (116 fF, 61.3 ps, then 69.0 ps in its tap for 100 ps of
input slew). Trial 6 replaced the fourth level by cluster buffers of at most
96 loads (8 taps), so that no buffer drives more than about 50 fF, but placed
at their groups' centres they were up to 90 um from their driver and took
77.6 ps. Trial 7 put them halfway and tried BUFx24 on the upper levels, which
cost 4 to 7 ps a stage (intrinsic delay) for nothing in the wire. Trial 8
went back to BUFx16f and put the ungated registers behind buffers, since on
the taps directly they were clocked one gate earlier than the rest; the
latest register of trial 8 is behind such a buffer, a BUFx4f with 22
registers (32.6 fF, 90.2 ps of slew), which the stage now replaces with a
BUFx12f.

Trial 8's path to a register behind a tap::

     1   24.2  100.0   54.7   54.7 ^ clk (in)
     1   17.2   21.8   31.6   86.3 ^ clk_trunk_1_buffer/Y (BUFx16f_ASAP7_75t_SL)
     2   31.3   30.4   44.9  131.2 ^ clk_htree_buffer/Y (BUFx16f_ASAP7_75t_SL)
     2   23.3   25.7   42.9  174.1 ^ clk_htree_0_buffer/Y (BUFx16f_ASAP7_75t_SL)
     4   25.4   27.4   37.1  211.3 ^ clk_htree_0_1_buffer/Y (BUFx16f_ASAP7_75t_SL)
     8   43.4   39.7   35.5  246.7 ^ clk_htree_0_1_1_cluster_0_buffer/Y (BUFx16f_ASAP7_75t_SL)
     7   25.9   28.5   47.7  294.4 ^ clk_htree_0_1_1_cluster_0_tap_0_buffer/Y (BUFx16f_ASAP7_75t_SL)

SRAM clock pins in trial 8: 324.3 to 364.7 ps, against 383.9 to 488.7 ps
routed in run 10.

The trials ran on the frozen RTL's netlist with the fold emulated, which
leaves the root gates' registers and enables as in the frozen RTL.

Run 12
======

Run 12 builds the changed RTL (the fold and the resets of commit 3a83a8a,
without its core gate) from synthesis in the fixed outline, with the clock tree
stage of trial 8 and groups of ungated registers kept within 35 um (build
folder ``orb14``; a first build of the same RTL in the outline sized from its
own netlist, ``orb13``, ran to the clock tree stage). Synthesis: 105,740
cells, 20,992 flops; floorplan: core 309.042 x 206.010 um, 53.85%
utilization.

Clock tree stage (``make grt THREADS=5``, clock tree stage of commit 10000b6 without the core gate and the ungated tree's padding; placement
estimates, slow corner; ``tools/measure_clock.tcl`` on the stage's database
after timing repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (clock tree stage)
     - Run 12 (clock tree stage)
   * - clk insertion min / mean / max (ps)
     - about 150 / 370 / 500 (stage histogram)
     - 292.4 / 333.0 / 380.0
   * - register skew (ps)
     - not measured at this stage (202.2 routed)
     - 74.1
   * - SRAM clock pins (ps)
     - not measured at this stage (383.9 to 488.7 routed)
     - 316.3 to 380.0
   * - gate groups, worst skew within one (ps)
     - not measured
     - 1,417, 35.4
   * - hold buffers at the clock tree stage
     - 6,211
     - 4,511 (3,139 endpoints)
   * - port registers further than 35 ps from the mean
     - 12 gates moved
     - none
   * - register clock pins over 60 ps at the slow corner
     - 43 (77.3 ps at most)
     - 41 (91.2 ps, reset synchroniser, in the first pass; groups of
       ungated registers then kept within 35 um)

The latest sink is an SRAM clock pin behind its ``ICGx8DC`` gate (25 fF of
pin). Of the 20,437 register and SRAM clock pins on clk, 1,632 are clocked
after 350 ps at this stage, most of them under four cluster buffers whose
taps lie far from them: the stage of a tap buffer fed from a cluster buffer
placed halfway to its group took 52 to 65 ps against 37 ps for one beside
its cluster. These figures come from a scratch script, not committed, that
grouped the late pins of ``orb13``'s tree database by the buffers above
them (981 under one cluster buffer).

Trial 9 ran run 12's scan database (``orb14``) through a copy of the stage
with two changes: SRAM gates hung on their cluster buffer's net instead of
a tap's, one buffer level higher, and cluster groups kept within 50 um. SRAM
clock pins moved from 316.3 to 380.0 ps to 300.7 to 349.4 ps, but the
smaller clusters gave each level-2 buffer more loads, and 7,078 register
clock pins came after 350 ps (run 12's stage: 1,632). The first change is
for the next run; the second is dropped.

Hold repair at the clock tree stage, by endpoint, before repair (fast
corner, 10 ps margin, scan controls free; folder ``orb13``, by the same kind
of scratch script): 1,571 scan
inputs of chain links that the copies and splits now put behind different
gates, 1,159 SRAM inputs (the macros' hold requirement) and 370 data inputs.

Run 11
======

Run 11 (commit c38a31e's clock tree stage, frozen RTL) was routed with 0
router markers in 56.8 minutes (10 threads). Its ECO stage found 16,012
endpoints under the 20 ps hold margin, inserted 4,634 hold buffers, and then
stopped in the incremental global route::

    eco: 14282 instances added, moved or resized
    [ERROR GRT-0265] Segment 2 of net u_frontend/net6430 is not a horizontal/vertical line or via.

Destroying the signal wires before the incremental global route ended did
not help: a test of the stage on run 11's routed database, stopped after the
global route, met the same error, since the old route of a changed net comes
from the global route stage's guides. The ECO stage now routes globally anew
after the repair, with the global route stage's settings; in the same test
that took 2 minutes 27 seconds for 129,552 nets with 0 overflow. Run 11 was
not continued: its clock structure is the one that run 12 replaces.

Idle power of run 12's structure
================================

``tools/measure_power.py`` on the netlist of run 12's clock tree stage
(``orb13``, the same RTL and stage in the outline sized from its netlist),
with parasitics estimated from placement (``estimate_parasitics -placement
-spef_file``), at the typical corner::

    MEASURE idle_clock_power 5.9236 mW
    MEASURE idle_cell_power 6.6303 mW
    MEASURE workload_cell_power 30.7326 mW
    MEASURE idle_to_load_ratio 21.57 pct
    MEASURE FAIL

With every gate on the distribution, the distribution and the clock pins of
about 1,400 gates toggle at idle: 21.57% against the 15% target (run 10,
root gates at the clock root: 4.78% on its routed netlist). The design
review had called this borderline (C3).

Run 13: the core gate
=====================

Run 13 adds the core gate (RTL of commit 3a83a8a, clock tree stage of
commit 10000b6): an
``orb_icg`` in ``orb_top``
whose enable is the OR of the three group enables, ahead of the root and
bank gates, which stops the whole distribution at idle. The clock tree
stage places it at the head of the trunk in place of the trunk's buffer,
as an ``ICGx8DC``, with a buffer beside it for the ungated registers' tree,
and pads that tree with ``BUFx4f`` buffers until the ungated registers'
mean arrival is within 15 ps of the mean of all registers (design review
C14). SRAM gates hang on the cluster buffers (trial 9). Build folder
``orb15``, to the clock tree stage only.

``tools/measure_clock.tcl`` on the stage's database after timing repair
(placement estimates, slow corner), against run 12's stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - clk insertion min / mean / max (ps)
     - 292.4 / 333.0 / 380.0
     - 307.5 / 355.5 / 388.9
   * - register skew (ps)
     - 74.1
     - 81.4
   * - SRAM clock pins (ps)
     - 316.3 to 380.0
     - 312.1 to 349.5
   * - gate groups, worst skew within one (ps)
     - 1,417, 35.4
     - 1,397, 24.4
   * - hold buffers at the clock tree stage
     - 4,511
     - 4,167 (3,324 endpoints)
   * - worst slack after repair, setup / hold (ps)
     - not read
     - +10.5 / -1.4

The ungated registers took 7 ``BUFx4f`` buffers and then lay 8.2 ps before
the mean arrival of 348.3 ps. The port stage grew from 54.7 ps to 81.3 ps,
its net from 24.2 to 35.1 fF (the core gate's clock pin and the ungated
tree's buffer), and the core gate drives the trunk in 26.4 ps against the
buffer's 31.6 ps::

     2   35.1  145.8   81.3   81.3 ^ clk (in)
     1   17.1   30.0   26.4  107.7 ^ u_gate_core.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     2   31.4   30.6   45.9  153.5 ^ clk_htree_buffer/Y (BUFx16f_ASAP7_75t_SL)

Trial 10 made the core gate an ``ICGx4`` (2.2 fF of clock pin) and the
ungated tree's first buffer a ``BUFx4f``: the port stage fell to 69.4 ps at
30.1 fF, but the core gate took 42.5 ps and the root 49.1 ps for the slower
slew, 7.4 ps worse in all; the stage keeps the ``ICGx8DC`` and the
``BUFx4f``.

Run 12 routed
=============

Run 12's detailed route (``make drt THREADS=10``, clock tree stage of commit 10000b6 without the core gate and the ungated tree's padding) took 62
minutes 55 seconds with 0 router markers, 750 mm of wire. No ECO stage and no
sign-off run followed; its RTL has no core gate. ``tools/measure_clock.tcl``
on the routed database with the detailed route stage's extracted parasitics
(slow corner)::

    MEASURE clk_insertion_min 274.2 ps
    MEASURE clk_insertion_mean 320.1 ps
    MEASURE clk_insertion_max 358.0 ps
    MEASURE clk_register_skew 80.8 ps
    MEASURE clk_macro_insertion_min 310.0 ps
    MEASURE clk_macro_insertion_max 358.0 ps
    MEASURE clk_group_skew_max 39.8 ps

.. image:: ../doc/images/orb_drt.png
   :alt: run 12 after detailed route
   :width: 552

The picture is run 12's detailed route (``make picture ORB_STAGE=drt`` on
its database, clock tree stage of commit 10000b6 without the core gate and the ungated tree's padding), signal and clock wires on M2 to M7 without
the power grid and before filler cells.

Routed and extracted, the arrivals came out earlier than the clock tree
stage's estimates: the mean by 12.9 ps and the latest sink by 22.0 ps. The
latest sink is an SRAM clock pin, which run 13's stage hangs one level
higher.

Run 13's idle power
===================

``tools/measure_power.py`` on the netlist of run 13's clock tree stage
(``orb15``, core gate), parasitics estimated from placement, typical
corner::

    MEASURE idle_clock_power 0.6274 mW
    MEASURE idle_cell_power 1.3330 mW
    MEASURE workload_cell_power 30.7216 mW
    MEASURE idle_to_load_ratio 4.34 pct
    MEASURE PASS

The core gate brings the idle ratio from 21.57% (run 12's stage) to 4.34%,
against 15%. Run 13 is not routed: with its core gate the clock tree stage
reads 388.9 ps at the latest sink against run 12's 380.0 ps, and run 12's
routing took 22 ps off its latest sink.
