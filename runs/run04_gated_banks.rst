=====================================================
Run 4: gated register banks, trial netlist at 941 ps
=====================================================

Run 4 took commit bd8af42 through placement with ``make place THREADS=8``,
then ``make early floorplan-check``, the path report (``flow/report_paths.tcl``)
and the layout picture. Against run 3 the RTL loads its wide registers (read
buffer, write FIFO, descriptor queue, back-end state) through bank clock gates
instead of enable multiplexers, and the orientation, BRIEF and Gaussian stages
were split further.

Figures
=======

==============================  ===================================================
Synthesized cells               105,720 (run 3: 138,663)
Cell and macro area             32,247 um2 in synthesis, 32,495 um2 placed
Core                            308.61 x 205.74 um (63,493 um2), 53.95%
Placed cells                    102,781, and 7,544 taps
SLVT share                      17.7% of placed cells
Worst setup slack, clk          +44.8 ps (func, slow corner, ideal clocks)
Total negative slack            0 ps
Worst slack, crossings          +567.7 ps (set_max_delay 941 ps)
Worst slack, ring_clk           +5,291.8 ps
Stall path slack                +164.1 ps
Line-buffer word path slack     +580.7 ps
==============================  ===================================================

The worst endpoints of ``clk`` are the resampler's beat assembly:

.. code-block:: text

   u_frontend/u_resample/u_assembly.g_bank[2].bank_q[1]$_DFFE_PN_/D  894.3  849.5   44.8 (MET)
   u_frontend/u_resample/u_assembly.g_bank[2].bank_q[0]$_DFFE_PN_/D  894.3  849.3   44.9 (MET)

The stall path's worst endpoint is a level-reader buffer register, reached
from ``u_lvl_reader/rd_stall`` through the pixel take; the line-buffer path
ends in the window word registers. Placement runs no timing repair and the
clocks are ideal, so the clock tree, hold and the OCV of the tree are not in
these figures.

Unchanged or not run
====================

Clock tree, routing, hold, power and IR drop are not run in this trial. The
placement is clustered (the placer's target density is 0.60 against 54% of
the core), which leaves empty rows in the south-east, visible in the
README's picture.
