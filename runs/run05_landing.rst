====================================
Run 5: the trial netlist as it lands
====================================

Run 5 took commit 511051b, the RTL that lands with the trial netlist, through
``make place THREADS=10``, then ``make early floorplan-check``, the path
report and the layout picture. Against run 4 only the orientation unit's
moment accumulation changed (compressor trees).

Figures
=======

==============================  ===================================================
Synthesized cells               105,704
Cell and macro area             32,195 um2 in synthesis, 32,500 um2 placed
Core                            308.61 x 205.74 um (63,493 um2), 53.94%
Placed cells                    102,884, and 7,544 taps, 51.19% after repair
SLVT share                      17.2% of placed cells
Worst setup slack, clk          +51.7 ps (func, slow corner, ideal clocks)
Total negative slack            0 ps
Worst slack, crossings          +541.5 ps (set_max_delay 941 ps)
Worst slack, ring_clk           +5,307.6 ps
Stall path slack                +97.9 ps
Line-buffer word path slack     +546.0 ps
``make early``                  SIGNOFF PARTIAL: placement, exceptions, constrained
                                and sdc pass (lock is not applicable in the
                                separate work tree the run used)
Floorplan check                 PASS
==============================  ===================================================

The worst endpoints of ``clk`` are the level reader's one-hot read select,
which the stall reaches through the pixel take:

.. code-block:: text

   u_axi_rd.u_lvl_buffer/rd_select_q[4]$_SDFFE_PP0P_/D   901.1  849.4   51.7 (MET)
   u_axi_rd.u_lvl_buffer/rd_select_q[27]$_SDFFE_PP0P_/D  901.0  849.1   51.9 (MET)

Placement runs no timing repair and the clocks are ideal, so the clock tree,
hold and the tree's variation are not in these figures.
