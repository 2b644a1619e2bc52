====================================================
Run 23: release 1.1 build from an empty build folder
====================================================

Run 23 builds commit b25985c, whose RTL, constraints and flow are those of
run 22 (commit 909ee9e) and whose sign-off configuration is that of d13e817,
in one command from an empty build folder::

    make -k -j4 signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record

It ran from 00:56 to 03:52 UTC on 24 December 2026 (2 hours 56 minutes).
Stage ends: synthesis 00:59, floorplan 01:00, power grid 01:01, placement
01:04, scan 01:05, clock tree 01:13, global route 01:32, detailed route
02:04, ECO 02:38, V1 repair 02:51, final 02:54, hand-off views 02:56; the
sign-off run, the measurements, the scan shift test and the four-state test
followed in parallel.

Result
======

The sign-off run inside ``make signoff`` (``signoff run signoff/orb.toml -j 8
--record --out build/orb/signoff/whole``)::

    SIGNOFF PASS orb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make`` ended with exit status 2, on one target: ``make measure`` fails
``check-synth`` (``tools/measure_synth.py``: 85,709 synthesized cells
against the target of at most 80,000, the pending row
``synthesized_cells``). Every other own check in the command passes.

The run repeats run 22 exactly: the final DEF and the final netlist have the
same MD5 sums as run 22's (the GDS files differ in their header), and every
slack, count and measurement below equals run 22's. The sign-off run wrote
its 22 figures to ``runs/signoff.csv`` without a change to the file.

Figures by stage
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 85,709 standard cells, 15,740 flops
   * - floorplan
     - core 293.652 x 195.750 um, die 295.812 x 197.910 um (58,544.2 um2),
       utilization 53.85%
   * - placement, clock tree
     - placement worst slack +10.0 ps; latest clock pin 339.1 ps (placement
       estimates), setup +12.1 ps, hold +9.0 ps
   * - global route
     - 0 congested cells, 753,102 um; setup +10.7 ps, hold +8.9 ps
   * - detailed route
     - 0 violations, 594,081 um of wire
   * - ECO
     - before repair setup +30.5 ps, hold +3.5 ps; 11 repair and 7 hold
       buffers; after repair setup +36.2 ps, hold +6.1 ps (estimated for the
       new wires)
   * - V1 repair
     - 1 router V1 pair under 23 nm, 1 net routed again, 0 router markers
   * - final
     - setup +28.2 ps, hold +4.1 ps, TNS 0; reference registers within
       0.1 ps of the mean arrival at both corners

Sign-off timing, worst slack in ps (``build/orb/signoff/whole/timing``): func
setup +28.2 / +203.2 / +268.7 and hold +27.4 / +14.9 / +4.1 at SS / TT / FF;
shift setup +504.9 / +634.9 / +708.0, hold as func.

Own checks in the same command
==============================

* ``make measure``: utilization 54.74%, 87,789 cells (fill and taps aside),
  SLVT 19.85% of cells (limit 28%); ``clk`` insertion 245.8 / 287.8 /
  328.8 ps, register skew 83.0 ps; ``ring_clk`` 162.4 / 168.3 / 173.3 ps;
  standard-cell power at TT 23.17 mW at full load and 1.345 mW idle (5.81%,
  limit 15%): ``MEASURE PASS``. The synthesized-cell check: ``MEASURE FAIL``
  (85,709 against 80,000).
* Scan shift test on the final netlist: 0 mismatches on all eight chains.
* Four-state test: ``FOURSTATE PASS`` on the RTL and on the final netlist.
* Floorplan check: ``PASS``. Every hand-off view check passes.

Trial after the run: ECO hold margin of 8 ps
============================================

To see whether the ECO stage can leave 6 ps of hold at FF after routing, a
scratch build (a second checkout, its build folder holding copies of run
23's stages up to detailed route, ``make final THREADS=8``, 03:55 to 04:50
UTC) ran the ECO, V1 repair and final stages with the ECO's hold margin at
8 ps instead of 6 (run 23's loss of 2.0 ps between the ECO's estimate and
the final extraction, added). Not committed:

.. list-table::
   :header-rows: 1

   * - ECO hold margin
     - Hold buffers in the ECO
     - ECO, after repair (new wires estimated)
     - Final stage
     - Worst hold endpoint at the final stage
   * - 6 ps (run 23)
     - 7
     - setup +36.2 ps, hold +6.1 ps
     - setup +28.2 ps, hold +4.1 ps
     - ``u_seq/u_level_reg.g_bank[2].bank_q[2]`` D
   * - 8 ps (trial)
     - 42
     - setup +36.2 ps, hold +8.1 ps
     - setup +35.9 ps, hold +3.7 ps
     - ``u_seq/u_next_reg.g_bank[1].bank_q[16]`` SI (+4.7 ps in run 23)

The larger margin added 35 buffers and left the final hold 0.4 ps lower:
the loss between the ECO's view and the final extraction (4.4 ps in the
trial) is not bounded by the margin. The ECO stage routes every signal net
again in detail, so the final wires differ from the
extracted ones that its repair timed; which nets moved these endpoints was
not examined. Not adopted. A hold repair on the final extraction, or an
earlier clock at the gates of the sequencer's ``u_level_reg`` and
``u_next_reg`` banks (43.3 ps through the ``u_level_reg`` bank 2 gate at
FF in run 23's sign-off path), are the next candidates; neither was tried.

Not checked
===========

* The two clock budget lines that run 22 exceeds (a tap at 72.1 ps against
  62, a sequencer queue-entry gate at 65.2 ps against 40) are exceeded here
  too (``tools/clock_budget.tcl``: ``clk_htree_0_1_3_cluster_0_tap_4_buffer``
  and the gate of ``u_seq/g_entry[0].u_entry.g_bank[4]``), the database
  being the same.
* The worst hold slack at FF, +4.1 ps at
  ``u_seq/u_level_reg.g_bank[2].bank_q[2]``, lies under the ECO's 6 ps
  margin for the SoC's flat timing: the ECO repaired to +6.1 ps with its
  new wires estimated, and the final extraction reads 2.0 ps less. The
  block passes hold at every corner; the margin is not met.
